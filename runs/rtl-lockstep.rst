RTL against the netlist in lockstep
===================================

Sign-off's rtl check cannot pair 727 registers of the RTL with the netlist's under its reading of the
RTL, which names them by parent-level aliases (``u_regs.counter_value[335]`` for the netlist's
``u_regs.g_counter[6].u_counter.value_reg[47]``), so it proves nothing downstream of them. We tried it
again on the placed database of the release run (``signoff run signoff/trg.toml --only rtl -D
stage=place``), and it reported the same 727 registers on each side, 305 registers that it could not
match, 74 undecided and the W-3 register ``u_lookup.u_sweep.pending``. The item stays open as a tool
limitation, and ``make check-rtl-lockstep`` (``checks/rtl_lockstep.sh``) stands in for it.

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
10,707 cycles per seed, but no output changed. These two are listed misses of the stimulus.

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
