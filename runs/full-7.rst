Run full-7
==========

Run full-7 is the first full run of the flow with the clock latency plan (*Esbjerg-TRG plan*, section Clock latency
plan): ``make eco-swap RUN=full-7`` at commit ``39a824e`` (``c98f4ee`` and later change no stage input), 12
threads, in the main checkout's build folder. The synthesized netlist is release 1.1's (the same RTL and synthesis
script, so its content stamp was unchanged); floorplan and placement were run again and came out byte-equal to
release 1.1's. From floorplan to the swapped database took 2 hours 45 minutes: detailed routing 1 hour 2 minutes
(27.6 GB peak), the ECO's route 1 hour 10 minutes (27.9 GB) beside the first stages of another run.

Stages
------

=====================  ===============  ===============  ================================================
stage                  setup SS (ps)    hold FF (ps)     note
=====================  ===============  ===============  ================================================
place                  -4.5             -13.8            equal to release 1.1
tree, setup repair     -0.3             n/a              636 parser delay cells, 770 LVT leaves, 42 skew
                                                         buffers; SRAM pins 4 to 23 ps ahead of target
tree, hold repair      -0.3             +5.0             366 hold cells in func, 43 in shift
global route           -24.4            n/a              0 overflow, 769,136 um of global route
global route, repair   +8.5             +15.0            425 hold cells in func, 12 in shift
detailed route         n/a              n/a              0 markers after 8 iterations, 652,091 um
final, extracted       -14.8            +8.9             TNS -22.9 ps at SS
=====================  ===============  ===============  ================================================

Detailed routing went 23,795, 3,595, 2,262, 99, 16, 6, 6 and 0 markers (release 1.1: 17 iterations, 1 hour 43
minutes). At the final database two SI pins of scan chain hops read 386.9 and 328.7 ps of slew at SS (review row
R7-2: the flow's global-route repair still leaves scan-input nets to the ECO).

ECO and swap
------------

===============  =====================================  =======  ===============================================
round            figure before, after                   cells    note
===============  =====================================  =======  ===============================================
func, FF         hold +8.9 ps, +13.0 ps                 47       hold cells and the scan-input slew repair
func, SS         setup -14.8 ps, +8.1 ps                11
shift, FF        hold -11.3 ps, +13.0 ps                1
route            n/a                                    59       60,268 nets routed again from their guides
swap             setup -10.1 ps, +21.4 ps               137      1 driver and 68 loads of the 68-load net
                                                                 ``_55439_`` (8 pins at up to 325.0 ps at FF),
                                                                 68 cells to SLVT on four paths under 5 ps
===============  =====================================  =======  ===============================================

The ECO's route went 23,588, 3,474, 2,466, 56, 13, 14 and 0 markers, 652,191 um. Its database read setup -10.1 ps
at SS (TNS -21.2 ps), hold +8.9 ps at FF and eight FF slew pins on the same 68-load net as in full-6. The swap's
check sessions on the saved database read setup +21.4 ps at SS, hold +8.9 ps at FF in both modes and no pin over
its limits at SS or FF. The swap's slow round printed a worst setup of -905.7 ps (TNS -35,592 ps) in its own
session, right after it had swapped the 68 loads to RVT; the check session that reads the saved database and the
extracted parasitics afresh reads +21.4 ps, and sign-off times the database on its own extraction. Run again in a
scratch folder on the same database, that round's session finds no path with negative slack (find_timing_paths
with -slack_max 0 returns none) while worst_slack still returns -905.7 ps: the figure is the timer's worst slack
after the in-place cell swaps, not a path. The round's "1 misses left" rests on that figure.

Hold cells
----------

``make breakdown`` on this build folder (classes as in run recovery-breakdown):

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 10 10 12 12 8 8

   * - class
     - cells
     - planned, tree
     - tree, func FF
     - tree, shift FF
     - global route, func FF
     - global route, shift FF
     - ECO, func FF
     - ECO, shift FF
   * - parser inputs (planned delay cells)
     - 636
     - 636
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan chain hops
     - 462
     - 0
     - 158
     - 0
     - 294
     - 1
     - 9
     - 0
   * - within a domain, across clock-gate branches
     - 265
     - 0
     - 152
     - 2
     - 111
     - 0
     - 0
     - 0
   * - ring inputs and outputs
     - 95
     - 0
     - 45
     - 38
     - 1
     - 11
     - 0
     - 0
   * - into SRAM
     - 34
     - 0
     - 0
     - 0
     - 0
     - 0
     - 34
     - 0
   * - within a domain, one branch
     - 22
     - 0
     - 2
     - 0
     - 17
     - 0
     - 3
     - 0
   * - divider to the reset sequencer
     - 7
     - 0
     - 7
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clk_core to clk_half
     - 4
     - 0
     - 2
     - 0
     - 2
     - 0
     - 0
     - 0
   * - scan inputs, unreached
     - 4
     - 0
     - 0
     - 3
     - 0
     - 0
     - 0
     - 1
   * - all
     - 1,529
     - 636
     - 366
     - 43
     - 425
     - 12
     - 46
     - 1

Before repair at FF no SRAM input and no parser input is under 5 ps in either mode (release 1.1: 1,135 and 1,890).
Shift mode added 56 cells (release 1.1: 111). The SRAM inputs lost up to 14.5 ps of FF hold slack between global
route and extraction (5th percentile -12.3 ps over 471 endpoints under 30 ps), more than any other class, and the
ECO padded 34 of them: the routed tap wires of the SRAM clocks come out slower at FF than their global routes. The
other classes moved as in release 1.1 (scan chain hops: 1st percentile -2.7 ps, worst -10.2 ps), and the ECO's
new route moved no endpoint by more than 6.0 ps.

Setup at SS
-----------

Worst setup slack at SS on the swapped database (extracted parasitics of the flow), by the endpoints whose worst
path is of the class, against release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - paths
     - release 1.1
     - full-7
   * - clk_core to clk_half
     - 269.8 ps (10)
     - 200.6 ps (9)
   * - clk_core to clk_qtr
     - 309.1 ps (74)
     - 321.0 ps (74)
   * - clk_half to clk_core
     - 372.6 ps (2)
     - 366.4 ps (2)
   * - clk_qtr to clk_core
     - 440.9 ps (8)
     - 431.6 ps (4)
   * - into the SRAMs
     - 237.7 ps
     - 182.4 ps
   * - out of the banks
     - 367.3 ps
     - 434.5 ps
   * - parser inputs
     - 780.2 ps
     - 613.6 ps

Clocks
------

The own clock tree check on the swapped database (latest register and spread, register clock pins):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - domain
     - SS, release 1.1
     - SS, full-7
     - FF, full-7
     - TT, full-7
   * - clk_core
     - 290.2, 38.6 ps
     - 303.4, 48.3 ps
     - 211.1, 37.9 ps
     - 241.5, 40.4 ps
   * - clk_half
     - 385.3, 32.2 ps
     - 389.7, 33.6 ps
     - 259.4, 29.0 ps
     - 304.0, 30.1 ps
   * - clk_qtr
     - 272.0, 11.6 ps
     - 280.5, 13.3 ps
     - 184.9, 10.7 ps
     - 218.1, 11.8 ps

Clock pin slew is at most 48.8 ps at SS and 44.0 ps at TT (bar 60 ps). Every own check passes on this database
(``make own-checks``): four-state, SLVT share (528 of 58,924 instances, 0.90%), clock pairs, scan flush (10 chains),
clock tree, divider demonstration and RTL lockstep.

Power
-----

Sign-off's power run at TT on the workload, by group (mW):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - group
     - cells
     - release 1.1
     - full-7
     - change
   * - macros (Liberty power)
     - 9
     - 26.630
     - 26.630
     - 0
   * - registers
     - 9,883
     - 8.872
     - 8.897
     - +0.025
   * - clock network
     - 1,499 and 1,197
     - 8.423
     - 7.311
     - -1.112
   * - logic
     - 46,271 and 46,315
     - 7.110
     - 7.239
     - +0.129
   * - hold cells
     - 8,230 and 1,529
     - 0.902
     - 0.254
     - -0.648
   * - all, with the 34.0 mW assumed for the macros
     -
     - 85.937
     - 84.331
     - -1.606

The logic gains what the removed hold buffers used to switch: their nets now end at the registers. Leakage at TT is
0.087 mW in LVT and 0.029 mW in SLVT cells.

Sign-off
--------

``signoff run signoff/trg.toml --record`` on the swapped database (commit ``df477c2``, 4 jobs, 33 minutes) ended
**SIGNOFF FAIL trg: 27 passed; failed: goals**; not applicable: frozen, antenna, rebuilt, levels, faults,
record. Both goals passed (placed_cells 58,924, at most 62,000; power_mw 84.331, at most 85), and the goals check
failed on its two items ``pending/placed_cells`` and ``pending/power_mw``: "nothing fails under the pending row
... remove the row". The rows left signoff/pending at ``5b812e2``, and ``signoff run --only
placement,power,bench,goals`` on the same database then ended SIGNOFF PARTIAL with goals passing 4 of 4 items (a
first try without bench errored on the throughput goal, whose figure only the bench check measures). The record
run wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1
     - full-7
   * - placed cells
     - 65,883
     - 58,924
   * - cell area
     - 9,437.8 um2
     - 8,939.7 um2
   * - utilization
     - 63.0%
     - 61.6%
   * - setup at SS, func and shift
     - +5.7, +178.1 ps
     - +21.4, +124.6 ps
   * - hold at FF and SS, both modes
     - +6.3, +32.7 ps
     - +8.9, +32.9 ps
   * - wire, vias
     - 661,971 um, 802,168
     - 652,191 um, 758,474
   * - power at the workload
     - 85.94 mW
     - 84.33 mW
   * - clock power (sign-off's group)
     - 8.80 mW
     - 7.70 mW
   * - static IR drop
     - 2.605%
     - 2.598%
   * - clock pin slew at TT
     - 41.6 ps
     - 44.0 ps
   * - mutants
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

``signoff run signoff/trg.toml --release -j 3`` on the same database at commit ``75846dc`` (the lock compared,
the pending list empty, runs/signoff.csv from the record run) ended::

    SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 35 minutes, beside the ECO route of the release run. This is a rehearsal on run full-7's database, not the
release: the release is judged on the database of its own run from an empty build folder.

Run time from floorplan to the swapped database was 2 hours 45 minutes (release 1.1: 3 hours 26 minutes from
synthesis), most of the saving in detailed routing.
