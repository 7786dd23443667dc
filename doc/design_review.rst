=========================
Esbjerg-TRG design review
=========================

The plan was worked through case by case before design work, against the requirements only, and the faults that
could be shown were fixed in the plan. A second set of cases (R2) followed on the same plan. Each row gives the
failing case, the fix and the run that covers it. The bench runs and the models are described in *Esbjerg-TRG plan*,
section Verification.

.. list-table::
   :header-rows: 1
   :widths: 7 9 36 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The 16-bit time fields span 1.07 s. A RST 1.074 s after its SYN reads a small age and fires, and a way idle
       for 1.1 s looks young, so a new flow counts a collision.
     - Current time on clk_core between descriptors, expiry sweep at the lowest priority, windows and aging limit at
       most half the span.
     - disorder bench run, Murphi pipeline model (with the sweep)
   * - DR-2
     - high
     - A descriptor stamped one unit earlier on the other port reads its set's age as 65,535 units, evicts a live flow
       and aborts a program whose two directions use different ports.
     - Modular ages, an age within R = 4 units below zero counts as zero, stored times never move back.
     - disorder bench run
   * - DR-3
     - high
     - The L6 loop built as a chain (forward, decode, window select, compare, step, next-set mux) is about 1,160 ps
       with derate and uncertainty, and a flow's descriptors can come one cycle apart on both pipelines.
     - The producer registers the follower's flags for each outcome of its step, and the follower only selects
       (about 8 levels, 555 ps with derate and uncertainty).
     - placed timing at SS (L6 to L6, within and across pipelines), pipeline bench run (one flow alternating ports
       every cycle through a program)
   * - DR-4
     - high
     - At a 16-cycle core reset the ring node still sees core-ready, takes a write, and the core performs it during
       the clear while the master is told not ready.
     - The core half of the bridge acts on a request only while its own core-ready is high.
     - resets and ring bench runs (a ring write in each ring cycle around a minimum core reset, both resets from a
       random start, program store read back)
   * - DR-5
     - medium
     - par_ready and cap_valid are flops on the divided clocks. With the domain resets asserted at once they still
       show 1 at the next edge, and the neighbour completes a transfer that the reset then loses.
     - port_block forces par_ready and cap_valid low 4 core cycles before the domain resets.
     - resets bench run (core reset in mid-traffic at each par_clk and clk_qtr phase)
   * - DR-6
     - medium
     - A ring reset with reset flit registers drops the flits of other nodes, and a request in the first cycle after
       the reset is neither forwarded nor answered.
     - Flit registers without reset, loaded every cycle. A request for the node during reset is answered not ready in
       its own slot.
     - ring and resets bench runs (ring reset alone in mid-traffic, flits for the node and for others in each cycle
       around it)
   * - DR-7
     - medium
     - With a two-entry staging buffer, fires from both pipelines in two consecutive cycles drop a record while the
       fire queue is nearly empty.
     - Ten-entry staging buffer, L2 holds while more than two records are staged, a drop only while the fire queue
       is full.
     - fires bench run
   * - DR-8
     - medium
     - The insertion targets differ by 70 ps, which leaves almost nothing of an 80 ps balance between domains, an
       LVT divided tree reaches 430 ps, and core-to-half hold needs about 150 ps of padding at FF.
     - Divided trees aimed at clk_core's insertion with SLVT divider, buffers, muxes and trunks, divider toward the
       intakes, 150 ps between domains budgeted on every crossing, hold padding planned.
     - clock tree run (insertion and skew per domain), placed timing at SS and FF (per clock pair table)
   * - DR-9
     - low
     - The L2 grant from arbiters 65 um away in the cluster does not reach the L0 to L2 clock-gate enables in one
       cycle in RVT.
     - Arbiters beside the pipeline fronts, next-cycle write-back banks registered there a cycle early.
     - placed timing at SS (grant to clock-gate enable)
   * - R2-1
     - high
     - After a core reset alone the current time restarts at 0 while the stamps continue at 0xE0000000. A time that
       only moves forward stays 0.54 s ahead, and the sweep then ends a live SYN before its RST. A clk_core 50 ppm
       fast does the same slowly.
     - The current time takes each accepted timestamp, forwards or backwards, and counts clk_core cycles only between
       descriptors.
     - resets bench run (core reset alone, stamps continue), disorder bench run (clock drift against the stamps)
   * - R2-2
     - medium
     - With a 122-unit window, a sweep visit between a port 0 packet that moves the current time and a late RST
       from port 1 ends a flow that the RST should fire. With an aging limit of 50 the result depends on whether
       the sweep has marked the way stale.
     - The sweep acts only at ages above 32,771 units, where every descriptor already finds the way expired or aged.
     - disorder bench run, Murphi pipeline model
   * - R2-3
     - high
     - A flow waiting at stage 1 of a program that is disabled, rewritten and enabled again continues in the new
       program and fires falsely, or stands beyond the new last stage.
     - Active flows of a disabled program return to idle at their next hit or sweep visit. Stage writes and enables
       answer busy until a whole sweep pass after the disable (draining status).
     - program bench run
   * - R2-4
     - high
     - A program that fires on every packet keeps the staging buffer at its hold level when one record is dropped a
       cycle, and throughput falls to about 800 descriptors a 1,000 cycles.
     - While the fire queue is full, all staged records are dropped in that cycle and counted.
     - fires and workload bench runs (one-stage program on every packet, both ports at full rate)
   * - R2-5
     - medium
     - test_mode is asynchronous to clk_core and switched the muxes and released the divider together. Falling just
       before a clk_core edge, it gives clk_half a short pulse in mid-cycle, or a metastable divider flop.
     - The divider hold comes from test_mode through three non-scan flops on raw clk_core, so the muxes switch
       first. The select delay (under two clk_core cycles) is a requirement on integration.
     - clocks bench run (test_mode falling at each offset to clk_core), placed timing at SS (test_mode to the mux
       selects as a path delay)
   * - R2-6
     - medium
     - At power-up the reset controller can start in the state in which the divider is stopped. The divided domains
       then get no edge during reset, par_ready and cap_valid keep a random 1, and a transfer completes on release.
     - The divider runs through reset, and the controller's outputs are safe from any start state.
     - resets and clocks bench runs (random start state, four-state simulation after reset)
