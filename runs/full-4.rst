Run full-4
==========

Run full-4 is ``make final`` and ``make eco`` in a clean clone of the repository at 12 threads, with the
RTL of commit ``0348290`` and the flow of commit ``29821ca``. Synthesis, floorplan and placement ran at
commit ``db1284a``, whose inputs to those stages are the same, and the clone was moved to ``29821ca``
before the tree was built again. The run took 2 hours 20 minutes from synthesis to the final database
on an otherwise idle 15-core machine, of which detailed routing took 1 hour 2 minutes.

Flow changes in this run
------------------------

Against release-1.0 the flow adds:

- global route with M6 and M7 derated by 5% (the lower layers stay at 25%) and resistance-aware layer
  assignment, so that the gate-tree nets between the bank channels cross over the banks (run grt-layers);
- shift-mode sessions that hold scan_en at the scan flops' SE pins only, so that the registers behind
  the clock gates are timed (hold repair after the tree and at global route, and the ECO's shift round).

Stages
------

Setup at SS and hold at FF in functional mode, from the flow's own reports:

=====================  ===============  ===============  ================================================
stage                  setup SS (ps)    hold FF (ps)     note
=====================  ===============  ===============  ================================================
synthesis              n/a              n/a              56,629 cells
place                  +5.5             -14.1            59% utilization
tree, setup repair     -5.6             n/a              clk_core latest 316.1 ps on placement wires
tree, hold repair      -5.6             +1.2             5,564 buffers in func, 371 in shift (+5.0 ps)
global route           -27.5            n/a              0 overflow, clk_core latest 303.0 ps
global route, repair   +1.4             +11.5            1,664 hold buffers in func, 295 in shift
detailed route         n/a              n/a              0 markers after 17 iterations, 619,925 um
final, extracted       -13.8            +7.0             TNS -25.7 ps at SS, 63% utilization
=====================  ===============  ===============  ================================================

Detailed routing went 25,298, 5,010, 3,172, 498, 419, 321, 221, 186, 155, 131, 22, 13, 5, 1, 1 and 1
markers, and the stubborn-tile pass cleared the last one. The wire is 12% shorter than in release-1.0
(702,308 um), because the clock and crossing nets no longer go round the banks.

Clock trees
-----------

The own clock check on the final database (``make check-clock-tree LAYOUT=final``) meets every target
in both modes at every corner. In functional mode:

==========  ==============================  ==============================  =============
domain      insertion SS / TT / FF (ps)     skew SS / TT / FF (ps)          target
==========  ==============================  ==============================  =============
clk_core    296.3 / 239.6 / 212.1           41.7 / 38.5 / 38.3              350, 80
clk_half    361.0 / 279.7 / 237.6           30.3 / 25.7 / 23.4              420, 80
clk_qtr     228.4 / 176.2 / 148.3           4.3 / 4.2 / 4.2                 420, 80
clk_ring    177.5 / 142.5 / 124.3           20.6 / 21.2 / 21.6              none, 80
==========  ==============================  ==============================  =============

The worst register clock pin slew is 43.9 ps at SS and 39.7 ps at TT (limit 60 ps at TT), against
106.2 ps in release-1.0. clk_core's insertion fell from 387.6 ps, and its skew from 115.4 ps.

ECO
---

``make eco`` ran its three edit rounds on the extracted parasitics of the final database, each in a
session of one corner:

=========  ======  ==============================  ==============================  =========================
round      corner  before                          after                           cells
=========  ======  ==============================  ==============================  =========================
func_fast  FF      hold +7.0 ps                    hold +10.0 ps                   34 hold buffers
func_slow  SS      setup -13.8 ps, TNS -25.7 ps    setup +14.3 ps, TNS 0           11 buffers for 8 slew
                                                                                   nets, 5 sized up, 1 clone
shift      FF      hold +0.5 ps                    hold +10.0 ps                   4 hold buffers
=========  ======  ==============================  ==============================  =========================

The first route of the edits kept every other wire, took the wires off the 216 nets of the 55 changed
cells and their row neighbours, and cleared the kept nets' guides. It went 1,573, 647, 633 and 619
markers in four passes, all of them M1 and M2 spacing (177 and 439) and three shorts at kept wires,
which the router does not take up, so it was stopped. The route round now takes every signal and
clock wire off and routes the block again from its guides::

    eco: 55 cells changed, 65765 nets routed again from their guides

That route went 25,273, 4,943, 3,211, 386, 219, 121, 67, 67, 9, 9, 3, 3 and 0 markers in 1 hour 8
minutes at 12 threads (28.6 GB peak), with 619,974 um of wire. Its extracted timing in the flow's final
report is setup +5.7 ps at SS and hold +9.8 ps at FF in functional mode; the route moved setup by 8.6
ps from the edit round's figure. 55 cells changed, against 100 on the release database and 1,082 once
the shift class was seen, so the repair before routing left little to the ECO.

Scan chains broken by a second tree run
---------------------------------------

The own scan flush check failed on the final and ECO netlists: chains 2, 4, 5, 6, 7 and 9 gave about
half their bits wrong from the first compared shift on, and chains 0, 1, 3 and 8 passed::

    chain 2: length 1293, 1301 of 2601 bits wrong, first at shift 1294, FAIL
    scan flush: 10 chains, 3894 shifts, 6 failed

In the final netlist the ports scan_in[2], [4], [5], [6], [7] and [9] drive nothing, and the tree
stage's log reads ``6 idle buffers removed``. The tree stage of this run ran twice on the same placed
database, since its hold session changed after the first run. The reorder after the tree read the
chains from the report that the stitch writes, and then rewrote that report in its new order. The
second run therefore took the first run's order for the stitched one, joined each chain's new first
flop to the net of a flop inside the chain, and removed the port buffers that were left without a
load. A build from a clean folder runs the stage once and is not affected, but a stage must give the
same result from the same inputs. The reorder now traces each chain in the database from its
scan_in port to its output driver, and checks the length against the report.

The scan fault does not touch functional mode, so the timing, clock and layout figures above stand for
the flow, but the full-4 databases are not a valid block. Run full-5 repeats the flow from a clean
checkout with the fix.

Sign-off of the ECO database
----------------------------

``make signoff LAYOUT=eco RUN=full-4`` ran the views, the own checks and the sign-off run on the ECO
database, before the scan fault above was understood. Of the own checks, four-state, SLVT share, clock
pairs and the clock tree passed, and scan flush failed on the six chains. Sign-off ended::

    SIGNOFF FAIL trg (not signed off): 22 passed; failed: structure, slack, clocks, electrical, record; open: rtl

slack, clocks and electrical failed only because their pending rows found nothing to fail
(``nothing fails under the pending row trg:slack: remove the row``). structure failed on the six
unconnected scan inputs, and record on figures that moved from the recorded release run. The figures:

==========================================  ===========================================
figure                                      ECO database of full-4
==========================================  ===========================================
setup, SS / TT / FF, func                   +5.7 / +272.1 / +398.2 ps
hold, SS / TT / FF, func                    +34.5 / +21.2 / +9.8 ps
setup and hold, SS / FF, shift              +130.6 / +26.3 ps and +454.4 / +9.8 ps
clock pin slew (TT)                         39.8 ps
drc, lvs, routing, gatesim, equiv           pass (0 router markers)
wire, utilization                           619,974 um, 62.8%
power, IR drop                              85.8 mW, 2.61%
==========================================  ===========================================

These are the first sign-off figures of this block with setup, hold, slew and the clock trees met in
both modes. They belong to a database whose scan chains are broken, so they stand as the measure of
the flow and the ECO, and not as a sign-off of the block.
