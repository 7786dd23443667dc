Incremental route of the ECO
============================

The ECO stage repairs the routed database of run full-2 (``build/rel/final.odb``, 54,517 cells, 9
SRAM macros) on extracted parasitics and routes the edits incrementally. Its first run stopped in the
functional round: the incremental detailed route reported 2,006,597 markers at 60% of its first pass,
after 20 minutes and 31 GB. This run looks for the cause, changes ``flow/eco.tcl`` and the ``eco``
target, and repeats the first round on a copy of the database (``build/eco5``, six threads). A second
stop, on DRT-1231, is explained below as well. No round has routed clean yet. The script is committed
in this state so that the work is kept, and ``make eco`` is not part of the signed-off flow until a
round routes clean.

Cause
-----

We first checked the two suspects from full-2, stale wires and the guides of untouched nets. The
router of the failed run took up the whole block: 68,360 nets and 762,912 guides, and track
assignment of 328,540 vertical and 243,977 horizontal wires, about what the first full route of the
block had (725,570 guides, 311,056 and 231,775 wires)::

    [INFO DRT-0157] Number of guides:     762912
    [INFO DRT-0184] Done with 328540 vertical wires in 9 frboxes and 243977 horizontal wires in 6 frboxes.
        Completing 30% with 1264936 violations.
        Completing 60% with 2006597 violations.
        elapsed time = 00:20:01, memory = 31391.75 (MB).

Neither suspect was the cause. A limited hold repair (103 buffers, fast corner) on a copy of the
database gave 1,353,286 markers at 30% of the first pass with the old script. With the guides of
every routed net cleared, the router took up only 212 nets (1,154 guides, 923 wires in track
assignment) and still reported 1,353,287 markers at 30%. The resizer had already dropped the wires
of every net that it edited, so none of them carried a stale wire either.

The markers come from the extraction at the start of the same session. ``extract_parasitics``
rewrites the wire of every net in the session's database: on the final database the wires held
3,634,300 entries before extraction and 681,133 after it. The patches of the router are lost, and the
router then reads the untouched routing of the whole block as over a million violations. The final
stage already writes its database before extraction for the same reason.

With the SPEF extracted in a separate session, the same 103-buffer edit had 228 markers at 30% of the
first pass and 380 at 60% (24.4 GB). It then stopped at 70% with the error that the closing notes
describe for ASAP7::

    [ERROR DRT-1231] Pin u_lookup\/u_update\/g_pipe\[1\].u_front\/l5_data_reg\[77\]/SE does not have access point

The cause of this stop is treated in its own section below.

Pin without access point
------------------------

The full hold repair stopped on the same pin as the 103-buffer edit, at the same 70% of the first
pass, although no new cell lies near that flop there. We rebuilt the state of the database just
before ``detailed_route`` (the round's script up to that line, written to a database, no routing) and
looked at the flop. Nothing about it had changed:

- ``l5_data_reg[77]`` (SDFHx1, MX, origin 95526 58860) was not moved or resized, and its row
  neighbours are the same before and after the edits.
- Its SE net (net7170, 28 pins) keeps its wire, and so do the nets of its other pins.
- ``pin_access`` on the final database and on the edited one gives the pin the same preferred access
  point (master 1215 81 on M1, at 96741 58779), and the router reports no pin without access
  (``#stdCellPinNoAp = 0``).

The cause is the wire itself and where the router cuts the block. SE has an M2 shape from x 95737 to
96755, and its only access point sits at the right end. The router of full-2 joined the pin on that
M2 from the left, and left the segment split at x 95760 (``build/rel/final.def``)::

    NEW M2 ( 95625 58815 ) ( 95760 * 0 )
    NEW M2 ( 95760 58815 ) ( 95769 * 0 )

The router's workers are 7 by 7 gcells of 570 nm, and the first pass starts them at gcell 0, so
x 95760 (gcell 168) is a worker edge. In the incremental route every worker takes in the kept wires
that lie in it. The worker left of x 95760 finds the end of net7170 on the SE pin and looks for an
access point of that pin inside itself, finds none, and stops with DRT-1231. This depends only on
the routing of full-2 and on the worker grid, not on the edit, which is why both runs stopped on the
same pin. The first pass reaches every worker, and the later passes shift the workers by other
offsets of up to 6 gcells.

A first scan of the edited database found the same pattern on many more pins, mostly the M2 of SE and
SI pins of scan flops and the M4 pins of the SRAMs. Their number depends on how the access points are
counted (next section), so no single net could be destroyed and the route run again with confidence.

Fix
---

- Each round extracts in a session of its own (``STEP=extract``), which writes only the SPEF. The
  editing session reads that SPEF and never extracts.
- One corner per session. With both corners loaded, the fast corner read -114.1 ps of hold before
  repair (2,800 endpoints, 5,205 buffers in full-2), against -68.1 ps and 1,428 endpoints with the
  fast corner alone, which matches the final report. The rounds are now ``func_fast`` (hold), then
  ``func_slow`` (slew, capacitance, setup and hold) and ``shift`` (hold at the fast corner). The slow
  round runs after the fast one, so its setup repair sees the hold buffers.
- The fillers are removed after extraction, directly before ``global_route -start_incremental``.
- After ``detailed_placement`` (unchanged cells locked), ``odb::dbWire_destroy`` is run on each net
  whose pins changed or whose cells were resized or moved, and on the nets of every cell within two
  sites of a changed one in its row, since the access pattern of a cell follows its row neighbours.
- After ``global_route -end_incremental`` the session runs ``pin_access`` and an access check. For
  every kept wire and each worker offset from 0 to 6, it cuts the segments at the worker edges, and
  destroys the wire if a segment end in some worker touches a pin of the net that has no access point
  in that worker. The database holds only the preferred access point of each pin (the full lists are
  not readable from Tcl), so the net's own vias on the pin count as access points too. The check is
  therefore stricter than the router. The destroyed nets keep their guides and are routed afresh.
- Every net that still has a wire then loses its guide. Only the
  nets without a wire are then routed.
- A round now runs in three sessions: ``STEP=extract``, ``STEP=edit`` (repair, legalization, wires,
  global route, access check, written to ``eco_<round>_edit.odb``) and the routing session, which
  reads that database and is the only one under the machine's route lock (``DROUTE_LOCK``). The
  router keeps the design that ``pin_access`` read, so wires destroyed after ``pin_access`` in the
  same session would stay in its view.

Access check on full-2
----------------------

The editing session of the fast round on ``build/eco5`` (four threads, no routing)::

    eco: 2174 cells changed or moved, 3903 beside them, 3307 wires destroyed
    [INFO DRT-0267] cpu time = 00:16:47, elapsed time = 00:04:12, memory = 2962.35 (MB), peak = 2981.97 (MB)
    eco: 1802 wires destroyed on pins without access in a worker
    eco: 56053 routed nets kept, 9244 to route

net7170 is among the 1,802 nets, and the session took 8:56 and 3.3 GB. Counting only the preferred
access points, without the vias, flagged 19,582 nets, mostly on vias that stand on other access points
of the pin. That count was ruled out, since the router would then have stopped far sooner than 70% of
its first pass. Of the 1,802 nets, 722 are flagged for the first pass alone. Those are the ones the
router would meet in every worker. The check flags more than the router needs, and we did not measure
by how much.

Results before the access check
-------------------------------

The functional round at the fast corner (``ROUND=func_fast``) on the full hold repair, with the
SPEF from its own extraction session:

=================================  ==========================================
figure                             value
=================================  ==========================================
endpoints with hold misses (FF)    1,428
cells added (hold buffers)         2,174 (RSZ-0032 reports 43, area +0.8%)
cells beside them                  3,903
wires destroyed                    3,307
nets routed / kept                 7,442 / 57,855
guides, track assignment           109,847 guides, 47,469 and 35,847 wires
markers in the first pass          5,412 at 30%, 9,350 at 60% (17:48)
peak memory                        26.1 GB
end                                DRT-1231 at 70%, 26:42 after the start
=================================  ==========================================

The route stopped on the same pin as the small edit::

    [ERROR DRT-1231] Pin u_lookup\/u_update\/g_pipe\[1\].u_front\/l5_data_reg\[77\]/SE does not have access point

In this round no new cell lies within two sites of that flop, so a new neighbour is not the cause.
Its SE net (net7170, 28 pins) can still have lost its wire through a changed cell elsewhere on the
net. The block's pin access itself reports no pin without an access point (``#stdCellPinNoAp = 0``).

Timing on the final database, each corner and mode in a session of its own with the extracted SPEF:

=======  ======  ==========  ==========  ==========
mode     corner  WNS (ps)    TNS (ps)    hold (ps)
=======  ======  ==========  ==========  ==========
func     SS      -70.9       -3,039      -34.3
func     FF      +303.4      0           -68.1
shift    SS      +200.8      0           -27.7
shift    FF      +468.4      0           -52.2
=======  ======  ==========  ==========  ==========

The repair of the fast round estimated FF hold at -12.2 ps after it (RSZ-0064, from -68.1 ps; TNS
-39.6 ps from -7,340 ps), with FF setup unchanged at +303.4 ps. No figure after routing exists.

Not run
-------

- No round has routed clean, so the access check is not yet proven by a route. Its first test is the
  fast round on the final database of the current full run (``build/trg``, copied to
  ``build/eco6``). The SPEF of that round is the one of the final stage, which extracted the same
  database. Before repair it read -10.2 ps of FF hold (23 endpoints). The round added 24 buffers
  (55 wires destroyed by the edits, 1,979 by the access check, 2,088 nets to route), and its route
  passed the first pass without DRT-1231 (14,923 markers after it, 25.8 GB) and was in its second pass. It had not ended
  when this record was written. Whether that database would have stopped without the check is not
  known.
- The rounds ``func_slow`` and ``shift``, the final files of the ECO and the slack after routing were
  not run.
- The first pass of the route takes about 20 minutes at six threads whatever the size of the edit.
  In the full routes the next two passes swept the whole block too (26 and 18 minutes in full-2), so
  an incremental round may take an hour.
- The split of rounds by corner was judged by the hold figures before repair only. Whether the fast
  round's buffers cost setup at SS is left to the slow round.
- RSZ-0032 reports 43 hold buffers, while 2,174 new cells reach legalization. The difference was not
  looked into.
