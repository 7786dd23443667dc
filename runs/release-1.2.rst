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
