Release 1.2
===========

Release 1.2 is the run release-1.2: the block of release 1.1 with its hold padding and standard-cell power
recovered at their cause (*Esbjerg-TRG plan*, section Clock latency plan), built from an empty build folder by
``make signoff`` and judged by the release bars. It ran in a clean clone of the repository beside the locked files,
with ``build`` linked to an empty folder under ``/var/cache``, at 12 threads on a 15-core machine.

Commits
-------

=========  ==================================================================================================
commit     what ran there
=========  ==================================================================================================
33d9684    ``make signoff RUN=release-1.2`` from the empty build folder: synthesis to the threshold-voltage
           swap and its GDS (07:13 to 10:36 UTC), then the views.
75846dc,   reached by ``git pull`` in the same clone while the command ran. They change the pending list (the two
572cfea    goal rows leave it), the README and run records, and no input of a stage.
572cfea    ``signoff run signoff/trg.toml --release`` on the release database, beside the views of ``make
           signoff``.
=========  ==================================================================================================

Stages
------

Every stage's database equals run full-7's byte for byte (md5), from the floorplan to the swap:
``eco_swap.odb`` is ``2f04098587cd7d1dda74082a23b4308b`` in both.

=====================  ===============  ===============  ==========  ================================================
stage                  setup SS (ps)    hold FF (ps)     time        note
=====================  ===============  ===============  ==========  ================================================
synthesis              n/a              n/a              1 min       57,160 cells
floorplan, place       -4.5             -13.8            11 min      equal to release 1.1
tree and hold repair   -0.3             +5.0             11 min      636 parser delay cells, 409 hold cells
global route, repair   +8.5             +15.0            10 min      0 overflow, 437 hold cells
detailed route         n/a              n/a              1 h 10 min  0 markers after 8 iterations, 28.1 GB peak;
                                                                     it waited 25 minutes for the machine's route
                                                                     lock (run full-7's ECO route)
final, extracted       -14.8            +8.9             1 min       TNS -22.9 ps at SS
ECO                    -10.1            +8.9             1 h 10 min  59 cells, routed again in 1 h 4 min (28.1 GB)
threshold-voltage      +21.4            +8.9             4 min       137 cells, 0 pins over their slew or
swap                                                                 capacitance limits at SS or FF
=====================  ===============  ===============  ==========  ================================================

From the empty folder to the swap database took 3 hours 21 minutes, 25 minutes of it waiting for the route
lock (release 1.1: 3 hours 26 minutes). Both routes ran beside sign-off runs of full-7.

Release run
-----------

``signoff run signoff/trg.toml --release -j 3 --out build/signoff/release`` at 572cfea, on the release
database (``eco_swap``), in 35 minutes beside the views of ``make signoff``::

    SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock compared the locked files (the limits with the two goals, and the bench) with the clone's copies and passed,
with the pending list empty. Goals passed 4 of 4 items (placed_cells 58,924, at most 62,000; power_mw 84.331, at
most 85; the die area and the throughput), and record passed 20 of 20 figures against runs/signoff.csv of run
full-7. The five checks that read not applicable gave the reasons of release 1.1: frozen, "the configuration
freezes nothing"; antenna, "the kit has no antenna rules"; rebuilt, "no [[rebuilt]] view is listed"; levels, "no
macro is a hardened block with a gds and no netlist"; faults, "no [[fault]] is listed for this run".

make signoff
------------

After the swap the command built the views (GDS, LEF, netlist, SDC of both modes, Liberty with the port arcs and
early models, SPEF and the interface logic model at SS, TT and FF) and ran the own checks: four-state (all four
divider states, synthesized and final netlists, 0 failed), SLVT share, clock pairs, scan flush (10 chains), clock
tree (every domain within its targets in both modes at SS, TT and FF, clock pin slew at most 48.8 ps), divider
demonstration (pass at SS and FF, and its bad input fails) and RTL lockstep (3 seeds, 3,000,000 cycles, pass). Its
own sign-off run in ``build/signoff/trg`` ended::

    SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the target exited 0, 4 hours 23 minutes after it started (07:13 to 11:36 UTC). The pin order, the clock pair
table (written by the own check, run release-1.2) and the layout picture in doc/ come from this database, and
``make model-compare RUN=release-1.2`` at 7977024 regenerated the comparison tables of the integration notes from
it (exit 0, 3 minutes); their reading in the notes is still release 1.1's. CI passed on a clean clone of 9361579
(5 passed, 0 failed, 23 minutes at 3 threads).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells
     - 65,883
     - 58,924
   * - hold cells: SRAM inputs, parser inputs, scan hops, gate branches, other
     - 5,239, 1,739, 636, 355, 261
     - 34, 636 (planned), 462, 265, 132
   * - shift-mode hold cells
     - 111
     - 56
   * - power at the workload (sign-off)
     - 85.94 mW
     - 84.33 mW
   * - clock network, hold cells, logic, registers (sign-off's power table, mW)
     - 8.42, 0.90, 7.11, 8.87
     - 7.31, 0.25, 7.24, 8.90
   * - setup at SS, func and shift
     - +5.7, +178.1 ps
     - +21.4, +124.6 ps
   * - hold at FF and SS
     - +6.3, +32.7 ps
     - +8.9, +32.9 ps
   * - insertion and skew at SS (own check): clk_core, clk_half, clk_qtr
     - 290.2/38.6, 385.3/32.2, 272.0/11.6 ps
     - 303.4/48.3, 389.7/33.6, 280.5/13.3 ps
   * - insertion and skew at FF: clk_core, clk_half, clk_qtr
     - see runs/release-1.1.rst
     - 211.1/37.9, 259.4/29.0, 184.9/10.7 ps
   * - wire
     - 661,971 um
     - 652,191 um
   * - empty folder to the swap database
     - 3 h 26 min
     - 3 h 21 min (25 min of it waiting for the route lock)
