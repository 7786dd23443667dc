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
