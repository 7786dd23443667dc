==========================================
Clock latency plan: trials at the tree
==========================================

The fixes that run recovery-breakdown pointed to were judged on release 1.1's placement (its ``place.odb``), through
the tree, its hold repair and global route with repair, before any detailed route. Each trial ran the flow's own
scripts (flow/cts.tcl, flow/repair_hold.tcl, flow/route.tcl) at 3 to 8 threads in a folder of its own. Clock
figures are at SS on placement parasitics right after the tree, as the own clock check reads them at that stage
(latest register and spread per domain, register clock pins only); on release 1.1 the routed figures came out 27 ps
(clk_core) and 34 ps (clk_half) below these. Hold counts are endpoints under 5 ps at FF before hold repair. Power
is flow/power_estimate.tcl at TT with release 1.1's workload activity.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - trial
     - change against release 1.1
     - clk_core latest, skew (ps)
     - clk_half latest (ps)
     - outcome
   * - 1.1
     - none (release 1.1's tree stage)
     - 317.3, 41.2
     - 418.9
     - reference
   * - x1
     - SRAM clock buffer climbs the tree (lead 30 ps), BUFx8 SLVT leaves, no dummy loads, par_clk 70 ps after the
       clk_half mean, parser inputs held in shift
     - 348.2, 72.0
     - 426.7
     - dropped: clk_half over 420 ps and clk_core's skew near its bar with BUFx8 leaves; 16 SRAM inputs (banks 2
       and 3, worst -10.7 ps) and 73 parser inputs (worst -12.4 ps) still missed
   * - x2
     - lead 45 ps, parser delay cells (two HB4xp67 per input), shift constraints as in 1.1, leaves as the tree
       builder sizes them, no dummy loads
     - 343.6, 63.0
     - 418.9
     - no SRAM input and one parser input under 5 ps; the SRAM buffers' wires on upper tree nets slowed their
       subtrees, and the leaf balance took 10 skew buffers in place of 4
   * - x3
     - x2 with the SRAM buffer moved beside the tapped tree buffer, dummy loads kept
     - 333.1, 43.9
     - 418.9
     - dropped: one buffer driving the whole wire to the SRAM gave up to 473 ps of slew at banks 6 and 7, which
       climbed to the top without reaching the lead
   * - x4
     - x3 without dummy loads
     - 333.2, 44.8
     - 418.9
     - as x3; the dummy loads change nothing measurable
   * - x6
     - x2 with a repeater beside the tapped tree buffer driving the wire to the SRAM's own buffer at the pin
     - 331.0, 50.4
     - 418.9
     - every SRAM pin 4 to 48 ps ahead of its target; clock network 8.41 mW
   * - x5
     - x6 with the 770 leaf buffers that drive registers only as BUFx16f LVT
     - 334.4, 50.5
     - 426.0
     - kept: clock network 7.50 mW; clk_half 7 ps later than x6 at this stage

The flow at commit 39a824e is trial x5.

Hold cells and power
====================

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - figure
     - release 1.1
     - x2
     - x5
   * - SRAM inputs under 5 ps before repair (func, FF)
     - 1,135
     - 0
     - 0
   * - parser inputs under 5 ps before repair (func, FF)
     - 1,890
     - 1
     - 0
   * - hold cells after the tree (planned, func FF, shift FF)
     - 6,534
     - 636, 364, 48
     - 636, 366, 43
   * - hold cells added at global route (func FF, shift FF)
     - 1,583
     - 465, 10
     - 425, 12
   * - hold cells after global route
     - 8,117
     - 1,523
     - 1,482
   * - placed cells after global route
     - 65,773
     - 58,857
     - 58,878
   * - SLVT cells after global route
     - 1,397
     - 1,203
     - 459
   * - power estimate after global route (mW): clock network, hold cells, all standard cells and macros
     - 8.74, 0.90, 51.75
     - 8.35, 0.29, 50.92
     - 7.59, 0.29, 50.16
   * - setup at SS after global-route repair (ps)
     - +6.8
     - +0.9
     - +11.4
   * - global route overflow
     - 0
     - 0
     - 0

x5's hold cells by class after global route: 636 planned at the parser inputs, 453 on scan chain hops, 265 between
clock-gate branches, 95 at the ring ports, 19 within one branch, 7 from the divider to the reset sequencer, 4 on
clk_core to clk_half paths and 3 at the scan inputs. The SRAM inputs need none.

Its SRAM clock pins at SS after the tree (reports/macro_clocks.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 10

   * - pin
     - earliest input register (ps)
     - target (ps)
     - arrival (ps)
     - levels
   * - u_fire_queue/u_ram/wclk
     - 286.4
     - 241.4
     - 237.1
     - 3
   * - u_fire_queue/u_ram/rclk
     - 302.8
     - 257.8
     - 249.0
     - 3
   * - banks 0 to 5
     - 283.0 to 288.6
     - 238.0 to 243.6
     - 220.5 to 237.8
     - 4
   * - banks 6 and 7
     - 282.6, 282.7
     - 237.6, 237.7
     - 226.0, 233.7
     - 5

The estimate leaves out the macros' output switching and uses release 1.1's activity for the cells that both
layouts share; new cells take the timer's propagated activity. On release 1.1's signed-off database it read
51.38 mW where sign-off read 51.94 mW (without the 34 mW assumed for the macros). By that estimate x5 saves about
1.6 mW, where the power goal asks for 0.94 mW.

Not run here: detailed routing, extraction, the ECO and sign-off of these trials; the clk_half figure of x5 rests
on the 34 ps that release 1.1 gained from the tree stage to its routed database, and the full run records it.
