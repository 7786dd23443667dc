=======================================
Hold padding and power of release 1.1
=======================================

Release 1.1 (commit ``c11a419``) places 65,883 cells, and 8,230 of them are hold cells. It draws 85.94 mW at the
workload, 25.3 mW of it in standard cells. This record breaks both down on release 1.1's own build folder (every
stage database of ``make signoff`` at ``2d67a7b``, equal to run full-6), before any fix was chosen. The tables come
from ``make breakdown`` (flow/breakdown_cells.tcl, flow/breakdown_paths.tcl, flow/breakdown.py) and the power
groups from flow/power_estimate.tcl and the per-instance table of the release's sign-off power run.

Method
======

- A hold cell is an instance that a hold-repair session added: the stage databases before and after each session
  are compared by instance name (tree: functional FF, shift FF, functional SS; global route: the same three; ECO:
  functional FF, functional SS, shift FF). All 8,230 are ``hold*`` BUFx2 LVT cells.
- Each cell is followed through buffers and logic to the register, macro or port pins that it reaches, and is
  counted once, in the class of the reached endpoint with the worst FF hold slack before any repair (the tree
  stage's database after setup repair, placement parasitics, functional and shift constraints).
- Clock arrivals are the early launch and the late capture arrival at the registers' clock pins at FF, so the offset
  includes the 5% derates on the unshared part of the two clock paths.

Hold cells by class
===================

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 12 12 9 9

   * - class
     - cells
     - tree, func FF
     - tree, shift FF
     - global route, func FF
     - global route, shift FF
     - ECO, func FF
     - ECO, shift FF
   * - into SRAM
     - 5,239
     - 4,590
     - 15
     - 536
     - 8
     - 90
     - 0
   * - parser inputs
     - 1,739
     - 1,504
     - 0
     - 235
     - 0
     - 0
     - 0
   * - scan chain hops
     - 636
     - 196
     - 0
     - 429
     - 0
     - 10
     - 1
   * - within a domain, across clock-gate branches
     - 355
     - 119
     - 0
     - 226
     - 2
     - 8
     - 0
   * - ring inputs and outputs
     - 185
     - 69
     - 2
     - 39
     - 75
     - 0
     - 0
   * - within a domain, one branch
     - 27
     - 2
     - 0
     - 23
     - 0
     - 2
     - 0
   * - clk_core to clk_half or clk_qtr
     - 19
     - 13
     - 0
     - 6
     - 0
     - 0
     - 0
   * - divider to the reset sequencer
     - 14
     - 14
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan and capture inputs, unreached
     - 16
     - 6
     - 4
     - 2
     - 2
     - 0
     - 2
   * - all
     - 8,230
     - 6,513
     - 21
     - 1,496
     - 87
     - 110
     - 3

The functional slow sessions added none. Shift mode added 111 cells in all.

Endpoints before repair
=======================

Endpoints under 5 ps of FF hold slack on the tree stage's database before hold repair, with the median offset
between the launch register's early clock arrival and the capture pin's late one.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 10 12 20

   * - mode
     - class
     - endpoints
     - worst (ps)
     - median (ps)
     - offset (ps)
     - clocks
   * - func
     - parser inputs
     - 1,890
     - -53.1
     - -28.6
     - port
     - par_clk to clk_half
   * - func
     - into SRAM
     - 1,135
     - -47.0
     - -21.8
     - 37.8
     - clk_core 1,129, clk_qtr 6
   * - func
     - scan chain hops
     - 160
     - -28.1
     - -1.6
     - 41.9
     - clk_core 106, clk_half 54
   * - func
     - across clock-gate branches
     - 118
     - -7.0
     - -1.0
     - 38.8
     - clk_core
   * - func
     - ring inputs
     - 86
     - -9.1
     - -3.2
     - port
     - clk_ring
   * - func
     - divider to the reset sequencer
     - 7
     - -106.3
     - -84.4
     - 201.4
     - clk_core
   * - func
     - clk_core to clk_half
     - 2
     - -12.7
     - -9.4
     - 86.7
     - clk_core to clk_half
   * - shift
     - parser inputs
     - 1,884
     - -49.7
     - -25.3
     - port
     - scan_clk
   * - shift
     - into SRAM
     - 1,136
     - -47.0
     - -21.8
     - 37.4
     - scan_clk
   * - shift
     - scan chain hops
     - 160
     - -28.1
     - -1.6
     - 37.3
     - scan_clk
   * - shift
     - across clock-gate branches
     - 119
     - -7.0
     - -1.1
     - 38.4
     - scan_clk

Two small classes of shift (scan inputs, ring outputs) and one of each mode inside one branch are left out. The
repair margins on top are 5 ps after the tree, 15 ps after global routing and 13 ps in the ECO.

What this shows:

- The SRAM inputs are 64% of the padding. Each SRAM clock pin hung on its own buffer from the parent of an input
  register's leaf, and arrived 38 ps behind its input registers at FF, against a macro input hold of 50 ps and
  registers that drive the pins with little between.
- The parser inputs are 21%. They have a hold budget of zero at the pin, against par_clk in functional mode and the
  mean scan_clk register in shift, and each input fans out to the six intake entries. Balanced to the mean clk_half
  register, par_clk loses the 5% derates on about 190 ps of unshared branch on each side (19 ps at FF) and the 8 ps
  uncertainty. The worst entries are the domain's latest registers.
- The crossings between clk_core and the divided clocks are not a cause. Two endpoints missed before repair, and 19
  cells serve them. Their setup at SS on the signed-off database is 269.8 ps (clk_core to clk_half, 10 endpoints
  whose worst path crosses), 309.1 ps (clk_core to clk_qtr, 74), 372.6 ps (clk_half to clk_core, 2) and 440.9 ps
  (clk_qtr to clk_core, 8).
- Scan chain hops and transfers across clock-gate branches take 991 cells, two thirds of them at global route,
  where the margin rises from 5 to 15 ps and the hops crowd near zero slack (8,761 hops under 30 ps).

Setup on the signed-off database at SS: into the SRAMs at least 237.7 ps (the fire queue), out of the banks at
least 367.3 ps, parser inputs at least 780.2 ps.

Margins
=======

Change of FF hold slack between stages, for endpoints under 30 ps at the earlier stage (placement parasitics after
the tree, global-route parasitics, extracted parasitics of the routed and of the ECO database):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 12

   * - stages, class
     - endpoints
     - 1st pct (ps)
     - 5th pct (ps)
     - median (ps)
     - worst (ps)
   * - tree to global route, all
     - 12,659
     - -12.9
     - -2.8
     - 0.5
     - -23.2
   * - tree to global route, scan chain hops
     - 8,761
     - -3.6
     - -0.7
     - 0.4
     - -23.2
   * - tree to global route, parser inputs
     - 1,718
     - -17.5
     - -14.6
     - 2.4
     - -19.0
   * - tree to global route, across gate branches
     - 430
     - -9.1
     - -8.0
     - 1.7
     - -10.4
   * - global route to extraction, all
     - 11,539
     - -4.5
     - -2.9
     - -0.5
     - -10.2
   * - global route to extraction, into SRAM
     - 1,168
     - -5.7
     - -4.6
     - -2.1
     - -9.3
   * - global route to extraction, across gate branches
     - 441
     - -7.4
     - -4.1
     - -0.5
     - -8.3
   * - ECO's new route, all
     - 11,142
     - -1.6
     - -0.8
     - 0.0
     - -8.7

The parser inputs lose most between the tree and global route, because the par_clk branch is rerouted. The ECO's
route of every net from its guides moved no endpoint by more than 8.7 ps. The clk_core to divided endpoints (206
under 80 ps) moved by at most -2.2 ps to global route and -5.4 ps to extraction, no more than the others, so the
20 ps that they had on top of the margin is not justified by the stages.

Power
=====

Power at TT at the workload, by group, from the sign-off power run's per-instance table (macros at their Liberty
power; the sign-off figure adds the 34.0 mW assumed for the banks and the queue):

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 14 14

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - macros
     - 9
     - 24.934
     - 0.536
     - 1.160
     - 26.630
   * - registers
     - 9,883
     - 8.255
     - 0.590
     - 0.027
     - 8.872
   * - clock network
     - 1,499
     - 5.011
     - 3.320
     - 0.092
     - 8.423
   * - logic
     - 46,271
     - 3.086
     - 3.967
     - 0.057
     - 7.110
   * - hold cells
     - 8,230
     - 0.418
     - 0.475
     - 0.009
     - 0.902
   * - all
     -
     -
     -
     -
     - 51.937

The groups are those of flow/power_estimate.tcl: clock buffers, clock gates and the clock generation cells form
the clock network, and registers are the flops and latches by cell.

Leakage at TT is 0.090 mW in LVT cells, 0.095 mW in SLVT cells and 1.160 mW in the macros; there is no RVT cell.
The clock network is 1,082 BUFx16f SLVT buffers (8.1 mW), 88 clock gates, 345 dummy loads (0.28 mW) and the
root cells. flow/power_estimate.tcl, with the same activity on the same database and the TT parasitics, gives
51.38 mW (it leaves out the macros' output switching); on the global-route database it gives 51.75 mW, so it can
compare layouts before sign-off.

What this shows:

- The hold cells draw 0.90 mW, and the goal asks for 0.94 mW less. Removing the padding alone does not reach it.
- Leakage is 0.7% of the standard cells' power at TT, the corner of the power figure, so moving cells to RVT for
  leakage would not show.
- The clock network is the largest standard-cell group after the registers, and most of it is the internal energy
  of the BUFx16f buffers.

Not done here: the activity of hold cells is the simulated activity of the netlist, so the breakdown of a new
layout needs its own sign-off power run; the shift-mode endpoints were not followed through the later stages.
