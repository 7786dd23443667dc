Full run of the frozen RTL
==========================

``make final BUILD_DIR=build/rel NUM_THREADS=8`` from synthesis of the frozen RTL (RTL of commit
``12f40bb``, flow of commit ``369f5eb`` plus the grouping of far sinks described below), then
``make eco`` and the sign-off run. Earlier starts of this run stopped at placement (the root cells'
dont_touch, RSZ-3006) or were stopped after the clock tree to take the clock fixes of runs/cts-2.rst
and the two below, each found by reading the latest paths.

Stages
------

===================  ==========  ==========  ==========  =================================
stage                WNS (ps)    TNS (ps)    hold (ps)   note
===================  ==========  ==========  ==========  =================================
synthesis            n/a         n/a         n/a         54,517 cells, 18,419 um2
placement            +34.1       0           -13.9 FF    utilization 55.9% at the floorplan
tree, setup repair   +9.7        0           n/a
tree, hold repair    +9.7        0           +1.4 FF     5,792 hold buffers, 3,865 endpoints
global route         -141.8      -7,200      n/a         before repair, 0 overflow
global route         -55.0       -1,299      -38.9       after repair (grant path to the bank address)
===================  ==========  ==========  ==========  =================================

The core and die of the frozen RTL are 231.174 x 144.450 um (33,393.1 um2) and 233.334 x 146.610 um
(34,209.1 um2), at 55.9% starting utilization and 1.6:1.

Clock tree
----------

Insertion at SS after the tree (placement parasitics), largest register arrival with the mean:

==========  ===================  ==========  ==========
domain      insertion (mean)     skew        target
==========  ===================  ==========  ==========
clk_core    351.4 (323.2)        38.5        350 / 80
clk_half    355.1 (343.9)        20.0        420 / 80
clk_qtr     247.3 (244.4)        4.8         420 / 80
clk_ring    263.1 (254.1)        16.4        none / 80
==========  ===================  ==========  ==========

Two faults of the first tree of this run were fixed before routing:

- Hold repair had put three LVT buffers on the divider's q output, which feeds the reset controller as
  data and clk_qtr as its source, so they sat inside the clk_qtr latency (75 ps). The data loads of the
  divider outputs now hang on a buffer of their own and the generation nets are dont_touch.
- The far-sink split gave each of 21 hash registers (placed by the banks, 63 to 88 um from their
  stage's leaf) its own buffer, fed over its own long wire from the leaf's parent, which then drove
  74 fF. At global route the launch clock of the L4 hash registers came 148 ps after that buffer's
  input, and the worst path lost 95 ps to skew. The far registers of a leaf now share one buffer.

Leaf balancing now moves only register and macro clock pins. Before, it moved every load of a leaf
net, so a delayed early leaf dragged the subtrees behind it, and clk_ring's skew stayed at 84 to 89 ps
whatever was added.

Routing and the final database
------------------------------

Detailed routing ended with 0 markers after the stubborn-tile iterations (about 50 minutes at eight
threads, 25 GB). The final report, from our own extraction at one corner a session:

====================  ==========  ==========  ==========
corner                WNS (ps)    TNS (ps)    hold (ps)
====================  ==========  ==========  ==========
SS                    -70.9       -3,039      -34.3
FF                    +303.4      0           -68.1
====================  ==========  ==========  ==========

The worst setup path again starts at the L4 hash registers of a pipeline, now one leaf buffer late
instead of 148 ps. On the routed wires the clk_core tree lost its balance: the own check measures
412.2 ps of insertion and 116.7 ps of skew at SS (351.4 ps and 38.5 ps on placement parasitics), and
seven hash register clock pins behind a far-sink buffer are over the 60 ps slew bar. The divided
trees meet 420 ps (clk_half 340.8 ps, clk_qtr 237.6 ps) and their skews are under 25 ps.

ECO
---

``make eco`` started on the final database. The functional round, with both corners loaded, read
-70.9 ps setup and -114.1 ps hold before repair (the fast corner takes the slow generated-clock
latency in such a session) and estimated -26.4 ps and +5.0 ps after it. Its incremental detailed
route then reported 2,006,597 markers at 60% after 20 minutes and 31 GB, which is not an incremental
repair of a few hundred cells, so we stopped it. An earlier test of the same script on the routed
database of route-1 had reached detailed routing normally. The cause is not yet known; the likely
suspects are the fill cells taken out before the edits and the incremental global route, which
may hand the router every net. No figure of this run comes from an ECO.

Sign-off
--------

The full sign-off run on the final database (``-D stage=final``, recorded into ``signoff.csv``, record
``signoff-2.rst``) ends SIGNOFF FAIL: 24 checks pass, gatesim fails, and slack, clocks and electrical
are open with the figures above. The own checks, run on the same database with ``make own-checks
LAYOUT=final``, pass the four-state check (both netlists, four divider start states), the SLVT share
and the scan flush (10 chains, 3,884 shifts), and fail the clock tree (insertion, skew and pin slew of
clk_core) and the clock pair table (clk_core to clk_core). The scan flush first failed to compile on
the routed netlist, because its cell models lacked the ICGx4 gate that the flow now uses; the model
was added.

Clock pair table of the own check (``make own-checks LAYOUT=final``), worst slack in ps::

    ===========
    
    Worst setup and hold slack in ps for each launch and capture clock in func mode, from
    build/rel/final.odb with extracted parasitics (build/rel/final_CORNER.spef).
    
    ========  ========  ==========  =========  ==========  =========
    Launch    Capture   Setup slow  Hold slow  Setup fast  Hold fast
    ========  ========  ==========  =========  ==========  =========
    clk_core  clk_core  -70.9       -34.3      303.4       -68.1
    clk_core  clk_half  456.3       81.9       685.8       46.8
    clk_core  clk_qtr   351.4       138.8      618.4       76.0
    clk_core  clk_ring  711.2       -          854.0       -
    clk_half  clk_core  426.3       40.7       671.4       -4.5
    clk_half  clk_half  1593.3      21.7       1744.7      0.5
    clk_half  par_clk   833.7       106.0      920.3       58.8
    clk_qtr   clk_core  330.8       68.3       646.8       -1.5
    clk_qtr   clk_qtr   3390.4      44.4       3601.2      3.0
    clk_qtr   cap_clk   1492.4      42.2       1582.7      16.2
    par_clk   clk_half  854.9       64.8       984.4       13.0
    cap_clk   clk_qtr   1410.2      108.3      1609.6      46.2
    clk_ring  clk_core  590.1       -          720.4       -
    clk_ring  clk_ring  4485.3      27.1       4781.7      3.8
    ========  ========  ==========  =========  ==========  =========
