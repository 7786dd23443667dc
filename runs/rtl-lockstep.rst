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
re-enables programs. One extra core reset and one extra ring reset fall inside the run. A run fails
on a mismatch, on an assertion of the RTL, or when it produced no descriptor, no fire record or no
ring response. It is part of ``make own-checks``.

Results
-------

Three seeds of 200,000 cycles each, at three build jobs:

======================  =========  ===========  ===========  ============  =======
netlist                 cycles     comparisons  descriptors  fire records  time
======================  =========  ===========  ===========  ============  =======
synth.v                 600,000    4,798,028    360,795      43,044        148 s
place.odb               600,000    4,798,028    360,795      43,044        188 s
grt_setup.odb           600,000    4,798,028    360,795      43,044        196 s
======================  =========  ===========  ===========  ============  =======

Each seed gave 1,415 to 1,554 ring responses, and the RTL's counters show hits, allocations, aged
replacements, collisions, fires on all four programs and dropped records. All runs pass.

Bad input
---------

``checks/rtl_lockstep.sh --bad`` changes one AND2 in the cone of ``u_regs/rsp_rdata_reg[0]`` to an OR2 and
requires the check to fail. Every seed fails on synth.v and on place.odb::

    rtl lockstep: FAIL at 964.000 ns: ring_out_data RTL 4403 netlist 14403

A missing netlist, a netlist without module ``trg``, one that does not compile and a run of 300 cycles
all fail as well. Of seven hand-made gate changes in synth.v, five were caught (cones of cap_data,
par0_ready, the ring bridge and two random AND2 gates). Two AND2 gates in the window-expiry logic of
pipeline 1 (``l6_expired[1]`` and ``l6_next_expired_*[1]``) were not: their inputs differed in 1,491 to
10,707 cycles per seed, but no output changed.

The random traffic rarely tests an age at the edge of a window, and a stage 0 that matches every
descriptor keeps most flows in program 0. The stimulus therefore now adds expiry walks (*Esbjerg-TRG
interface*, sections Lookup, Time and Expiry sweep). Sixteen flows of their own, two to a set, are taken
through the enabled programs as the ring writes left them, one stage a descriptor with flags and length
that match the stage. Each step's age against its stage time is the stage's window, one unit past it, at or
just behind the stage time, or the window's upper bits over random lower ones. Some steps go out in pairs
on both ports at one par_clk edge, so that the second meets the first as its producer. The walks take 0,
30, 60 or 90 percent of the descriptors, by traffic phase. A quarter of the windows are up to 15 units and
a quarter are any 16-bit value, and three in four stage 0 words test a flag. A run also fails when no walk
step was sent.

Twelve AND2 gates in the expiry logic were changed one at a time to an OR2, in one build of synth.v where
each gate is selected at run time, and run for three seeds of 200,000 cycles with the bench before and
after the walks:

=======  ========  ===================================  ==========  =========  ===========================
gate     pipeline  cone                                 before      after      first failure after
=======  ========  ===================================  ==========  =========  ===========================
_82896_  1         l6_expired[1]                        3 of 3      3 of 3     2,875 ns ring_out_data
_80998_  1         l6_next_expired_new[1]               0 of 3      0 of 3     none
_96343_  1         l6_next_expired_kept[1]              0 of 3      3 of 3     11,207 ns ring_out_data
_96971_  1         l6_expired[0]                        3 of 3      3 of 3     2,160 ns cap_data
_86649_  1         l6_next_expired_kept[0]              1 of 3      3 of 3     2,224 ns cap_data
_85672_  1         l6_first_expired_new and _kept[0]    0 of 3      3 of 3     2,144 ns cap_data
_81230_  1         l6_expired[1], l6_next_expired_*[1]  1 of 3      3 of 3     85,600 ns cap_valid
_91934_  0         l6_expired[1]                        0 of 3      2 of 3     59,785 ns ring_out_data
_88334_  0         l6_expired[0]                        3 of 3      3 of 3     2,439 ns ring_out_data
_92628_  0         l6_next_expired_new[1]               0 of 3      1 of 3     11,207 ns ring_out_data
_92820_  0         l6_next_expired_kept[1]              0 of 3      0 of 3     none
_93129_  0         l6_first_expired_new                 3 of 3      3 of 3     2,140 ns cap_data
=======  ========  ===================================  ==========  =========  ===========================

"before" and "after" count the seeds that failed on a mismatch. With the walks 10 of the 12 changes are
caught by at least one seed and 8 by every seed, against 6 and 4 before. Two are still not caught:
``_80998_`` tests the top two bits of the producer's age against bit 14 of the next stage's window, and
``_92820_`` bits 11 to 15 of the stage time kept by a producer. Both need a follower one cycle behind its
producer on the same way, with a window of 2,048 units or more and an age that agrees with it above the
tested bits, and a run of 200,000 cycles gives a few hundred such followers per way and pipeline. These two
are listed misses of the stimulus, and ``_91934_`` and ``_92628_`` are caught only by some seeds.

With the walks, ``checks/rtl_lockstep.sh`` on synth.v passes its three seeds of 200,000 cycles (600,000
cycles, 4,798,036 comparisons, 360,568 descriptors, 53,043 fire records; 82 s build, 12 s run, 96 s in all),
and ``checks/rtl_lockstep.sh --bad`` fails every seed at 964 to 1,051 ns on ring_out_data as before. The
walks cut the aged replacements to about a quarter (549 to 792 a seed, from 2,452 to 3,604) and the
collisions to about half (5,402 to 5,666, from 9,488 to 11,816), and in one seed program 3 did not fire after the last core reset. place.odb
and grt_setup.odb have not been run with the walks.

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
- Scan and test mode are not exercised.
- The routed netlist of the release run is judged by the check inside ``make own-checks``; its result
  is in the sign-off record of that run.
