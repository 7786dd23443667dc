RTL against the netlist in lockstep
===================================

Sign-off's rtl check left 725 to 727 registers of the RTL without a partner in the netlist on runs full-3 to
full-5 and proved nothing downstream of them, and ``make check-rtl-lockstep``
(``checks/rtl_lockstep.sh``) was written to stand in for it while the item was open. The check's
result was later traced to the RTL: at intake depth 6 the intake's head was undefined for two read
index values that never occur (record ``rtl-depth.rst``, review row R7-1). With the head defined the
rtl check passes, and the lockstep check stays among the own checks.

The check builds the RTL and the netlist side by side in one Verilator model, drives both from one
random stimulus in functional mode and compares every output but scan_out at every falling clk_core
edge. clk_core runs at 1 ns and clk_ring at 9.7 ns, so that ring edges take ten positions against the
core edges. The stimulus sends both parser streams (flows that share sets, changing load), toggles
cap_ready, and drives the ring with background flits, requests that are answered busy, and a scenario
that programs triggers, reads counters and registers, changes the limits, and disables, drains and
re-enables programs. Expiry walks take flows of their own through the programs (see below). One extra
core reset and one extra ring reset fall inside the run. A run fails on a mismatch, on an assertion of
the RTL, or when it produced no descriptor, no fire record, no ring response or no walk step. It is part
of ``make own-checks``.

Results
-------

Three seeds at three build jobs, on run full-6's synthesized netlist (``synth.v`` of that run):

=============================  =========  ===========  ===========  ============  ======================
bench                          cycles     comparisons  descriptors  fire records  time
=============================  =========  ===========  ===========  ============  ======================
before, 200,000 cycles a seed  600,000    4,798,036    360,568      53,043        75 s (67 s build)
now, 1,000,000 cycles a seed   3,000,000  23,997,192   1,013,257    120,534       110 s (74 s build)
=============================  =========  ===========  ===========  ============  ======================

The row before was taken on the build with the twelve switchable gates below, none of them selected.
All seeds pass. Each seed gave 7,218 to 8,361 ring responses and 43,079 to 51,514 walk pairs, and the RTL's
counters show hits, allocations, 4,114 to 6,841 aged replacements, 12,141 to 18,915 collisions, fires on
all four programs and dropped records. The placed and global-route databases have not been run with this
bench.

Expiry walks
------------

The random traffic rarely tests an age at the edge of a window, and a stage 0 that matches every
descriptor keeps most flows in program 0. The walks (*Esbjerg-TRG interface*, sections Lookup, Time and
Expiry sweep) take 32 flows of their own, two to a set, through the enabled programs as the ring writes
left them, one stage a descriptor with flags and length that match the stage. Each step's age against
its stage time is the stage's window, one unit past it, at or just behind the stage time, a few units,
the window's upper bits over random lower ones, or inside the window: the window's bits above one of its
set bits, that bit clear and random bits below.

A producer is the descriptor in L6 on the same set as the one in L5. The follower's expired flag then
comes from the producer's outcome: ``l6_next_expired_new`` when the producer advanced the way and wrote
its own time, ``l6_next_expired_kept`` when it advanced it and kept the stage time (age zero), and
``l6_first_expired_*`` when it started a program. A walk pair sends two steps of one flow on both ports at
one par_clk edge. They meet at the bank arbiter in one cycle, one is granted a cycle after the other, and
the second is the follower of the first. In every other traffic phase the ports carry nothing but pairs,
eight to eleven par_clk edges apart, so that both intake queues are empty when a pair arrives. Three
pairs in four take a walk in the middle of its program, and a third of the follower's ages lie inside
the next stage's window.

The order between the ports is free in the interface, and a pair that arrives the other way round
leaves the walk out of step with its flow. In a pair phase the first step therefore goes to the port
whose pipeline the RTL's round-robin pointer favours, and before each pair the walks take program, stage
and stage time of their flows from the RTL's bank memories. These two reads only steer the stimulus,
which stays the same for both copies. Windows are 2,048 units or more in 55% of the stages (16,384 or more
in at least 20%), programs 1 to 3 have one to eight stages, and program 0 has two to eight stages one
time in four, so that the windows of stages 4 to 7 are used as well.

Bad input
---------

``checks/rtl_lockstep.sh --bad`` changes one AND2 in the cone of ``u_regs/rsp_rdata_reg[0]`` to an OR2
(``_84949_`` in this netlist) and requires the check to fail. Every seed fails::

    rtl lockstep: FAIL at 819.000 ns: ring_out_valid RTL 1 netlist 0

at 819 to 906 ns. A missing netlist and a netlist without module ``trg`` fail as well, and a run of
300 cycles fails on the stimulus condition (no fire record or walk step by then).

Gate changes in the expiry logic
--------------------------------

Twelve gates in the expiry logic were changed one at a time, in one build of the netlist where a
plusarg selects the changed gate at run time, and each was run for three seeds with the bench before
and after this change, at 200,000 and at 1,000,000 cycles a seed. The twelve gates were first chosen on
the earlier synthesized netlist. Run full-6 has other names and a different structure, so each was found
again by the L6 flag register that it drives and the bits it tests. Where full-6 has no AND2 in that place
the nearest gate was changed to its dual (AOI22 to OAI22, OR3 to AND3).
The build with the selectable gates and the SAT proof below were scripts of this run outside the
repository. Neither is committed, so no make target repeats the table.

"n of 3" counts the seeds that failed on a mismatch:

=======  =========  ====  ==========================================  ======  ======  ======  ======  =========================
gate     earlier    pipe  cone (bits tested)                          before  before  after   after   first failure after, 1M
                                                                      200k    1M      200k    1M
=======  =========  ====  ==========================================  ======  ======  ======  ======  =========================
_83436_  _82896_    1     l6_expired[1] (7 to 15)                     3       3       3       3       2,084 ns cap_data
_82382_  _80998_    1     l6_next_expired_new[1] (10 to 15), AOI22    3       3       3       3       2,424 ns cap_data
_97358_  _96343_    1     l6_next_expired_kept[1] (11, 12)            2       3       3       3       23,220 ns cap_valid
_98307_  _96971_    1     l6_expired[0] (12 to 15)                    3       3       3       3       2,448 ns cap_data
_88446_  _86649_    1     l6_next_expired_kept[0] (zero age, 0, 1)    2       3       3       3       18,300 ns cap_valid
_86632_  _85672_    1     l6_first_expired_new and _kept (bit 9)      3       3       3       3       3,416 ns cap_data
_81376_  _81230_    1     window select, way 1 (program 0 stage 5)    0       0       1       2       606,310 ns cap_data
_92778_  _91934_    0     l6_expired[1] (2, 3)                        3       3       3       3       2,712 ns cap_data
_90160_  _88334_    0     l6_expired[0] (7 to 15)                     3       3       3       3       2,040 ns cap_data
_93539_  _92628_    0     l6_next_expired_new[1] (5 to 7), OR3        2       2       3       3       23,440 ns cap_valid
_93784_  _92820_    0     l6_next_expired_kept[1] (13, 14)            0       3       3       3       19,232 ns cap_valid
_94207_  _93129_    0     l6_first_expired_new (bit 0)                0       0       0       0       none, redundant
=======  =========  ====  ==========================================  ======  ======  ======  ======  =========================

On run full-6, 10 of the 12 changes are now caught by every seed, ``_81376_`` by two of three, and
``_94207_`` by none because it cannot change anything (below).

The twelve AND2 gates as first chosen were also changed on the earlier netlist itself, with these
numbers of gates caught:

==================================  ==========================  ======================
bench                               every seed                  no seed
==================================  ==========================  ======================
before, 200,000 cycles              8 of 12                     _80998_, _92820_
before, 1,000,000 cycles            11 of 12                    _92820_
now, 200,000 cycles                 11 of 12                    _92820_
now, 1,000,000 cycles               12 of 12                    none
==================================  ==========================  ======================

The first row repeats the earlier result (``_91934_`` and ``_92628_`` were caught by some seeds). With the
bench now, ``_80998_`` is first caught at 62,832 ns (cap_valid) and ``_92820_`` at 124,794 ns
(ring_out_data). Seeds 4 to 6 at 1,000,000 cycles catch both as well (from 19,440 and 47,148 ns,
``_92820_`` as late as 737,287 ns), and on run full-6 they catch ``_93784_`` in every seed and
``_81376_`` in two of three.

The two changes that stayed unseen act inside the window, not at its edge. With ``_80998_`` the netlist finds the follower
expired for many ages below 16,384 against a next-stage window of 16,384 or more (for example age 7,143
against a window of 23,524). ``_92820_`` acts on about one follower in 40 with an age below 2,048 against
a window of 2,048 or more, depending on bits 11 to 15 of the stage time and of the follower's time, and
only after a producer that kept the stage time in pipeline 0, way 1. The walks before this change put
the follower at the edge of the window and gave a few hundred followers a seed in all, so neither case
came up.

Remaining misses
----------------

``_94207_`` is the bit-0 generate term (age bit 0 with the stage 1 window's bit 0) of the compare for
``l6_first_expired_new`` in pipeline 0. The change is redundant. A yosys SAT proof on the 497-gate fan-in
cone of that register, with its 162 inputs free, finds no input for which the register's D input differs
between the AND2 and the OR2, so no stimulus can make it visible. In the runs the gate's output did
change (for example at an age of 317 against a window of 317, where the AND2 gives 0 and the OR2 gives 1),
and in two seeds the register never differed from the RTL's.

``_81376_`` passes bit 9 of the window of program 0, stage 5 into the window select of way 1 in pipeline 1.
It can only show with a program 0 of six or more stages, a way 1 flow at stage 4 or 5 and an age that
bit 9 of that window decides, and one seed of three did not reach that case in 1,000,000 cycles.

Limits
------

- Verilator has two states, so no X is seen. Every flop and memory without a reset starts random, and
  differently in the two copies, and comparison starts after the second core reset. The four-state
  check covers the time before it.
- cap_data has no reset, so it is compared from the first fire record on.
- Zero delay: no timing, glitch or skew, and crossings resolve ideally. Where a divided clock shares an
  edge with clk_core, both copies take the value that clk_core has just launched (review row W-2).
- The SRAM and register file models are shared, so only their connections are compared. The cell
  models come from the Liberty functions.
- The pair phases read the RTL's arbiter pointer and bank memories by hierarchical name, so a renamed
  RTL signal stops the build rather than weakening the stimulus.
- Scan and test mode are not exercised.
- The routed netlist of the release run is judged by the check inside ``make own-checks``; its result
  is in the sign-off record of that run.
