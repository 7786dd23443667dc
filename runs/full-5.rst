Run full-5
==========

Run full-5 is ``make final`` in a clean clone of the repository at commit ``9e3e4d2`` (RTL of
``0348290``) at 12 threads, with ``build`` an empty folder under ``/var/cache``. Its flow is that of
run full-4 with the scan reorder fixed (the chains are traced in the database), and every stage ran
once. Synthesis to the final database took 1 hour 50 minutes, of which detailed routing took 1 hour 19
minutes, beside a CI run at three threads for its first half hour.

Stages
------

=====================  ===============  ===============  ================================================
stage                  setup SS (ps)    hold FF (ps)     note
=====================  ===============  ===============  ================================================
synthesis              n/a              n/a              56,629 cells
place                  +5.5             -14.1            59% utilization
tree, setup repair     -5.6             n/a              chain hops between leaves 7,655 to 1,014
tree, hold repair      -5.6             +1.2             5,567 buffers in func, 369 in shift (+5.0 ps)
global route           -12.9            n/a              0 overflow, clk_core latest 303.2 ps
global route, repair   +19.8            +11.5            1,630 hold buffers in func, 294 in shift
detailed route         n/a              n/a              0 markers after 9 iterations, 620,838 um
final, extracted       -27.1            +4.3             TNS -38.2 ps at SS, 63% utilization
=====================  ===============  ===============  ================================================

Detailed routing went 24,954, 4,736, 3,121, 340, 134, 91, 40, 39 and 0 markers. All ten scan inputs
keep their buffers, and the scan flush check passes on every chain of the final netlist::

    scan flush: 10 chains, 3894 shifts, 0 failed

Setup lost 47 ps between the global routes (+19.8 ps after repair) and extraction, against 15 ps in
full-4, on three endpoints of the same class as before (pipeline 1's L4 bank bits into the update
stage's L5 data). Two scan inputs reach their chain's first flop across the die since the reorder, and
those two SI pins are over the slew limit. Both are the classes that the ECO closed on full-4.

Own checks and sign-off of the final database
---------------------------------------------

``make own-checks LAYOUT=final`` and ``signoff run signoff/trg.toml -D stage=final`` ran on the final
database (the ECO has not run on this run), as separate commands beside ``make views``. Four-state,
SLVT share (2.3%), scan flush, the clock tree check, the divider demonstration (RTL, SS and FF with SDF,
and its bad input failing) and the RTL lockstep check (600,000 cycles) pass. The clock pair check fails
on the clk_core setup of -27.1 ps and the shift hold of -4.0 ps, which stand in the pending list.

The clock tree check, functional mode:

==========  ==============================  ==============================  =============
domain      insertion SS / TT / FF (ps)     skew SS / TT / FF (ps)          target
==========  ==============================  ==============================  =============
clk_core    292.5 / 236.3 / 209.0           39.6 / 36.6 / 35.8              350, 80
clk_half    361.1 / 278.3 / 236.7           30.2 / 25.9 / 23.6              420, 80
clk_qtr     229.5 / 176.1 / 148.7           4.3 / 4.2 / 4.3                 420, 80
clk_ring    177.0 / 141.9 / 123.8           20.3 / 20.9 / 21.4              none, 80
==========  ==============================  ==============================  =============

The worst register clock pin slew is 50.3 ps at SS and 46.1 ps at TT (limit 60 ps at TT).

Sign-off ended::

    SIGNOFF FAIL trg (not signed off): 24 passed; failed: record; open: rtl, slack, electrical

record failed only on figures that moved from the recorded release run (setup -27.1 ps against -57.8,
wire 620,838 against 700,126 um, cell area 9,342 against 9,568 um2), so the run was repeated with
``--record``. slack (setup -27.1 ps at SS func on 3 endpoints, hold -4.0 ps at FF shift on one),
electrical (two scan-input SI pins at 445.8 and 406.3 ps against 320 ps) and rtl (the tool row) are
open in the pending list. clocks, structure, drc, lvs, routing, equiv, gatesim, crossings, ir (2.61%),
power (85.8 mW), bench, coverage and mutants (86.7%, 100% in control) pass.

``signoff run signoff/trg.toml --record`` then ended::

    SIGNOFF OPEN trg (not signed off): 24 passed; open: rtl, slack, electrical

and wrote the figures of this run into ``runs/signoff.csv``.

ECO
---

``make eco`` ran on the final database in the same clone (flow of ``bcf2c46``, whose ``eco.tcl`` is that of
full-4) at 12 threads:

===============  =====================================  =======  ===============================================
round            figure before, after                   cells    note
===============  =====================================  =======  ===============================================
func, FF         hold +4.3 ps, +10.0 ps                 12       margin 10 ps
func, SS         setup -27.1 ps, +19.8 ps                17       slew: 7 nets, 11 buffers
shift, FF        hold -3.0 ps, +10.0 ps                 4
route            n/a                                    33       65,760 nets routed again from their guides
===============  =====================================  =======  ===============================================

Detailed routing went 25,126, 4,486, 3,237, 256, 158, 95, 84, 20, 11, 3, 3 and 0 markers in 1 hour 15
minutes (29.6 GB peak). The ECO database's own report, functional mode: setup +20.4 ps at SS, hold
-0.0 ps at FF on one endpoint (``u_lookup/g_bank[5].u_bank/u_ram`` data input 23, 50 ps of library hold,
through two of the ECO's hold buffers), and the two scan-input SI pins still over the slew limit (456.5 and
418.3 ps).

Two causes, both in the ECO's rounds:

- The functional constraints hold ``scan_in[*]`` at 0, and the timer checks no slew on a constant net, so
  the slow round's repair_design never saw the nets from the scan input buffers to the chains' first
  flops. Only the shift round sees them live, and it repairs hold alone. The slow round now lifts that case
  analysis around repair_design (commit ``bad8c6a``). Its rounds on this database then buffer both nets
  (two BUFx3 each; 9 nets and 15 buffers in all).
- A hold margin of 10 ps did not cover the new route of the ECO's own hold buffers at one fakeram input.
  The margin is now 13 ps. On this database the first round changes 74, 145 and 815 cells at 12, 13 and 15
  ps.

The global-route repair of the flow has the same blind spot for the scan input nets; the ECO now covers it.
The ECO database of this run was not judged by the own checks or sign-off: run full-6 of the next RTL
followed at once.
