First clock tree
================

``make cts`` on the placed depth-4 database of run place-1 (RTL of commit ``de65297``), four threads.
The tree is built with SLVT buffers and wires estimated on M5; the SRAM clock pins, the divider, the
test-mode synchronizer and the forwarded-clock buffers are held off the build and reconnected after it;
the forwarded branches are balanced to their port registers. After the tree the constraints are read
again with propagated clocks, and repair runs with one corner loaded per session.

Insertion delay and skew at SS, functional mode (``flow/check_clocks.tcl``)::

    domain      sinks  insertion       skew  verdict
    clk_qtr        73   367.1 ps     8.7 ps       ok
    clk_half     1272   412.6 ps    12.6 ps       ok
    clk_core     7236   387.9 ps    40.3 ps     over
    clk_ring      133   237.5 ps    38.7 ps       ok
    clock pin slew 38.9 ps, 0 of 8728 pins over 60 ps

=========================  ============  ============
figure                     before tree   after repair
=========================  ============  ============
slow WNS                   -23.5 ps      -16.7 ps
slow TNS                   -53.2 ps      -29.7 ps
fast hold                  -14.1 ps      +1.8 ps
hold buffers               0             6,777
clk_core insertion (SS)    n/a           387.9 ps (target 350)
=========================  ============  ============

The clk_core tree misses its 350 ps target by 38 ps. 454 skew buffers of 16 ps were added to bring the
leaves within 40 ps, and they sit on the longest branches, so the insertion grew with them. The divided
trees meet 420 ps. The check stops at the first failing corner, so the typical and fast corners and
shift mode were not measured in this run.

Hold repair at the fast corner needed 6,777 buffers for 3,897 endpoints. We have not yet broken them down
by path class; the plan expected padding on core-to-divided paths and on the scan shift paths.

Next: reduce the clk_core insertion (fewer, larger leaf clusters near the root, and skew balancing by
moving leaves instead of adding buffers), and break the hold buffers down by path class.
