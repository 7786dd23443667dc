Release 1.3
===========

Release 1.3 is the run release-1.3: change request CR-1 (counter interval reads, *Esbjerg-TRG interface*, section
Counters) taken into release 1.2's signed-off layout as a functional ECO (*Esbjerg-TRG plan*, section Functional
ECO), built from an empty build folder by ``make signoff`` and judged by the release bars. It ran in a clean clone of
the repository at 92d68bf beside the locked files, with ``build`` linked to an empty folder under ``/var/cache``, at
12 threads on a 15-core machine. Nothing else heavy ran on the machine meanwhile.

Commits
-------

=========  ==================================================================================================
commit     what ran there
=========  ==================================================================================================
92d68bf    ``make signoff RUN=release-1.3 NUM_THREADS=12`` from the empty build folder: release 1.2's stages from
           synthesis to its threshold-voltage swap, the md5 check of the start database, the ECO stages of
           release 1.3 to its GDS, the patched synthesis, the views, the own checks and a sign-off run
           (23:30:56 to 05:15:08 UTC, exit 0).
92d68bf    ``signoff run signoff/trg.toml --release -j 6 --out build/signoff/release`` on the release 1.3
           database, beside the views of ``make signoff`` (03:58 to 04:23 UTC).
=========  ==================================================================================================

The stages of the ECO are those of abf415a (the record run, runs/eco-cr1.rst); the commits after it change
documents only.

Release 1.2's database
----------------------

=====================  ==========  ================================================================
stage                  time        result
=====================  ==========  ================================================================
synthesis              2 min       57,169 cells (before the scan swap)
floorplan, place       10 min
tree and hold repair   10 min
global route, repair   8 min       0 overflow
detailed route         1 h 12 min  0 violations
final, extracted       2 min       setup -14.8 ps at SS (TNS -22.9 ps), hold +8.9 ps at FF
ECO                    1 h 20 min  59 cells; 60,268 nets routed again from their guides (1 h 15 min);
                                   setup -10.1 ps at SS, hold +8.9 ps at FF
threshold-voltage      4 min       137 cells; setup +21.4 ps at SS, hold +8.9 ps at FF
swap
=====================  ==========  ================================================================

``eco_swap.odb`` is ``2f04098587cd7d1dda74082a23b4308b``, release 1.2's signed-off database, and the make rule of
the ECO checked it so before it started. The routed database (``route.odb``, ``final.odb``) and the tree's
(``cts.odb``) are byte-equal to those of the build that made the record run. From the empty folder to the start
database took 3 hours 8 minutes (release 1.2's own run: 3 hours 21 minutes, 25 of them waiting for the route lock).

The ECO
-------

=====================  ============================================  ==========
stage                  result                                        time
=====================  ============================================  ==========
patch                  626 cells, 646 loads gated                    17 s
repair SS, FF, FF      setup -222.3 to -10.7 ps at SS; FF rounds     2 min
                       add nothing (hold +5.1 ps)
fill                   96,659 start filler cells restored            15 s
prepare                1,256 of 61,066 signal nets changed (2.06%)   24 s
scratch pass 1         1,814 nets, 10 markers                        13 min
scratch pass 2         1,816 nets, 0 markers                         11 min
splice, guides         1,816 nets spliced; guides for 61,062 nets    10 s
route in place         1,257 nets unrouted (the changed nets and     42 min
                       ``net7498``); steps: 5,142, 122, 2, 0 markers
final (SS, FF)         setup -50.2 ps SS, hold +8.9 ps FF            2 min 30 s
swap and checks        650 cells to SLVT on 172 paths; setup +26.1   3 min
                       ps SS, hold +8.9 ps FF in both modes, 0 pins
                       over their limits
stream, picture        GDS and layout picture                        20 s
=====================  ============================================  ==========

From the start database (02:38:46, once its checks had read it) to the ECO's GDS (03:55:52) took 1 hour 17 minutes
at 12 threads, against the record run's 61 minutes on the same inputs: the two scratch passes took 24 minutes
(20) and the route in place 42 (32), with the same marker counts in every step. ``cr1.odb`` is
``62d9c08aa41555af574b1765862733e9``, byte-equal to the record run's.

Release run
-----------

``signoff run signoff/trg.toml --release -j 6 --out build/signoff/release`` at 92d68bf, on the release database
(``build/cr1/cr1.odb`` and its GDS, with the patched synthesis as the netlist), in 25 minutes (03:58 to 04:23 UTC)
beside the views of ``make signoff``::

    SIGNOFF PASS trg: 30 passed; not applicable: antenna, rebuilt, levels, faults

Exit 0. Lock compared the locked files (the limits with the two goals, and the bench) with the clone's copies and
passed, with the pending list empty. Frozen passed 7 of 7 against release 1.2's database (665 cells added, 0
removed, 614 resized, 0 moved, 2,842 nets rerouted; the clock tree item allows the one change that the except list
names, the COUNTER_CTRL flop). Equiv passed 6 of 6 against the patched synthesis and rtl 7 of 7 against the
patched RTL (64 of 31,509 compare points, the L2 hash bits, on 20,000 random cycles, as in release 1.2). Goals
passed 4 of 4 (placed_cells 59,589, at most 62,000; power_mw 84.41, at most 85.0; the die area and the
throughput), and record passed 20 of 20 figures against runs/signoff.csv of the record run. The other checks:
placement, size, grid, structure, design, crossings, macros, parasitics, electrical, corners, slack (36 of 36),
bench (17 of 17), lvs, coverage (99.47% of lines, 99.64% of branches), power, exceptions, clocks, constrained, sdc,
ir (2.60%), routing (0 router violations), gatesim (24 of 24), drc (0 violations on 72 of 360 windows) and mutants
(28 of 30, survivors 5 and 21, answered by the proof update_history and the four-state check; control 20 of 20).
The four that read not applicable gave these reasons: antenna, "the kit has no antenna rules"; rebuilt, "no
[[rebuilt]] view is listed"; levels, "no macro is a hardened block with a gds and no netlist"; faults, "no
[[fault]] is listed for this run".

make signoff
------------

After the ECO's GDS the command wrote the patched synthesis (the equivalence netlist), built the views (GDS, LEF,
netlist, SDC of both modes, Liberty with the port arcs and early models, SPEF and the interface logic model at SS,
TT and FF, one corner a session) and ran the own checks on the release database: four-state on the patched
synthesis and the final netlist (all four divider states, 0 failed), SLVT share (1.98%, 1,178 of 59,589, pass),
clock pairs (no negative slack; it wrote doc/clock_pairs.rst), scan flush (10 chains, chain 3 at 1,294 with the
new flop, 0 failed), clock tree (every domain within its targets in both modes at SS, TT and FF; clock pin slew at
most 48.8 ps), divider demonstration (pass at SS and FF, and its bad input fails) and the RTL lockstep against the
patched RTL (3 seeds, 3,000,000 cycles, pass). Its own sign-off run in ``build/signoff/trg`` ended::

    SIGNOFF PASS trg: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the target exited 0, 5 hours 44 minutes after it started, with a peak of 33.1 GB (the route in place).

The pin order (``flow/pin_order.tcl``, 519 ports, unchanged from release 1.2 but for its heading) and the model
comparison tables of the integration notes (``flow/model_compare.py``, exit 0, 4 minutes, 04:40 to 04:44 UTC) were
written from this database in the clone by the commands of ``make pin-order`` and ``make model-compare``, given
the environment that make exports, beside the own checks. ``make docs-1.3 RUN=release-1.3 RUN_COMMIT=92d68bf``
(added at bd5a771) then ran in the same clone at dfa27f0: every stage up to date, both documents rewritten unchanged,
exit 0.
The interface logic model agrees with flat timing within 1.9 ps, and the Liberty models with their early models
read hold within 2.8 ps; the reset margins in the notes are now 273 and 194 ps. The clock pair table comes from
the own check and the layout picture (doc/layout.png) from the ECO's picture stage, both of run release-1.3.

CI passed on a clean clone of 92d68bf with an empty HOME: 6 passed, 0 failed, 28 minutes at 3 threads (04:24 to
04:52 UTC, beside the views).

Before and after
----------------

Figures from sign-off's release runs (release 1.2: runs/release-1.2.rst; release 1.3: the release run above) and,
for insertion, skew, scan chains and the SLVT share, from the own checks of each release's ``make signoff``.
Insertion and skew are the own clock tree check's in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - figure
     - release 1.2
     - release 1.3
   * - cells added, removed, resized (same footprint), moved
     - n/a (its ECO: 59 cells, then the swap of 137)
     - 665, 0, 614, 0
   * - nets rerouted
     - n/a (its ECO routed the block again from its guides)
     - 2,842 of 61,066 (4.66%)
   * - ECO time, start database to GDS
     - 1 h 10 min in its release run (repair and the block routed again)
     - 1 h 17 min in this run; 61 min in the record run (our target: 40 min, missed)
   * - placed cells
     - 58,924
     - 59,589
   * - power at the workload; of it clock network, leakage
     - 84.33 mW; 7.70, 1.28 mW
     - 84.41 mW; 7.72, 1.29 mW
   * - setup at SS, func and shift
     - +21.4, +124.6 ps
     - +26.1, +111.2 ps
   * - setup at FF, func and shift
     - +389.8, +437.2 ps
     - +389.8, +429.9 ps
   * - hold at FF, func and shift
     - +8.9, +8.9 ps
     - +8.9, +8.9 ps
   * - hold at SS, func and shift
     - +32.9, +32.9 ps
     - +30.8, +30.8 ps
   * - insertion and skew at SS: clk_core, clk_half, clk_qtr, clk_ring
     - 303.4/48.3, 389.7/33.6, 280.5/13.3, 194.0/20.6 ps
     - 305.1/49.5, 390.2/33.8, 280.7/13.3, 194.5/20.9 ps
   * - insertion and skew at FF: clk_core, clk_half, clk_qtr, clk_ring
     - 211.1/37.9, 259.4/29.0, 184.9/10.7, 129.8/16.8 ps
     - 212.4/38.8, 259.7/29.1, 185.1/10.7, 130.3/17.1 ps
   * - clock pin slew (sign-off, TT)
     - 44.0 ps
     - 44.0 ps
   * - wire length, vias
     - 652,191 um, 758,474
     - 679,287 um, 789,766
   * - scan chain lengths, chains 0 to 9
     - 1,293 (0 to 4), 1,294, 953, 953, 73, 130
     - 1,293 (0 to 2), 1,294 (3, with the COUNTER_CTRL flop), 1,293, 1,294, 953, 953, 73, 130
   * - SLVT share
     - 0.90% (528 of 58,924)
     - 1.98% (1,178 of 59,589)
   * - registers, synthesized cells (sign-off's count)
     - 9,883, 57,160
     - 9,884, 57,798
   * - router markers, DRC violations, IR drop
     - 0, 0, 2.60%
     - 0, 0, 2.60%
   * - mutants caught, control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The ECO adds 665 cells and one register; the 614 resized cells are the swap's threshold-voltage changes of start
cells, which keep their footprint. Wire grows 4.2%, the changed nets' own length, above all the 646 value loads
moved to the OR2 cells. Setup in shift mode at SS loses 13.4 ps, still +111.2 ps; hold at SS loses 2.1 ps on the
changed nets; hold at FF, the binding corner, is unchanged. The clock tree is release 1.2's with one more sink on
clk_core (7,762): insertion grows by up to 1.7 ps and skew by up to 1.2 ps from the changed loads and wires near
the leaves.
