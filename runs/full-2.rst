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
