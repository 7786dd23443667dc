ECO on the release database
===========================

The ECO stage was rewritten after the incremental route of eco-1 kept stopping on DRT-1231. The three
edit rounds now run back to back on the extracted parasitics of the routed database (``final.spef``),
each in a session of one corner, and only then is the result routed once. The route session compares
the cells with the list that the first round writes from the final database, takes the wires off every
net of an added, resized or moved cell and of its neighbours within two sites in the row, clears the
guides of every net that keeps its wire, and routes the rest. If the router still stops on a pin
without access, the ``eco`` target adds the pin to ``eco_access.txt`` and routes again with that net
rerouted, four times at most.

This run took a copy of the final database of release-1.0 (``/var/cache/trg/eco1``) at two threads for
the edit rounds and six for the route, by hand with the commands of the ``eco`` target. The rounds ran
before scan_en was left free in the shift round, so that round still missed the registers behind the
clock gates.

Edit rounds
-----------

=========  ======  ==============================  ==============================  =================
round      corner  before                          after                           cells
=========  ======  ==============================  ==============================  =================
func_fast  FF      hold -1.7 ps                    hold +10.0 ps                   50 hold buffers
func_slow  SS      setup -57.8 ps, TNS -348.1 ps   setup +9.3 ps, TNS 0            12 buffers for 16
                                                                                   slew pins, 28 cells
                                                                                   sized up
shift      FF      hold -37.9 ps                   hold +10.0 ps                   11 hold buffers
=========  ======  ==============================  ==============================  =================

The figures are the resizer's, on the extracted parasitics with the changed nets estimated. A hundred
cells changed in all, so the repair before routing left little to the ECO.

Route
-----

The route session found 100 changed cells, 185 with their neighbours, and 397 nets to route, and kept
the wires of 67,619 nets::

    eco: 100 cells changed, 185 with their neighbours, 397 nets to route, 67619 kept

The first pass reached 30% with 1,325 markers and no DRT-1231 stop after 23 minutes, at 23.2 GB, and
was then killed by the kernel for lack of memory, while the two sign-off runs of release-1.0 and a CI
run shared the machine::

    Out of memory: Killed process 22857 (openroad.bin) total-vm:24647868kB, anon-rss:24031408kB

The incremental route keeps the whole block in memory, about as much as the full route. It was not
routed again in this session, so no ECO database and no sign-off of one exists; the figures above are
the resizer's only and are not part of release 1.0.

Shift round with scan_en free
-----------------------------

After the release run showed that the timer leaves the registers behind the clock gates untimed with
scan_en held at 1, the shift round was run again on the same ``eco_func_slow_edit.odb`` with scan_en
left free. It found the hold misses that sign-off reports and added 993 cells (hold -37.9 ps to +10.0 ps
at FF), against 11 with scan_en held. So many cells mean that the flow's own shift repair before
routing missed this class, which the flow now repairs with scan_en free. The route of this edit found
1,082 changed cells, 1,912 with their neighbours, and 3,754 nets to route::

    eco: 1082 cells changed, 1912 with their neighbours, 3754 nets to route, 65244 kept

Its first pass ended after 40 minutes at 12 threads with 10,871 markers and no DRT-1231 stop, so the
incremental route with the kept nets' guides cleared gets past the stop of eco-1. The second pass took
another 34 minutes and left 1,950 markers; the third was running when the session ended, so the route
has not converged, and no ECO database, extracted timing or sign-off of one exists. A full detailed
route of this block takes 3 hours 17 minutes at 12 threads (release-1.0), and the incremental route
was heading for a similar time because its passes still visit the whole block.
