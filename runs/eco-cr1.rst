ECO of change request CR-1
==========================

Run eco-cr1 takes change request CR-1 (counter interval reads, *Esbjerg-TRG interface*, section Counters) into
release 1.2's signed-off database as a functional ECO (*Esbjerg-TRG plan*, section Functional ECO), in the build
folder ``build/cr1``, at 12 threads. The start is ``build/trg/eco_swap.odb`` with md5
2f04098587cd7d1dda74082a23b4308b, release 1.2's database as signed off. It ran three times. The first run's
stages ran at the scripts of cfeb63a except where a paragraph below says otherwise; its sign-off run found the
faults listed under Sign-off, which the scripts of cfeb63a answer in part. The second run, at cfeb63a, left
corner-spacing markers against kept wires, taken on in the route attempts below. The third run, at abf415a,
routes in place and is the record run: ``signoff run --record`` ended SIGNOFF PASS trg. None of them is a release
run.

Patch, repair and fill
----------------------

``eco/cr1_patch.tcl`` adds 626 cells: the COUNTER_CTRL flop and an inverter behind it in scan chain 3, the request
inverters and the restart decode, four read data and status gates, 528 OR2 cells that gate the value operands
(646 loads of value registers moved to them) and 44 clones of inverters that fed both a counter's own adder and the
read data (review row R9-7). Two inverters that no decode used were swept. Repair, with every start cell and net
fixed, then added 39 buffers and resized 12 new cells at SS; the FF rounds in both modes found 124 and 119
endpoints under the 13 ps margin, all on start paths, and added nothing. The fill stage removed 633 start filler
cells under new cells, put the other 96,659 back in place and filled the gaps beside new cells with 703 more.

=====================  =================================  =========
stage                  result                             time
=====================  =================================  =========
patch                  626 cells, 646 loads gated         16 s
repair SS, FF, FF      39 buffers, 12 resized             1 min 47 s
fill                   633 removed, 703 added             12 s
prepare                1,256 of 61,066 signal nets        15 s
                       changed (2.06%)
route pass 1           1,814 nets, 12 iterations,         11 min 21 s
                       10 markers
route pass 2           1,816 nets, 0 markers              9 min 58 s
splice                 1,816 nets spliced                 20 s
final (SS, FF)         setup -1.2 ps SS, hold +10.1 ps    1 min 20 s
                       FF
swap and checks        89 cells to SLVT                   2 min 27 s
stream                 GDS                                about 2 min
=====================  =================================  =========

The stages from the start database to the GDS add up to about 30 minutes, against our own target of 40. They did
not run as one command: the first ``make eco-final`` stopped after the final stage on a recursion in the stream
rule (fixed in cfeb63a), and the swap and the stream ran in a second command.

Route
-----

Pass 1 routes the 1,256 nets whose pins changed and the 558 start nets whose M2 crosses a new cell, since such a
wire was legal over filler but blocks a new cell's pins (33 of the 51 markers of a trial without them). It ended at
10 markers after 12 iterations, each with one start net on one side, and pass 2 routed those 2 nets again as well
and ended clean. Sign-off counts 1,811 nets rerouted, 2.97% of the block's nets, against our target of 5%.

Every rerouted net's router check passed in the scratch session, but sign-off's routing check on the spliced
database found 474 corner-spacing markers on M2, M3 and M4, and its DRC 185 (M2.S.6 and M3.S.6, corner to corner).
Each has one rerouted net and one kept net. The router's own check, run on the spliced database with every net
regular (``drt::check_drc``), finds 1,341 markers (541 corner spacing, 565 end-of-line keep-out, 75 end-of-line
spacing, 119 metal spacing, 41 minimum width), and none on release 1.2's database. The kept net's shapes in the
scratch DEF equal its wires in the database (checked on the first marker, ``_00022_`` against the rerouted
``net4522``), and writing the kept segments as special paths of their width and end extensions instead of
rectangles gave the same routes and the same 1,341 markers. So the router applies these rules between its own
wires and special wiring only in part, and the special-net method as it stands leaves violations against kept
wires. This is open (review row R9-2).

Timing
------

After the route the flow read setup -1.2 ps at SS, on a restart path from ``u_ring_bridge/req_addr_reg[0]``
through the decode and the low adder of counter 3, and hold +10.1 ps at FF in both modes. The swap took 89 cells
on the 17 paths under 5 ps to SLVT (17 new, 72 start cells, none in the clock generation), and the checks, which
read the saved database afresh, read setup +29.3 ps at SS and hold +10.1 ps at FF in both modes, with no pin over
its slew or capacitance limit. The swap's message no longer prints the timer's worst slack after the swaps, which
was stale in release 1.2's swap session.

Sign-off read 12.6 ps less than that on one endpoint: setup -12.6 ps at SS from ``req_addr_reg[5]`` to counter 2's
``value_reg[21]``, a restart path whose adder and select cells the swap had left in LVT because the flow read
them above 5 ps. cfeb63a swaps paths under 25 ps.

Sign-off
--------

``signoff run signoff/trg.toml`` on this database (scripts of the working tree before cfeb63a, files.synth the flat
resynthesis of the patched RTL) ended SIGNOFF FAIL with 24 checks passed. The failures:

- equiv: 56 of the 64 L2 hash registers undecided. The flat resynthesis maps the CRC-32C trees of the unchanged
  lookup differently from release 1.2's synthesis, and the check's SAT cannot decide two XOR trees of about 50
  inputs bracketed differently. cfeb63a gives equivalence release 1.2's synthesized netlist with the same patch
  (``make eco-synth``); on this database equiv then passed in 25 s. The rtl check compares the layout with the
  patched RTL itself.
- frozen: every frozen item passed but the list of exceptions, which named the 633 removed filler cells. The check
  does not count filler as a change, and cfeb63a names only the new register.
- slack: the endpoint above.
- routing and drc: the corner-spacing markers above.
- record: setup slack and wire length against release 1.2's record (679,443 um against 652,191, +4.2%).

============================  ==============  ==============
figure                        release 1.2     eco-cr1
============================  ==============  ==============
cells added, removed          n/a             665, 0
cells resized, moved          n/a             76, 0
nets rerouted                 n/a             1,811 (2.97%)
placed cells                  58,924          59,589
power at the workload         84.33 mW        84.37 mW
setup SS, func / shift (ps)   +21.4 / +124.6  -12.6 / +106.6
hold FF, both modes           +8.9 ps         +8.9 ps
wire length                   652,191 um      679,443 um
IR drop                       2.60%           2.60%
mutants, control              27/30, 20/20    28/30, 20/20
lines, branches               99.5%, 99.6%    99.5%, 99.6%
============================  ==============  ==============

The own checks passed on this database: four-state on both netlists, SLVT share, clock pairs, scan flush (chain 3 at
1,294 flops), insertion, skew and clock pin slew (clk_core 291.3 ps and 43.7 ps at SS), the divider demonstration
and the RTL lockstep (3,000,000 cycles against the patched RTL). The bench, coverage and mutant checks of release
1.3's configuration passed on the patched RTL and bench (bench 7.2 s for the twelve runs), and ``make proofs-1.3``
passed, counter_read's covers included.

The layout picture ``eco-cr1.png`` was drawn from this database until the third run's replaced it.

Second run at cfeb63a
---------------------

``make eco-final eco-synth NUM_THREADS=12`` then ran every ECO stage again at cfeb63a, from the patch to the GDS as
one command: 16:08:21 to 16:36:42 UTC, 28 minutes 21 seconds (about 21 of them in the two route passes), against
our target of 40, with a CI run at 3 threads beside it. The patch and the route came out as in the first run (626
cells, 1,816 nets, pass 1 at 10 markers, pass 2 clean). The swap at 25 ps took 313 cells on 82 paths to SLVT, and
the checks read setup +39.9 ps at SS and hold +10.1 ps at FF in both modes, with no pin over its limits. The full
``signoff run signoff/trg.toml`` on it ended SIGNOFF FAIL with 27 checks passed and three failed: routing and drc,
on the same corner-spacing markers as the first run, and record, on the wire length against release 1.2's record.
Equiv (against the patched synthesis), rtl, frozen, slack, electrical, gatesim, power, IR drop, goals (4 of 4) and
mutants passed.

============================  ==============  ==============
figure                        release 1.2     second run
============================  ==============  ==============
cells added, removed          n/a             665, 0
cells resized, moved          n/a             291, 0
nets rerouted                 n/a             1,811 (2.97%)
placed cells                  58,924          59,589
power at the workload         84.33 mW        84.38 mW
setup SS, func / shift (ps)   +21.4 / +124.6  +11.7 / +106.6
hold FF / SS, both modes      +8.9 / +32.9    +8.9 / +32.9
wire length                   652,191 um      679,443 um
router markers, DRC           0, 0            474, 185
IR drop                       2.60%           2.60%
============================  ==============  ==============

The 291 resized cells are the swap's threshold-voltage changes of start cells, which keep their footprint.

Route attempts
--------------

The markers against kept wires (R9-17) were taken on in six ways. Attempts 1 to 4 were judged by the router's own
check on the spliced database (``drt::check_drc``), which finds none on release 1.2's database; attempts 5 and 6
by the router's marker count after its last step, and attempt 6 by sign-off in the third run below.

==  ========================================================  ===================================================
#   attempt                                                   result
==  ========================================================  ===================================================
1   kept wires as special rectangles, changed nets and start  clean in the scratch session; 1,341 markers on the
    nets with M2 over new cells routed in two passes          spliced database (474 corner spacing in sign-off's
                                                              routing check, 185 in its DRC)
2   kept segments as special paths of their width and end     the same routes and the same 1,341 markers
    extensions, patches as rectangles
3   the spliced database with every wire regular, guides for  stopped after 3 minutes on a pin without an access
    the rerouted nets only, and the router left to repair     point (DRT-1231, ``l1_length_reg[13]/SE`` of
    its markers in place                                      pipeline 0, a net that the ECO did not touch)
4   the spliced database, guides for every net from its own   nothing repaired: a step in this mode acts only on
    wiring, single router steps that rip up only the nets in  markers that an earlier step found, and none had
    markers (ripup mode 0)                                    run; the router's check still found 1,341 markers
5   as 4, with the 1,816 rerouted nets unrouted and the net   6,381, 98 and 0 markers after three steps (30
    of the DRT-1231 pin too; a first incremental step         minutes); 3,350 nets with a wire other than the
    (ripup mode 3) routes them, later steps mode 0            spliced one
6   as 5, from the patched database before the splice: only   5,142, 122, 2 and 0 markers after four steps (32
    the 1,256 changed nets and the DRT-1231 net unrouted,     minutes); 2,592 nets with a wire other than
    every start wire in place, guides from the spliced DEF    before the route, 4.2% of the block's nets
==  ========================================================  ===================================================

The router does not apply corner spacing, end-of-line and some spacing rules between its own wires and special
wiring, and run on a routed database as it stands its first iteration rips up every net in each worker, so that it
stops on pins of untouched nets, as release 1.1's ECO did (runs/eco-1.rst). Attempts 4 to 6 ran on the second
run's databases at 12 threads, the route in place under the machine's route lock. In single steps the router's
first step can be incremental (ripup mode 3): it routes the open nets and leaves routed nets unless it must move
them, and the later steps act on markers alone. The spliced wiring then serves only as guides. Attempt 6 keeps the
most start wires and is the ECO's route from abf415a on (*Esbjerg-TRG plan*, section Functional ECO). The pin
``u_lookup/g_pipe[0].u_pipe/l1_length_reg[13]/SE`` stopped attempt 3 and the first try of attempt 5 with DRT-1231;
with its net ``net7498`` unrouted as well, no other pin did. The fallback that the plan allows, routing the block
again from its guides, was started as a trial at the end of the previous session (17,652 markers after its first
iteration, 33 minutes in) and ended with that session, unjudged; it was not run again.

Third run at abf415a, the record run
------------------------------------

``make eco-final eco-synth NUM_THREADS=12`` at abf415a (the route in place of attempt 6) took the second run's
patched and filled database (``cr1_place.odb``; the patch, repair and fill stages were up to date, 2 min 15 s in
the second run) through the route, the final stage, the swap and the stream: 20:35:28 to 21:34:16 UTC, 58 min 48 s,
alone on the machine. From the start database to the GDS that is about 61 minutes, against our target of 40.

=====================  ============================================  ==========
stage                  result                                        time
=====================  ============================================  ==========
prepare                1,256 of 61,066 signal nets changed (2.06%)   15 s
scratch pass 1         1,814 nets, 10 markers                        10 min
scratch pass 2         1,816 nets, 0 markers                         10 min
splice, guides         1,816 nets spliced; guides for 61,062 nets    1 min
route in place         1,257 nets unrouted (the changed nets and     32 min
                       ``net7498``); steps: 5,142, 122, 2, 0 markers
final (SS, FF)         setup -50.2 ps SS, hold +8.9 ps FF            2 min
swap and checks        650 cells to SLVT on 172 paths; setup +26.1   3 min
                       ps SS, hold +8.9 ps FF in both modes, 0 pins
                       over their limits
stream, picture        GDS and layout picture                        about 2 min
=====================  ============================================  ==========

The route in place gave the same marker counts as attempt 6, which ran on the same inputs at the same thread count.
The worst path after the route, at -50.2 ps, is again a restart path (``u_ring_bridge/req_addr_reg[0]`` to
counter 2's ``value_reg[21]``); the second run's route read -1.2 ps there. The swap took it to +26.1 ps.

``signoff run signoff/trg.toml --record -j 8`` on this database (21:38 to 21:53 UTC) ended::

    SIGNOFF PASS trg: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record wrote 18 figures to runs/signoff.csv (committed from this run). Frozen passed 7 of 7 (665 cells added, 0
removed, 614 resized, 0 moved, 2,842 nets rerouted), equiv passed against the patched synthesis, rtl against the
patched RTL, routing 5 of 5 (0 router markers) and drc 3 of 3 (0 violations), and goals 4 of 4.

============================  ==============  ==============  ==============
figure                        release 1.2     second run      third run
============================  ==============  ==============  ==============
cells added, removed          n/a             665, 0          665, 0
cells resized, moved          n/a             291, 0          614, 0
nets rerouted                 n/a             1,811 (2.97%)   2,842 (4.66%)
ECO time, start to GDS        1 h 10 min      28 min          61 min
placed cells                  58,924          59,589          59,589
power at the workload         84.33 mW        84.38 mW        84.41 mW
setup SS, func / shift (ps)   +21.4 / +124.6  +11.7 / +106.6  +26.1 / +111.2
hold FF, both modes           +8.9 ps         +8.9 ps         +8.9 ps
hold SS, both modes           +32.9 ps        +32.9 ps        +30.8 ps
wire length                   652,191 um      679,443 um      679,287 um
router markers, DRC           0, 0            474, 185        0, 0
IR drop                       2.60%           2.60%           2.60%
mutants, control              27/30, 20/20    28/30, 20/20    28/30, 20/20
============================  ==============  ==============  ==============

The resized cells are the swap's threshold-voltage changes of start cells, which keep their footprint. Nets
rerouted is sign-off's count against the start database; the route stage's own count, which compares wire lengths
only, reads 2,592. Our own route targets: no start cell moved (met), under
5% of nets rerouted (met, 4.66%), under 40 minutes from the start database to the GDS (missed: 61 minutes). The
time goes to the two scratch passes (20 minutes), which now serve only for the guides, and to the first two router
steps in place (28 minutes, each a pass over the whole block). The wire length stays 4.2% above release 1.2's in
both runs: it is the changed nets' own length, above all the 646 value loads moved to the OR2 cells.

``make views-checks-1.3 NUM_THREADS=6`` built this database's views and ran every own check beside the sign-off
run (21:38 to 22:27 UTC, exit 0): four-state on the patched synthesis and the final netlist (all four divider
states, 0 failed), SLVT share 1.98% (1,178 of 59,589), clock pairs (no negative slack), scan flush (10 chains, chain
3 with the new flop at 1,294, 0 failed), clock tree (clk_core 305.1 ps insertion and 49.5 ps skew at SS, clk_half
390.2 and 33.8 ps, clock pin slew at most 48.8 ps), the divider demonstration (pass) and the RTL lockstep against the
patched RTL (3 seeds, 3,000,000 cycles, pass). CI passed on a clean clone of 2beef7a (6 passed, 0 failed, 21
minutes at 3 threads).

The layout picture ``eco-cr1.png`` is drawn from this run's database.

Trial: guides from a global route of the changed nets
-----------------------------------------------------

For the time target, a trial after the record run (scratch folder, not a make stage, nothing committed from it)
gave the route in place its guides from the global router instead of the two scratch passes: ``global_route
-resistance_aware`` with the flow's layer adjustments on the patched database routed the 1,256 open nets alone in
20 seconds (35,089 um, no overflow), and its guide file holds all 61,062 routed nets. The route in place with those
guides, at 12 threads, went 4,263, 90, 4, 1, 1 and 0 markers in six steps, with 2,504 nets changed (attempt 6: 2,592),
in 36 minutes 41 seconds. With the patch (about 2 minutes) and the final stage, swap and stream (about 8) that
would be about 48 minutes from the start database to GDS, against 61 in the record run and our target of 40. The
final stage, the swap and sign-off did not run on it. Taking it into the ECO changes the route, so it would need a
new record run before a release.

ECO checks on bad inputs
------------------------

- The start check refuses any other database: ``make build/cr1/eco_stamps/start START_DB=build/cr1/cr1_routed.odb``
  stops with "is not release 1.2's signed-off database".
- The swap's SS check on the routed database before the swap (a copy named as the swapped one) reads setup -1.2 ps
  and stops the stage.
- The splice stopped on two changed nets without wiring in the first trial (two inverters without loads, since
  swept by the patch); nets of one pin are now exempt.
- ``eco/diff.sh`` on a working tree with a space in a file name writes a patch that does not reproduce the tree,
  and stops without replacing ``eco/cr1.patch``.
- The guides writer (``eco/cr1_def.py guides``) stops on a DEF without GCELLGRID statements ("the DEF has no
  GCELLGRID").
- The route in place stops on a pin list entry that names no pin on a net ("cr1 route: no pin NOPE on a net").
- Not yet seen failing: the route's gate on markers after the second scratch pass and after the route in place,
  which every run passed, and the make rule's restart on a new DRT-1231 pin, since the one pin found so far is in
  ``eco/cr1_route_pins.txt``.
