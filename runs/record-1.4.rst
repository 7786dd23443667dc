Run record-1.4: release 1.4's flow from RTL with spare cells
==============================================================

Release 1.4 is the respin base: the tree's RTL with change request CR-1 built by the flow, in release 1.3's abstract,
with spare cells for metal-only changes (plan, section Spare cells). This run is the full flow judged with
``signoff run --record``; the clean release run from an empty build folder is still to come.

Build
-----

The build folder started empty at 06:09 UTC. Synthesis, floorplan and placement ran at the commits of the spare cell
plan (ae93823 and its working tree; the place stage ran twice, the second time with the spare excusal by state),
the clock tree at 3559bde, and every later stage at 3559bde, all at 12 threads.

============================  ===================  ==========  =============================================
stage                         UTC                  time        result
============================  ===================  ==========  =============================================
synthesis                     06:09 to 06:11       2 min       56,884 cells (release 1.2: 57,169)
floorplan                     06:11 to 06:17       6 min       release 1.3's abstract, 56.9% starting
place (second run)            06:41 to 06:52       11 min      1,050 spares; setup +11.6 ps SS, 59.5% placed
tree and hold repair (third)  07:25 to 07:36       11 min      26 skew buffers, 302 and 52 hold cells; +4.6 ps SS
global route, repair          07:36 to 07:46       10 min      0 overflow, setup +18.6 ps, 482 and 20 hold cells
detailed route, fill          07:46 to 09:06       80 min      0 violations at iteration 13 (30.2 GB)
final, extracted              09:06 to 09:09       3 min       setup -36.6 ps SS (TNS -119.3 ps), hold +8.9 ps FF
ECO repair                    09:09 to 09:12       3 min       64 cells added or resized; setup +10.8 ps estimated
ECO route                     09:12 to 10:35       83 min      60,758 nets from their guides, 0 violations
ECO final                     10:35 to 10:38       3 min       setup +19.2 ps SS, hold +11.4 ps FF
threshold-voltage swap        10:38 to 10:43       4 min       no path under 5 ps, 0 cells swapped
============================  ===================  ==========  =============================================

From the tree database to the swap database's GDS the run took 3 hours 6 minutes at 12 threads, with a peak of
30.2 GB in detailed routing. The swap stage's rounds printed no slack of their own after a swap: the loads round
ended its session, and the setup passes started from its saved database (``eco_swap: setup passes done; the check
rounds read the saved database``). The checks read setup +19.2 ps at SS and hold +11.4 ps at FF in both modes.

Abstract
--------

The floorplan reproduces release 1.3's abstract exactly. The floorplan check compares die, rows, macros and pins with
``abstract/trg-1.3.def`` (written by ``abstract/write_def.sh`` from release 1.3's ``cr1.odb``, md5
62d9c08aa41555af574b1765862733e9) and read::

    abstract: die, 1931 rows, 9 macros and 519 pins equal to abstract/trg-1.3.def
    utilization 59.5%, aspect 1.600, 9869 scan flops in 10 chains, 140 spare flops off the chains
    floorplan check passed

Sign-off's frozen check with that DEF as start passed 4 of 4 on release 1.3's own database before this run.

Spare cells
-----------

The plan step printed::

    spares: 216 cells off the rows left out of the plan
    spare plan: 67 groups cover every open-area cell, 3 added for density, 28 with SLVT gates, 4 channel groups; farthest open-area cell 13.2 um from a group
    spares: 840 gates and tie cells in 74 groups
    spares: 140 flops in the open-area groups

A first placement counted the cells that global placement leaves off the rows (over the macros' halos), and each of
those strays needed a group of its own: 85 covering groups and 17 for density. Left out of the plan, they are
legalized next to covered cells. The first run also stopped on ODB-0373, since a dont_touch net takes no new
connection: the tie nets are now made dont_touch after their pins are connected.

The spare report's bounds were met on the placed database (worst 14.73 um in the open area, 42.15 um in the
channels) and again on the final database (own checks below). The spares are 132 um2 (1.57% of the standard-cell
area) and 2.4 uW of leakage at TT, 18.8 uW at SS; 112 of them are SLVT.

Clock tree
----------

The first tree of this run padded clk_core with 1,826 skew buffers and clk_ring with 82, against 19 and none in
release 1.2. The core tree's mean insertion rose from 304.4 to 355.7 ps at SS, over the 350 ps target. We stopped
the run at global route and read the trees:

- The latest core leaves sat in the channel between banks 2 and 3, fed by a buffer at the mouth of the channel
  between banks 0 and 1, 80 um around bank 1 (clkbuf_5_15_0 at 75.9, 78.0 um driving clkbuf_leaf_84 at 121.3,
  112.9 um). They arrived at 357 ps, and the balance pads every leaf to within 40 ps of the latest.
- The ring reset synchronizer stood beside rst_ring_n at the middle of the south edge (116.0, 3.2 um), over 100 um
  from every other clk_ring register in the north-west, and its leaf arrived 65 ps after the rest.

The far-sink split now also takes a leaf buffer more than 60 um from its driver, and the synchronizer moves to the
middle of the clk_ring registers before the tree is built. The second tree had 391 skew buffers on clk_core and
none on clk_ring. Its core leaves left the tree builder spread over 50 ps (290 to 341 ps at the leaf drivers),
and the 391 buffers drew 1.87 mW at TT in a power report of the tree database, three times the power goal's margin
of 0.59 mW. The core window of the leaf balance is therefore 60 ps (plan, section Clock latency plan), which keeps
the domain inside its 80 ps skew target with up to 15 ps within a leaf.

=============================  ==========  ============  ===========  ==========  ==========
tree                           core skew   ring skew     core mean    core most   hold cells
                               buffers     buffers       (ps, SS)     (ps, SS)    (FF, func, shift)
=============================  ==========  ============  ===========  ==========  ==========
release 1.2 (full-7)           19          0             304.4        334.4       366, 43
first                          1,826       82            355.7        371.3       506, 707
far leaves, ring synchronizer  391         0             321.3        344.1       not run
60 ps core window              26          0             312.4        344.3       302, 52
=============================  ==========  ============  ===========  ==========  ==========

Sign-off
--------

``signoff run signoff/trg.toml --record -j 6`` at 3559bde on the swap database (10:43 to 11:13) ended::

    SIGNOFF FAIL trg (not signed off): 27 passed; failed: grid, ir; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: frozen 4 of 4 against release 1.3's abstract (ports, pins, pin order and outline, 0
changes), equiv and rtl against the run's own synthesis and the tree's RTL, slack 36 of 36, clocks, electrical,
routing, drc, lvs, and goals 4 of 4 (60,324 placed cells against at most 62,000, 84.466 mW against at most 85.0).
The record wrote 18 figures to runs/signoff.csv.

The grid check failed on 1,820 supply pins on no net, those of the 910 spare gates and tie cells::

    fail pins: 1820 supply pins are on no net of their kind (global_connect ties cells that were added late):
      spare_g05_oai21_slvt/VDD, spare_g05_oai21_slvt/VSS, ...

and the ir check could not count their current. The spares were made dont_touch as they were created, and
global_connect skips a dont_touch instance (``ODB-0383 ... is marked do not touch and will be skipped in global
connections``, 910 times in the place log). The place stage's supply check ran before the spares went in, so it
did not see them; the spare flops, which are not dont_touch, were connected. The cells stand on the rails, so the
layout itself is powered, but the database's connectivity is not.

The fix (f33db20) sets dont_touch only after global_connect and moves the supply check after the spares. The
spare report now fails on a spare supply pin off its net, and it did on this run's database::

    1820 spare supply pins not on their supply net, spare_g05_oai21_slvt/VDD the first, FAIL

A place stage with the fix (at four threads, in a build folder of its own) connected every pin: no ODB-0383 and
``spare report: pass``. The fix changes the place stage, so the flow from placement on has to run again before a
release; this run's figures stand for the rest of the layout, since the fix moves no cell.

Before and after
----------------

Release 1.3 from its release run (runs/release-1.3.rst), release 1.4 from this run.

===============================  ==================  ==================
figure                           release 1.3         record-1.4
===============================  ==================  ==================
synthesized cells (sign-off)     57,798 (patched)    56,875
logic cells                      52,178              51,727
registers                        9,884               9,884
spare cells                      none                1,050 (74 groups)
placed cells                     59,589              60,324
cell area                        8,998.1 um2         9,142.1 um2
utilization (routed)             61.7%               62.2%
power at the workload            84.41 mW            84.47 mW
  clock                          7.72 mW             7.60 mW
  leakage                        1.287 mW            1.280 mW
setup, SS, func / shift          +26.1 / +111.2 ps   +19.2 / +30.8 ps
setup, FF, func / shift          +389.8 / +429.9 ps  +331.7 / +340.1 ps
hold, FF, both modes             +8.9 ps             +11.4 ps
hold, SS, both modes             +30.8 ps            +35.9 / +32.1 ps
clk_core arrival, SS (mean)      283.1 ps            294.0 ps
clk_half arrival, SS (mean)      371.5 ps            389.1 ps
clk_qtr arrival, SS (mean)       271.0 ps            244.5 ps
clk_ring arrival, SS (mean)      177.7 ps            166.8 ps
port skew, clk_core SS           (within 50 ps)      33.8 ps
clock pin slew, TT               44.0 ps             33.3 ps
wire                             679,287 um          690,437 um
vias                             789,766             791,655
IR drop                          2.60%               not counted (spare supply pins)
ECO or flow time                 1 h 17 min ECO      3 h 7 min from the tree database
===============================  ==================  ==================

The power margin fell from 0.59 to 0.53 mW. The spares' leakage is 2.4 uW at TT; switching (+0.26 mW) and
combinational power (+0.16 mW) rose with the layout, clock power fell by 0.12 mW. Shift-mode setup at SS fell from
+111.2 to +30.8 ps, still met; the worst shift path is read in the next run.

Own checks
----------

On the swap database, run directly at f33db20 (the spare report with its supply check added), before the own
checks of ``make views-checks`` below reached them:

- spare report: every bound met (open area 13.18 to 14.73 um against 15 um, channels 41.99 to 42.55 um against
  45 um, over 53,053 open-area cells), 1,050 spares in 74 groups, 132 um2 (1.44% of the standard-cell area),
  2.4 uW of leakage at TT; failed on the 1,820 spare supply pins off their nets;
- SLVT share: 577 of 60,324 instances, 0.96% (the swap stage found no path under 5 ps);
- clock tree, functional mode at SS: clk_core 329.9 ps insertion and 72.6 ps skew, clk_half 412.8 ps and 37.6 ps,
  clk_qtr 246.3 ps and 4.0 ps, clk_ring 172.1 ps and 13.3 ps, clock pin slew 38.8 ps, all within their targets.

``make views-checks RUN=record-1.4`` (views, interface logic model and every own check) ran beside sign-off from
10:43 to 11:53 and exited 2 on the spare report alone. The other own checks passed:

- four-state: both netlists, four divider states each, 601 samples, 0 failed;
- SLVT share: 0.96%;
- clock pairs: no negative slack in either mode at SS or FF (doc/clock_pairs.rst rewritten from this run);
- scan flush: 10 chains (1,293 to 1,294 flops on the six core chains, 953 on the two half chains, 73 and 130 on
  the quarter and ring chains), 3,894 shifts, 0 failed;
- clock tree: every domain within its insertion and skew targets in both modes at SS, TT and FF (clk_core 329.9 ps
  and 72.6 ps at SS in functional mode);
- divider demonstration: passed, and its bad input (q_reg at 600 ps) failed as required;
- RTL lockstep: 3,000,000 cycles, 23,997,192 output comparisons, 0 mismatches.

The model comparison tables of the integration notes were not rebuilt from this database.


