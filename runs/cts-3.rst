Clock tree on routing parasitics
================================

Routed, the clock tree of run full-2 read 412.2 ps of clk_core insertion and 116.7 ps of skew at SS,
against 351.4 ps and 38.5 ps on placement wires. We compared every register's clock arrival on the
placed tree (``cts.odb``, placement estimate) with the routed one (``final.odb``, extracted SPEF at SS)
and replayed the tree and global route on the placement of full-2 (RTL ``12f40bb``) in a scratch build,
at 4 and 8 threads, with the flow changes below.

Findings
--------

- The mean moved by only -1.4 ps (5th to 95th percentile -11.8 to +11.9 ps). The insertion and skew
  misses came from 30 registers on four leaves, not from the tree as a whole.
- The latest leaf (11 registers at 412 ps) was ``l4_hash_reg[10:0]`` of pipeline 0, fed by a repair
  buffer 140 um from its parent. The L4 gate sits at x = 73.8 um with the rest of its stage, but
  placement puts the bank and set bits at x = 163 um, beside the update stage's forwarding compare.
  ``l3_hash[10:3]`` of both pipelines and ``l4_hash`` of pipeline 1 were the same case (380 ps). These
  late launches start the worst setup path of full-2 (``l4_hash`` to ``l5_data``).
- The router found no clock net in full-2::

      [INFO GRT-0019] Found 0 clock nets.

  ``route.tcl`` read the constraints only after global routing, so the clock layers and the clock
  nets' priority were never applied and the leaves were routed as signals. With the constraints read
  first, 2,124 clock nets were found.
- Global-route parasitics read the routed arrivals of full-2 19 ps late on average, with 13.2 to 25.1 ps
  between the 5th and 95th percentile (correlation 0.94), so they serve for balance where the
  placement estimate (80 ps of spread once routed) did not.
- Clock layers M5 to M7 did not converge in global routing (42 extra iterations in 35 minutes when it
  was stopped, against 11 for full-2). M4 to M7 converged with 0 overflow, so the clock layers stay M4
  to M7.
- Leaf balance on the global routes of this placement added 1,636 skew buffers and raised the clk_core
  mean from 368.7 to 408.8 ps, since the far registers set the latest leaf. Balance needs the far
  registers fixed first.
- The repair after balance stopped with ``[ERROR EST-0104] inconsistent parasitics state``: the
  incremental session was opened before ``repair_design``. The resizer reroutes its own nets, so the
  session now opens only for the legalization after repair.

Fixes
-----

- RTL (after the freeze, reason above): the bank and set bits of L3 and L4 take a clock gate of their
  own with the stage's enable, placed beside them.
- ``route.tcl`` reads the constraints before global routing, balances the leaves on the global routes
  within 30 ps, and repairs slew, capacitance, setup (20 ps margin) and hold (15 ps) with both corners
  loaded.
- The tree builder clusters 20 sinks within 40 um and puts the upper half of the tree on a
  non-default rule.
- Each scan chain is walked leaf by leaf after the tree.

=======================================  ==========  ============  =============
figure, SS func                          full-2      replay        full-3 tree
=======================================  ==========  ============  =============
clk_core insertion, placement wires      351.4 ps    351.4 ps      316.4 ps
clk_core skew, placement wires           38.5 ps     51.7 ps       36.4 ps
clk_core skew buffers at the tree        1,042       1,017         88
leaf changes along the scan chains       6,852       943           1,014
hold buffers at the tree                 5,792       4,572         5,567
clock nets seen by the router            0           2,124         see full-3
=======================================  ==========  ============  =============

The replay stopped at global route and was not routed in detail. Its timing after repair was not
reached, because of the EST-0104 stop. The figures of the new RTL are in the record of run full-3.
