=========================
Esbjerg-TRG design review
=========================

The plan was worked through case by case before design work, against the requirements only, and the faults that
could be shown were fixed in the plan. A second set of cases (R2) followed on the same plan. Each change to the
plan since (rows R3 after the trial netlist, rows R4 after the credit hold and the divider's reset hold, rows R5
after the changes since the RTL freeze) was worked through again in the same way. Rows R6 are the faults that the
sign-off run of the frozen RTL and its analysis showed; rows R7 are those found in the RTL since. Rows R8 are the
cases against the clock latency plan of release 1.2 (hold padding and power recovered at their cause): R8-1 to R8-5
were set with the job, and R8-6 to R8-14 were worked through on the requirements and the changed plan alone. Rows R9
are the cases against change request CR-1 (counter interval reads) and its functional ECO on release 1.2's layout:
R9-1 to R9-5 were set with the job, R9-6 to R9-12 were worked through on the requirements, the plan and the changed
specification alone, R9-13 to R9-15 came from the bench and the proof of the change, and R9-16 to R9-18 from the
first full run of the ECO. Rows R10 are the cases against release 1.4, the respin base built from the RTL with
CR-1 and spare cells: R10-1 to R10-5 were set with the job, and R10-6 to R10-15 were worked through on the
requirements and the changed plan alone. Rows R11 are two faults found in release 1.4 before its release run: an
enabling PROG_CTRL write that mixed two configurations and shift hand-off constraints that left gated registers
untimed (R11-1 to R11-3), and the cases worked through on the requirements and the changed plan alone after the
enable was mended (R11-4 to R11-15). Each
row gives the failing case, the fix and the run that covers it. The bench runs and the models are described in *Esbjerg-TRG plan*,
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
     - program bench run (RST 1.0747 s after its SYN does not fire, a way idle past one span is replaced, the sweep
       returns a program to idle with no traffic), Murphi pipeline model (with the sweep)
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
     - The follower's flags for each outcome of the update ahead of it are registered before its L6 (computed in
       the follower's L5 from the producer's registered tag and time), and the follower's L6 only selects by the
       producer's registered outcome, steps and drives the next-set mux.
     - placed timing at SS: L6 to L6 slack +362 ps after placement (run place-1); pipeline bench run (same flow on
       both ports at one edge through eight-stage programs, distance sweep 0 to 4, 192 producer and follower
       trials)
   * - DR-4
     - high
     - At a 16-cycle core reset the ring node still sees core-ready, takes a write, and the core performs it during
       the clear while the master is told not ready.
     - The core half of the bridge acts on a request only while its own core-ready is high.
     - resets bench run (45 ring writes from 8 ring cycles before to 36 after a minimum core reset, program store
       read back), core_reset bench run
   * - DR-5
     - medium
     - par_ready and cap_valid are flops on the divided clocks. With the domain resets asserted at once they still
       show 1 at the next edge, and the neighbour completes a transfer that the reset then loses.
     - port_block forces par_ready and cap_valid low 4 core cycles before the domain resets.
     - core_reset bench run (16-cycle core reset in mid-traffic at four clk_qtr phases and two offsets)
   * - DR-6
     - medium
     - A ring reset with reset flit registers drops the flits of other nodes, and a request in the first cycle after
       the reset is neither forwarded nor answered.
     - Flit registers without reset, loaded every cycle. A request for the node during reset is answered not ready in
       its own slot.
     - ring_reset bench run (4-cycle ring reset at 0 to 8 slots after a request was taken, a flit in every slot)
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
     - clock tree run (insertion and skew per domain at each corner and mode, run cts-1), clock pair table at SS and
       FF (open until the routed run)
   * - DR-9
     - low
     - The L2 grant from arbiters 65 um away in the cluster does not reach the L0 to L2 clock-gate enables in one
       cycle in RVT.
     - Arbiters beside the pipeline fronts, next-cycle write-back banks registered there a cycle early.
     - placed timing at SS: worst path through the arbiter +226 ps, worst clock-gate enable +415 ps (run place-1)
   * - R2-1
     - high
     - After a core reset alone the current time restarts at 0 while the stamps continue at 0xE0000000. A time that
       only moves forward stays 0.54 s ahead, and the sweep then ends a live SYN before its RST. A clk_core 50 ppm
       fast does the same slowly.
     - The current time takes each accepted timestamp, forwards or backwards, and counts clk_core cycles only between
       descriptors.
     - far_stamps bench run (a core reset alone in mid-traffic with stamps at 0xE0000000, 0xD0000000 and across
       the 2^32 wrap, SYN and RST pairs 0.5 to 3 ms apart with the sweep visiting every set several times in
       between). With a current time that only moves forward, the part at 0xD0000000 loses three fires.
   * - R2-2
     - medium
     - With a 122-unit window, a sweep visit between a port 0 packet that moves the current time and a late RST
       from port 1 ends a flow that the RST should fire. With an aging limit of 50 the result depends on whether
       the sweep has marked the way stale.
     - The sweep acts only at ages above 32,771 units, where every descriptor already finds the way expired or aged.
     - program bench run (a way at exactly 32,771 units is not marked, one past the span is), Murphi pipeline model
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
     - fires bench run (one-stage program on every packet, both ports at full rate: 1,000 descriptors per 1,000
       cycles)
   * - R2-5
     - medium
     - test_mode is asynchronous to clk_core and switched the muxes and released the divider together. Falling just
       before a clk_core edge, it gives clk_half a short pulse in mid-cycle, or a metastable divider flop.
     - The divider hold comes from test_mode through three non-scan flops on raw clk_core, so the muxes switch
       first. The select delay (under two clk_core cycles) is a requirement on integration.
     - clocks bench run (test_mode falling at twelve offsets over a clk_core period). The select delay is not timed,
       because both modes hold test_mode by case analysis; it stays a written requirement in the integration notes
   * - R2-6
     - medium
     - At power-up the reset controller can start in the state in which the divider is stopped. The divided domains
       then get no edge during reset, par_ready and cap_valid keep a random 1, and a transfer completes on release.
     - The divider runs through reset, and the controller's outputs are safe from any start state.
     - resets and clocks bench runs, gate-level bench runs from random start states (sign-off gatesim), the
       four-state simulation of the own checks
   * - W-1
     - low
     - With the present bank timing, an update whose L6 was three cycles before a reader's L4 would have to be
       written in the reader's own L3 cycle on the same bank, which the arbiter never allows. The oldest record of
       the update history can therefore never match. Sign-off's mutant check draws that record's pick enable stuck
       at 0 in pipeline 1 (survivor 5 on run full-6); the change reaches only the data of an empty L5.
     - None. The record stays for the read-data register that the plan reserves at the banks (the tenth cycle of
       accept to write-back). Its mutants cannot be caught and are expected survivors. That the empty L5 goes no
       further (L7 writes, fires, events and follower flags all take the stage's valid) rests on the RTL's text,
       not on a proof.
     - proof ``update_history`` (``make proofs``: k-induction on the lookup unit with the arbiter, the sweep and
       the update stages, banks cut out; a valid L4 never hits records 5 and 4 in either pipeline, and the same
       assertion on records 3 and 2 fails induction), Murphi pipeline model (history coverage), reasoning in the
       plan's Pipeline section
   * - W-2
     - medium
     - The divided clocks come from divider flops, so in a zero-delay simulation a clk_half or clk_qtr flop takes, on
       a common edge, the value that a clk_core flop launched on that edge, where silicon takes the previous one.
       A crossing that relies on either order simulates differently from the chip.
     - Every core-to-divided crossing is correct whichever value the divided flop takes (pointers count only
       completed writes, reset releases are launched a cycle ahead).
     - every bench run on RTL and on the synthesized netlist, including runs from random start states
   * - W-3
     - medium
     - Both ports send every descriptor to one bank with both intake queues backlogged. Both L2 stages stay occupied,
       the sweep never finds a free slot (1 visit in 6,000 cycles), and the 0.25 s pass bound fails.
     - A visit still pending after 16 cycles at L2 takes its bank ahead of the pipelines in the first cycle
       without a write-back to that bank, using the L3 slot of the pipeline that asks for the bank (else pipeline
       0's). Write-backs hold a bank for at most five cycles in a row, so a visit is granted within 21 cycles.
     - Murphi bank protocol model under ``make proofs`` (a visit is granted within 21 cycles, a bound of 20 gives a
       counterexample; before the fix pipeline 1 took every free cycle of the bank and the sweep waited without
       bound); starve bench run (both ports on bank 5 at every edge, par_ready low at half the edges,
       SWEEP_INTERVAL 24, each of the 2,048 visits of a pass seen at the ports through a flow whose age wraps if the
       visit comes late; 0 of 2,048 in time on 12f40bb, 2,048 of 2,048 within 21 cycles with the fix)
   * - W-4
     - medium
     - SWEEP_INTERVAL takes 20 bits. Above about 262,000 cycles a pass lasts longer than the 32,760 units that a way
       may wait after crossing the sweep threshold, and an age can wrap before the sweep sees it.
     - The program store saturates the value of a SWEEP_INTERVAL write at 262,000, and a read returns the stored
       value. 0 still counts as 1.
     - ring bench run (261,999, 262,000, 262,001, 0xFFFFF and 0 read back, random values read back saturated, the
       first visit after a write of 0xFFFFF falls between 261,900 and 262,100 cycles after the core reset)
   * - W-5
     - medium
     - The parser and capture budgets count from the par_clk and cap_clk pins with a zero minimum delay. A forwarded
       branch that leaves the tree at the root reaches its pin about 185 ps before the port registers' clock, and
       every one of the 326 port inputs then misses hold by that much.
     - The forwarded branches are balanced to their port registers' clock arrival in the clock tree stage.
     - clock tree run (forwarded-clock latency against the port registers)
   * - W-6
     - low
     - The sweep signals the end of a pass when the last visit is granted, four cycles before that visit's L6. A
       program enabled in between would let the visit keep a flow of the old program.
     - The program store delays the end-of-pass signal by two cycles, so draining ends with the last visit in L6.
     - ring bench run (drain timing)
   * - R3-1
     - high
     - Every descriptor fires and the fire queue is not yet full. The hold at more than two staged records stops
       both L2 stages for about seven cycles at the start of a fire storm, while L3 to L7 still deliver six records.
       At intake depth 4 both queues fill and par_ready drops for a par_clk edge (about 61% of 1,000-cycle runs from
       an empty queue in a cycle model of the plan; 17% at depth 12).
     - L2 is held on a credit count: the records staged, plus one for each descriptor that L2 issued in the last
       four cycles, plus two for this cycle, against ENTRIES + 4. The bound of ten entries is proved.
     - storm bench run (24 windows of 1,000 cycles from an empty fire queue, every descriptor firing, no par_clk
       edge lost; the previous hold lost edges in 11 windows, 101 edges in all), ``make proofs`` (k-induction
       on the staging count, and a counterexample at a limit of 15)
   * - R3-2
     - high
     - In a four-state simulation the divider flops have no reset and stay unknown through a core reset, so
       clk_half, clk_qtr, par_clk and cap_clk, and par_ready and cap_valid behind them, stay unknown.
     - The reset controller holds the divider for four cycles at the start of every core reset, and the hold lets
       a high phase finish and only stretches low phases, so the divider restarts from zero at a known cycle. In a
       gate-level simulation the hold itself starts unknown while rst_core_n is low from power-up, so the netlist
       check starts the divider flops at each of their four states, as silicon powers them up, until the hold
       flops are known.
     - core_reset and resets bench runs (every reset stretches each divided clock once, no phase or period
       shorter than nominal, every rising edge on a clk_core edge), four-state check on the synthesized and
       routed netlists from each divider start state
   * - R3-3
     - medium
     - The plan still described the producer's L6 computing the follower's flags, while the RTL computes them in the
       follower's L5, so a reader would build or check the old structure.
     - The plan now describes the built structure and budgets the follower's L5 path.
     - placed timing at SS (run place-1)
   * - R3-4
     - low
     - The documents still gave intake depth 8, and at depth 4 a burst of same-bank reads can stall a pipeline for
       several cycles behind write-backs (one to seven lost par_clk edges in two million cycles in a cycle model).
     - Depth 4 entered in the documents; the rate of lost edges is stated as a known limitation.
     - workload bench run (1,000 descriptors per 1,000 cycles over 20,000 cycles)
   * - W-7
     - medium
     - The reset controller's state and count flops have no reset. In a four-state simulation of the netlist the
       count starts unknown, the controller never leaves BLOCK, and par0_ready, par1_ready and cap_valid stay unknown
       through and after reset (RTL simulation hid it, because an unknown case selector takes the default branch).
     - The last four samples of the synchronized request are kept in a shift register; a request held for four
       samples forces RESET whatever the state, and port_block follows the first sample.
     - four-state simulation of the own checks on the synthesized netlist, core_reset and resets bench runs (par_ready
       returns 256 to 270 cycles after release)
   * - R4-1
     - medium
     - The credit limit of 14 and the four-cycle count of descriptors in flight hold only while a fire leaves L7
       exactly five cycles after its L2 grant and l2_issue is the grant of the same cycle. With one more register
       on that path (the read-data register that the plan keeps in reserve, or a registered l2_issue), a storm from
       reset stages 11 records in cycle 15.
     - l2_issue is the combinational grant. Assertions in the top level require every fire on either pipeline to
       follow a grant on the same pipeline exactly five cycles earlier, so a change of the latency fails the bench.
     - every bench run (fire latency assertions and the staging bound assertion), ``make proofs``
   * - R4-2
     - medium
     - Every core reset now pauses par_clk and cap_clk at the ports for up to four clk_core cycles. The parser and
       the capture controller see the pause, which the plan described only as an internal divider event.
     - The pause is specified at the ports (cycles, restart edge, no shortened phase) and stated as a requirement on
       the neighbours in the integration notes.
     - core_reset and resets bench runs (each reset pauses each clock exactly once, no phase or period shorter than
       nominal)
   * - R4-3
     - medium
     - A hold of one or two cycles shortens a clk_qtr phase. A sequencer that restarted and cleared the hold on a
       reset shorter than the minimum, or on a new reset during RELEASE or CLEAR, would give one.
     - The hold is a pulse on the rise of rst_core stretched by a shift line that nothing clears, so a hold that has
       started always lasts four cycles. The plan states it.
     - resets bench run (resets at the minimum length, in mid-transfer, asserted again soon after a release, from
       random start states), with the phase and period checks at the ports
   * - R4-4
     - low
     - The hold flop was a scan flop on the muxed core clock while the divider runs on raw clk_core. Entering test
       mode, it shifts on scan_clk before the test hold reaches the divider, and can put an edge in the divider
       flops' setup window, which leaves a runt on par_clk.
     - The hold flops moved into the clock block beside the divider, on raw clk_core and off the scan chains.
     - scan chain report of the placed database (no flop of the clock block on a chain), crossings check of the
       sign-off run
   * - R4-5
     - low
     - The plan said every edge of clk_qtr falls on an edge of clk_half from any state, which a held divider breaks
       (from (0,1) a held edge lets q fall while h stays low).
     - The plan now says this holds while the divider runs. Every divided edge still falls on a clk_core edge.
     - core_reset and resets bench runs (every rising edge of par_clk and cap_clk on a clk_core edge)
   * - R4-6
     - low
     - The plan gave R at least 13 in one place and 14 in another, and a sum of 10 cycles with every domain in
       reset. At the minimum reset length R is 17 for either resolution of the synchronizer.
     - The plan gives R = 17 at the minimum length and the edges in reset that follow from it.
     - resets bench run (minimum-length resets, par_ready back 256 to 270 cycles after release)
   * - R5-1
     - medium
     - Depth 6 makes lost par_clk edges rarer but does not stop them. A cycle model written from the RTL's rules
       fills a depth-6 queue with 17 bank-3 descriptors in 32 cycles, and uniform hashing loses about one edge in
       10 to 30 million cycles (15 to 25 in 10 million at depth 4), while the interface said par_ready stays high.
     - No finite depth keeps par_ready high under random hashing, and the throughput requirement (1,000
       descriptors a 1,000 cycles over both pipelines) holds. The interface states that par_ready can be low for
       one or more par_clk edges in a row after same-bank bursts, and the plan lists the rate under Known
       limitations.
     - run record intake-depth (long runs at depths 4 and 6), storm and workload bench runs
   * - R5-2
     - medium
     - The interface still gave the intake depth as 4 (section Parser ports), so a neighbour or a testbench written
       from it would count on four entries.
     - The interface gives INTAKE_DEPTH 6.
     - none at the ports. 6 is the default of ``trg`` and of ``make synth``, which every bench run and netlist uses
   * - R5-3
     - medium
     - The review put depth 6 at 56.8 to 57.2% utilization in 229.01 x 143.10 um, the depth-4 outline of run
       place-1, while the outline is locked at a core of 231.174 x 144.450 um (33,393.1 um2).
     - The depth-6 netlist (56,629 cells, 18,733.2 um2 with the macros) starts at 56.1% in the locked outline. The
       plan gives this in its Outline section and Budgets, and keeps the place-1 figures as that run's.
     - synthesis at depth 6, starting utilization in the floorplan report of run full-3
   * - R5-4
     - low
     - The interface said a write above 262,000 stores 262,000, but the program store saturates bits 19:0 of the
       write. A write of 0x0010_0000 stores 0, which counts as 1, where the wording gives 262,000.
     - The register row and section Expiry sweep say that the field is bits 19:0, the bits above are ignored, and
       a field value above 262,000 stores 262,000. The RTL is unchanged.
     - ring bench run (a random 32-bit write read back against the reference model, which saturates bits 19:0).
       0x0010_0000 is not among the fixed values of the limit test
   * - R5-5
     - low
     - The general read-back rule of the interface (RW fields read back as written, except AGING_LIMIT bit 15)
       did not allow for the saturation. A SWEEP_INTERVAL write of 300,000 reads 262,000.
     - The rule lists the saturation as its second exception.
     - ring bench run (261,999, 262,000, 262,001, 0xFFFFF and 0 read back)
   * - R5-6
     - low
     - The plan's L2 row (write-backs first, then round robin, then the sweep), its Throughput bullet on conflicts
       and the interface's Requests that meet predate the forced visit. With both pipelines waiting and neither on
       the visit's bank, pipeline 0's descriptor waits a cycle, which none of them allowed.
     - All three name the forced visit. A visit pending for 16 cycles goes ahead of the pipelines in the first cycle
       without a write-back to its bank, and with both pipelines waiting takes the L3 slot of the pipeline whose
       descriptor asks for its bank, else pipeline 0's. Only the latency is visible. Accept to write-back is 9
       cycles without contention and at most 10 with a forced visit, within the required 10.
     - Murphi bank protocol model under ``make proofs``, starve bench run. The one-cycle wait of a descriptor is
       not measured by a run of its own
   * - R5-7
     - low
     - The plan still gave depth-4 figures for the current design: about 50,000 cells, 1,280 intake flops, 1,320
       clk_half sinks and half chains of 660, a 4-to-1 intake read mux, and 1,050 cells an entry where synthesis
       gives that for a step of depth on both ports. At depth 6 the intake has 640 flops more.
     - The plan gives about 57,000 cells, about 1,920 intake flops, about 1,960 clk_half sinks, half chains of
       about 980 (the core chain stays the longest), a 6-to-1 read mux, and about 1,060 cells a step of depth
       (530 an entry of one queue). Run figures keep their run names.
     - synthesis at depth 6, scan chain and clock tree reports of run full-3
   * - R5-8
     - low
     - The enable of the new L3 index gate (``l3_load``, the grant or the sweep grant) is among the arbiter's latest
       signals and reaches a gate placed by the update stage's forwarding compare, at about 560 ps against about
       830 ps required by estimate. A longer wire there fails the gating check, not a register path.
     - The gating checks of ``u_l3_index_gate`` and ``u_l4_index_gate`` are read in the timing of the placed and
       routed runs. Sign-off's slack check includes clock gating checks.
     - placed and routed timing of run full-3
   * - R6-1
     - high
     - The clocks run on the routed netlist saw a cap_clk edge skipped (a 7 ns gap) after test mode, from every
       seed. The eight scan shifts load the reset sequencer's flops, which are on the chains, and after test_mode
       falls the sequencer runs a core reset of its own, whose divider hold stretches a low phase. The RTL has no
       chains and passes.
     - No fault in the netlist. The interface (Test mode) states the pause after shift, the integration notes ask
       for both resets after test mode, and the bench accepts one hold in the 20 cycles after test_mode falls,
       as after rst_core_n, with both clocks stretched together.
     - clocks bench run on the routed netlist of run full-2 (held after 11 to 12 of 12 exits, passes), divider
       check with SDF delays at SS and FF (run record divider-demo)
   * - R6-2
     - high
     - The storm run from seed 2 lost one par_clk edge on the synthesized netlist, and the RTL loses the same edge.
       Twelve of about 25 descriptors hash to bank 6, which serves at most half a descriptor a cycle, and the
       round robin leaves the backlog on port 0 until its depth-4 queue is full.
     - Intake depth 6 (see R5-1 for the rate that remains).
     - storm bench run, run record intake-depth (80 M cycles a depth and workload)
   * - R6-3
     - high
     - The latest clk_core sinks of the routed run full-2 (412.2 ps against a mean of 322 ps) were the bank and set
       bits of L4 and L3, placed by the update stage's forwarding compare 90 um from their stage's gate. Their
       late launch started the worst setup path (-70.9 ps).
     - Gates of their own for ``l3_hash[10:0]`` and ``l4_hash[10:0]``. A copy of ``l4_hash`` by the banks was
       considered and dropped, since ``l4_hash`` has no load on the bank side.
     - run records cts-3 and full-3 (skew buffers at the tree 1,042 to 88)
   * - R6-4
     - high
     - The global router of run full-2 found no clock net (GRT-0019), because the constraints were read after it,
       so the clock layers never applied and the leaves were routed as signals.
     - The constraints are read before global routing. 2,124 clock nets are found.
     - run records cts-3 and full-3
   * - R6-5
     - medium
     - Hold repair with both corners loaded read -114.1 ps on 2,800 endpoints of the routed database of full-2,
       against -68.1 ps on 1,428 at the fast corner alone, because a generated clock takes the slow corner's
       source latency at both.
     - Hold repair runs in a session of each corner, after the tree and at global route.
     - run records eco-1 and full-3
   * - R6-6
     - high
     - The ECO's incremental detailed route reported 2 million markers. Extraction in the routing session rewrote
       every wire of the database and lost the router's patches.
     - The ECO extracts in a session of its own and the routing session reads the SPEF.
     - run record eco-1
   * - R6-7
     - medium
     - In shift mode the ring handshake, the reset pins and the parser and capture outputs failed hold (94 of 1,136
       misses at FF), while every other miss was a real shift path.
     - Hold cuts in shift on the named handshake and reset registers, with the functional reason, and the parser
       and capture outputs cut, since nothing samples them in shift. The cuts lie within scan_clk in shift. They
       hold because a scan flop takes SI while scan_en is high, which the scan flush shows for every chain.
     - run record shift-constraints, scan flush check
   * - R6-8
     - medium
     - The Liberty models have no arcs at the parser and capture ports, since their clocks are generated inside
       the block, and read hold at the outputs better than flat timing.
     - Arcs for the parser and capture ports and the forwarded clocks, related to clk_core and measured on flat
       timing at each corner, an early model per corner for the hold side, and an interface logic model that
       times every port in both modes. The integration notes give the multicycle paths for the divided
       captures and the margins where the models still read better.
     - ``make model-compare`` on the database of release-1.1: the interface logic model within 1.9 ps of flat
       timing at every relation of both modes, the Liberty models with their early models within 4.1 ps for
       hold, and better for setup only at the reset pins
   * - R6-9
     - high
     - The global router took the gate-tree nets between the bank channels round under the banks at twice their
       length (pipeline 1's index gates 80 ps late, clk_core up to 410.9 ps on the global routes against 316.1 ps
       on placement wires), because over the banks M6 is the only horizontal layer and it was derated by 25%.
     - M6 and M7 derated by 5% and resistance-aware layer assignment at global route.
     - run records grt-layers and full-4 (own clock check on the routed database)
   * - R6-10
     - high
     - With scan_en held at 1 the timer passes no clock through the clock gates, so the flow's shift hold repair
       and the own clock pair table left the registers behind the gates untimed (177 hold misses at FF found by
       sign-off in release-1.0).
     - Shift-mode sessions hold scan_en at the scan flops' SE pins only and leave the gates' SE pins free.
     - run full-4 (shift hold repair and sign-off slack in shift mode)
   * - R6-11
     - medium
     - The ECO's route with the kept nets' wires in place stalled at 619 M1 and M2 spacing markers after four
       passes, at wires that the router does not take up.
     - The ECO routes the whole block again from its guides after the edit rounds.
     - run record full-4 (ECO section)
   * - R6-12
     - high
     - A second run of the tree stage on one placement took the reordered scan report for the stitched order and
       left six scan inputs unconnected (run full-4), which only the scan flush showed.
     - The reorder traces the chains in the database and checks their lengths against the report.
     - run record full-4, scan flush check of run full-5
   * - R7-1
     - medium
     - At intake depth 6 the 3-bit read index of each intake queue has two values, 6 and 7, that never occur, and
       the RTL's head (``entry_desc[read_index]``) was undefined there, while the netlist gives it a value. The
       rtl check, whose next-state comparison is not limited to reachable states, left 727 registers without a
       partner and 305 unproved on runs full-3 to full-5. The same RTL at depth 4, where the index has no such
       value, passed it.
     - The head reads entry 0 for index values above the last entry.
     - sign-off's rtl check on the floorplan database of this RTL (every register paired, 10,002 proved, 64 on
       random runs), and on run full-6
   * - R7-2
     - medium
     - The functional constraints hold the scan inputs at 0, and the timer checks no slew on a constant net, so
       no repair of the flow or the ECO in functional mode saw the nets from the scan input buffers to the
       chains' first flops. Since the reorder after the tree those can cross the die, and on run full-5 two of
       them stayed at 456 and 418 ps through the ECO.
     - The ECO repairs slew and capacitance with that case analysis lifted, in both functional rounds. The
       global-route repair of the flow still has the blind spot; the ECO covers it.
     - run record full-5 (ECO section), ECO rounds of run full-6
   * - R7-3
     - medium
     - A 68-load net read 324.6 ps at FF and 309.9 ps at SS against 320 ps (run full-6): FF input capacitance is
       the highest of the three corners, and the ECO repaired slew at SS only and with a 10 ps margin. Its
       repair at FF then found the net and changed nothing, and an SLVT driver alone left five pins over.
     - The threshold-voltage swap stage on the routed ECO database: SLVT drivers, then RVT loads (about 4%
       less input capacitance) where they have 25 ps of setup slack, checked on the saved database at FF.
     - the swap stage on run full-6 (``make eco-swap``), sign-off's electrical check
   * - R7-4
     - medium
     - The ECO's hold buffers are placed and timed on estimated wires, and one fakeram data input repaired to
       +10.0 ps came out of the new route at -0.0 ps (run full-5).
     - Hold margin of 13 ps in the ECO (74, 145 and 815 first-round cells at 12, 13 and 15 ps on that
       database).
     - ECO of run full-6, sign-off's slack check
   * - R7-5
     - low
     - The lockstep check's walks put a producer's follower at the edge of the next window and seldom one cycle
       behind it, so AND2-to-OR2 changes in the expiry compare that act inside a large window (pipeline 1
       l6_next_expired_new[1], pipeline 0 l6_next_expired_kept[1]) went unseen in 600,000 cycles.
     - Pair phases (walk pairs only, the first step on the port that the arbiter favours, walks re-read from the
       RTL's table), ages inside the window, larger windows, programs of up to eight stages, 1,000,000 cycles a
       seed. On run full-6's netlist one change (bit 0 of pipeline 0's l6_first_expired_new compare) is shown
       redundant at its register by a SAT equivalence check, and one (program 0's stage 5 window select) is
       caught by two seeds of three.
     - run record *RTL against the netlist in lockstep*, ``make check-rtl-lockstep``
   * - R7-6
     - low
     - The storm run counted 24,048 fires of program 0, so no counter passed 65,535 and no carry from a counter's
       second byte into its third was checked. Sign-off's mutant check drew bit 22 of counter 6 stuck at 1 in the
       increment (survivor 15 on run full-6), and no run failed.
     - The storm run ends with a long storm that takes program 0's fire counter past 65,536 before every counter
       is read, low half then high half.
     - storm bench run (with that mutant, counter 6 reads 4,260,334 against 66,030 and the run fails)
   * - R7-7
     - low
     - Sign-off's mutant check holds counter 10's high-word load enable at 0 (survivor 12 on run full-6). The
       holding register then never loads, which shows only once the counter passes 2^32 events, far beyond any
       bench run.
     - None, the RTL is correct. The interface's promise (a high-word read returns bits 47:32 as of the last
       low-word read, and 0 after reset) is proved for all eleven counters from any counter state.
     - proof ``counter_read`` (``make proofs``, k-induction on the register decode and counters with all state
       free). With that mutant the proof fails: the high read answers 0xeff0 against 0x0000
   * - R7-8
     - low
     - Sign-off's mutant check holds bit 3 of the reset sequencer's request history at 0 (survivor 21 on run
       full-6). In two-state simulation this only moves the release by one divider edge, inside the 256 to 270
       cycles, so no bench run fails.
     - None, the RTL is correct. The history forces RESET after a request held four cycles, which brings a
       controller that powers up unknown to known outputs.
     - four-state check of the own checks (``make check-four-state``). On the synthesized netlist of a copy of
       the RTL with that mutant, par0_ready, par1_ready and cap_valid stay unknown for 600 cycles after release
       in all four divider start states and the check fails; on run full-6's synthesized netlist it passes
   * - R8-1
     - high
     - The release bars allow no open item. If the cell or power goal is still missed after the changed flow, a
       release run ends SIGNOFF FAIL and no release 1.2 exists, while the README would still have to say which
       design is signed off.
     - Until a layout meets both goals, signoff/pending lists them with release 1.1's figures and the README names
       release 1.1 (c11a419) as the signed-off design. A goal missed after three well-founded attempts stays
       pending with its best figure; that layout's make signoff ends SIGNOFF OPEN on those rows alone.
     - the record run of the changed flow (runs/full-7.rst) and its goals check
   * - R8-2
     - medium
     - In shift, scan_clk enters below the divider, the divider flop and the generated-clock buffers (about 113 ps
       at SS), so an offset moved between clk_core and clk_half in functional mode moves the shift offset too, and
       the intake to L1 transfers already pad hold in shift.
     - The plan moves no tree's root. The SRAM lead holds in both modes, since each SRAM shares its branch below
       the mux with its registers, and the parser delay cells serve both modes. No scan leg of a mux gets delay.
     - run recovery-breakdown (111 shift hold cells in release 1.1) and the shift counts of runs/recovery-trials.rst
       and runs/full-7.rst (56)
   * - R8-3
     - medium
     - Every picosecond taken from a core to divided offset comes off the setup of the crossing paths the other
       way, which get 1 ns: clk_core to clk_half (par_ready, the intake read side) and clk_qtr to clk_core (the fire
       queue read pointer into the drop counter).
     - No offset between the clk_core family's domains moves, since the crossings hold two endpoints that missed
       hold before repair (19 cells). Their setup at SS is counted before and after.
     - run recovery-breakdown (release 1.1: clk_core to clk_half 269.8 ps on 10 endpoints, clk_core to clk_qtr
       309.1 ps on 74, clk_half to clk_core 372.6 ps on 2, clk_qtr to clk_core 440.9 ps on 8) and runs/full-7.rst
       (200.6, 321.0, 366.4 and 431.6 ps)
   * - R8-4
     - medium
     - The record check holds the main figures within 2% of runs/signoff.csv, which holds release 1.1's. A layout
       with planned SRAM clock pins, fewer cells and a new tree moves the cell count, the power and the clock
       figures by more than that, so the first sign-off of the changed flow fails the record check.
     - The first full run of the changed flow is judged with signoff run --record, and runs/signoff.csv is committed
       from it, with its changes listed in the run record. Release 1.1's figures stay in runs/release-1.1.rst.
     - runs/full-7.rst (record run) and the later release run's record check
   * - R8-5
     - high
     - At equal nominal arrival hold still loses the 5% derates on the unshared clock paths and the 8 ps
       uncertainty: par_clk balanced to the mean clk_half register left the parser inputs 28.6 ps short at FF
       (median, 53.1 ps at the latest entries), with about 190 ps of unshared branch on each side.
     - The plan states the hold test with the derates on the unshared paths, and every planned offset or delay is
       sized from the measured worst slack before repair, not from nominal arrival.
     - run recovery-breakdown (the parser and SRAM classes) and runs/recovery-trials.rst (both classes after the
       plan: 2 and 0 endpoints under 5 ps at FF before repair)
   * - R8-6
     - high
     - clk_half is about 95 ps behind clk_core. With clk_core at its stage estimate of 335 ps the latest clk_half
       register lands at 430 to 450 ps, over the 420 ps target.
     - Measured, not estimated: release 1.1's routed trees have clk_core at 290.2 ps and clk_half at 385.3 ps at
       SS (latest register). The plan keeps both trees' roots. The own clock tree check holds every domain to its
       insertion and skew target at every corner on every run.
     - own check check-clocks on runs/recovery-trials.rst (tree stage) and runs/full-7.rst (routed, SS: clk_core
       303.4 ps, clk_half 389.7 ps, clk_qtr 280.5 ps, skews 48.3, 33.6 and 13.3 ps)
   * - R8-7
     - medium
     - The SRAM lead was not derived: with a 25 ps clock-to-output, a 21 ps lead at FF and the 50 ps input hold,
       the model gives -14 ps on every bank input, while release 1.1 measured -21.8 ps (median) at a 38 ps lag.
     - The lead is set from measurement on the tree stage: a 30 ps lead left two banks at -10.7 and 7.8 ps
       (worst) at FF before repair, 45 ps left no SRAM input under 5 ps.
     - runs/recovery-trials.rst (trials with leads of 30 and 45 ps, FF hold on every SRAM input before repair) and
       runs/full-7.rst (no SRAM input under 5 ps before repair; the routed tap wires took up to 14.5 ps of FF hold
       slack from the SRAM inputs, and the ECO padded 34 of them)
   * - R8-8
     - high
     - The SRAM clock pins are sinks of clk_core; a lead of 45 ps on top of a 40 ps register window gives a domain
       spread of 85 ps, over the 80 ps skew target.
     - The SRAM clock pins are planned sinks, listed with their planned lead in the tree's report and kept out of
       the register skew, as the own clock check and sign-off's clock checks measure it (register clock pins).
       Their arrivals are reported with each run.
     - own check check-clocks and reports/macro_clocks.txt on runs/full-7.rst (SRAM pins 4 to 23 ps ahead of
       their targets after the tree; clk_core skew 48.3 ps at SS over the registers)
   * - R8-9
     - high
     - Shift-only hold misses have no repair stage; the plan said that the flow repairs hold in functional mode
       only.
     - That line of the plan was out of date: the flow has repaired shift hold in a session of its own after the
       tree, at global route and in the ECO since release 1.0 (111 cells in release 1.1). The plan now says so. The
       parser inputs stay timed in shift. The shift constraints stand for the capture cycle too, except that the
       ring handshake D pins have no hold check there and par0_ready, par1_ready, cap_valid and cap_data are not
       timed, so capture patterns must mask them.
     - run recovery-breakdown (shift sessions) and sign-off's hold in shift at FF on runs/full-7.rst (56 shift
       hold cells; sign-off's slack check passes in both modes)
   * - R8-10
     - medium
     - The parser offset (par_clk 70 ps later at SS) was sized from the median: the worst entry stays at -5.6 ps,
       and the offset may break the port skew check.
     - par_clk stays balanced to the mean clk_half register. Two HB4xp67 go after each parser input buffer, ahead
       of its fan-out to the six entries, sized for the worst entry in both modes (58 ps at FF with the tree's
       margin).
     - runs/recovery-trials.rst and runs/full-7.rst (no parser entry under 5 ps before repair in either mode, no
       repair cell on the class; parser input setup at SS 613.6 ps)
   * - R8-11
     - medium
     - Holding the parser and capture inputs at 0 in shift asserts a constant on nets that toggle in chip scan
       test, where the parser's own registers shift, and it leaves their capture-cycle paths untimed.
     - Withdrawn before any layout: the shift constraints keep the parser and capture inputs timed against
       scan_clk, and the parser delay cells cover their hold.
     - constraints/shift.sdc (unchanged from release 1.1) and sign-off's hold in shift on runs/full-7.rst
   * - R8-12
     - medium
     - The ring ports count from the mean clk_ring register, about 140 ps at FF inside the pin, so ring input
       hold is checked against a later edge than the boundary's.
     - No change in this release: every port budget counts from the mean register arrival of its clock, as the
       specification's limits state, and the integration notes give the clk_ring latency at each corner for the
       top's own budget.
     - doc/integration.rst (port budgets), sign-off's sdc and clocks checks
   * - R8-13
     - medium
     - BUFx8 leaves without dummy loads widen the leaf spread, and the power saving counts only internal energy.
     - BUFx8 leaves were tried and dropped: clk_half's latest register reached 426.7 ps and clk_core's skew
       72.0 ps at SS after the tree. The leaves keep the tree builder's BUFx16f and take its LVT version, which
       lowers internal energy only: after the tree the clock network's estimate went from 4.92 to 4.06 mW internal
       with switching at 3.41 mW in both. Every trial's power is estimated by group, internal and switching apart.
     - runs/recovery-trials.rst (trials x1, x6 and x5, with flow/power_estimate.tcl)
   * - R8-14
     - low
     - Figures that disagree within the plan: HB4xp67 at 28 and 43 ps at FF, the register clock-to-output at 25 and
       34 ps, 1,890 and 1,884 intake inputs, class counts that do not add up, and about 50 core to divided
       endpoints against the two measured.
     - The plan uses the measured figures: HB4xp67 about 28 ps at FF into a light load, 1,890 functional and 1,884
       shift endpoints as two counts, the class table from run recovery-breakdown (8,230 in all), and the crossing
       section gives the measured count beside the budget's bound.
     - run recovery-breakdown
   * - R9-1
     - medium
     - The bench may run twelve simulations in 40 seconds, and all twelve are used, so the interval tests have no run
       of their own. Putting them in workload would move its recorded cycle count and the activity behind the power
       figure, which has 0.7 mW of headroom.
     - The tests join existing runs: COUNTER_CTRL and 0x49 join ring, the ring reset in each clk_ring cycle of a
       clearing read joins ring_reset, the core reset in each clk_core cycle of the handshake joins core_reset, and
       clearing reads under full traffic, fire storms with ten drops a cycle and toggled clear-on-read join storm.
       Workload is unchanged. The twelve runs take 7.2 s.
     - bench runs ring, ring_reset, core_reset, storm; sign-off bench, coverage and mutants on release 1.3's
       configuration
   * - R9-2
     - high
     - Routing the changed nets alone around kept wires: the router rips up and moves neighbours and clock trunks
       whatever their wire type, and earlier incremental routes of this block stopped on pins without access. Kept
       M2 wires that crossed filler sites now cross new cells and block their pins (33 of the 51 markers of a first
       trial had a kept net on one side, every one of them with M2 over a new cell).
     - Kept nets become special wiring in a scratch session, so the router cannot move them. Kept nets whose M2
       crosses a new cell are routed again with the changed nets, and a kept net in the first pass's markers is
       routed again in a second pass, which must end clean. Held clock nets lose their double spacing there, which
       the record states. Since abf415a that wiring serves as guides only, and the changed nets are routed in
       place among the start wires in single router steps (R9-17).
     - run eco-cr1: 1,256 changed nets and 558 start nets with M2 over new cells in pass 1 (10 markers), 2 more
       start nets in pass 2 (0 markers), 1,811 nets rerouted (2.97%), with corner-spacing markers against kept
       wires (R9-17). Third run (abf415a): route in place clean, 2,842 nets rerouted (4.66%), no start cell
       moved, sign-off's routing and drc pass
   * - R9-3
     - medium
     - The ECO's own targets (no start cell moved, under 5% of nets routed again, under 40 minutes to GDS) could be
       met while a release bar (setup, hold, slew, DRC, LVS, antennas, IR drop, placed cells at most 62,000, power
       at most 85.0 mW) is missed, or the other way round.
     - The own targets are reported beside sign-off, not in place of it. The release is judged by sign-off's
       release run with the frozen table, equivalence and every bar, and a missed own target stays in the record
       and the README with its figure.
     - run eco-cr1; run release-1.3 (``signoff run --release``: SIGNOFF PASS, 30 passed; the time target missed,
       listed in the record and the README)
   * - R9-4
     - medium
     - A ring reset during a clearing read: the node drops the request without a response while the core may have
       restarted the counter, so software cannot tell whether an interval was lost.
     - The interface states the case: the sum falls short by exactly one interval or by none, and nothing is
       counted twice. The bench resets the ring in each clk_ring cycle from two before the request to past the
       response, at two phases, and checks the shortfall (40 trials: 11 answered ok, 8 refused, 17 performed and
       dropped, one interval short, 4 dropped before the core, nothing short).
     - bench run ring_reset
   * - R9-5
     - medium
     - Repair may want to upsize a start cell on a new path, and an upsized start cell overlaps its locked neighbour.
     - Start cells and start nets are dont_touch in the ECO's repair, so sizing and buffering add new cells only.
       A start cell may change only by a threshold-voltage swap, which keeps its footprint.
     - run eco-cr1 (repair logs); sign-off frozen (cells resized and moved)
   * - R9-6
     - high
     - The plan gave the restart path a whole cycle to spare, but the worst counter path from a low-byte value
       register has 280 ps of slack at SS, so the restart must reach its OR2 by about 620 ps. A decode shaped like
       the holding-register load reaches the counters at 860 to 1,010 ps.
     - Each request register drives one new inverter, the decoder is two levels of new cells, and repair buffers
       the restart nets. A swap to SLVT of the adder and select cells (80 to 100 ps) is the fallback after routing.
       Gating the value registers' D pins would put a gate on the events' path, which the change request forbids.
     - run eco-cr1 (worst restart path at SS after routing)
   * - R9-7
     - medium
     - 44 of the 528 value bits have a load (an inverter) shared by the value path and the read data, so the patch
       rule, which stops on a load that reaches both, stops on release 1.2's netlist.
     - Such a load is cloned onto the gated value, and the clone takes the loads that reach only the counter's
       value registers.
     - run eco-cr1 (patch list: 44 clones); sign-off equiv
   * - R9-8
     - medium
     - A core reset returns COUNTER_CTRL to 0 in about 0.27 us, which periodic software misses. Its later reads no
       longer clear, and a sum of intervals counts events twice.
     - The interface states that a core reset clears COUNTER_CTRL, the counters and the holding registers, and
       that software reads COUNTER_CTRL back after each round of interval reads and starts anew on 0.
     - bench run core_reset (COUNTER_CTRL, high word and counter read 0 after the reset, later reads do not clear)
   * - R9-9
     - medium
     - The interval tests and the proof had no named home in the plan, and nothing said that CI runs release
       1.3's function checks.
     - The plan's Verification section names the runs and the proof, and CI runs the function checks of release
       1.3's configuration and the proofs of the patched RTL.
     - CI (function, proofs and four-state steps)
   * - R9-10
     - low
     - New loads on the request registers' nets, whose drivers cannot be upsized, slow the existing paths from them
       (req_addr[1] to the program store's clock gates has 49.2 ps).
     - Each request register takes exactly one new inverter, and the decode's fan-out sits on new nets.
     - run eco-cr1 (worst setup of the block after routing)
   * - R9-11
     - low
     - "Answered ok" in the counter text meant "performed by the core": a read that restarted the counter can be
       answered not ready after a core reset, or not at all after a ring reset.
     - The interface says "performed by the core" for the restart and the holding register, and states both reset
       cases.
     - bench runs core_reset and ring_reset
   * - R9-12
     - low
     - A new pin without an access point because kept wires block it has no fallback that keeps every kept wire.
     - The blocking nets leave the held set and are routed again, counted in the nets routed again (R9-2).
     - run eco-cr1
   * - R9-13
     - low
     - One more flop in a scan chain flips that chain's polarity, since the scan flops have QN only, while the flow
       set each chain's output buffer or inverter from its length.
     - An inverter follows COUNTER_CTRL in the chain, so the chain keeps its polarity, and the chain report counts
       the new flop.
     - own check scan flush on release 1.3
   * - R9-14
     - low
     - The bench does not see whether a clearing read meets a cycle of ten drops: with a probe, 2 of 108 trials met
       ten and 3 met nine, in every seed tried, but a timing change could move them without a check failing. Its
       reads under traffic allow a lag of up to 64 events, which the interface does not bound, and values never
       pass 2^32, so the high word reads 0 throughout.
     - Listed as bench weaknesses. The exact sum over every interval is checked once traffic stops, and the proof
       counter_read covers every step of 0 to 15 at every low-byte value.
     - bench run storm; proof counter_read
   * - R9-15
     - low
     - A restart that sets the all-ones flags and the prepared increment wrongly cannot be told from the right
       design, because both are recomputed within two cycles, before any carry uses them.
     - None needed: that is the specification's own argument. Such a change fails only together with a kept low
       byte or a late clear, which the proof catches.
     - proof counter_read (bad inputs in its record)
   * - R9-16
     - high
     - Equivalence against a flat resynthesis of the patched RTL left 56 of the 64 L2 hash registers undecided. The
       resynthesis maps the CRC-32C trees of the unchanged lookup differently from release 1.2's synthesis, and two
       XOR trees of about 50 inputs bracketed differently are beyond the check's SAT limit.
     - Equivalence takes release 1.2's synthesized netlist with the same patch (``make eco-synth``). The rtl check
       compares the layout with the patched RTL, and the four-state check runs on the resynthesis too.
     - run eco-cr1 (equiv passed in 25 s on its database with that netlist)
   * - R9-17
     - high
     - The router checks corner spacing, end-of-line and spacing rules between its wires and special wiring only in
       part, so the changed nets routed around kept wires held as special wiring came out with 474 corner-spacing
       markers in sign-off's routing check and 185 in its DRC, and 1,341 in the router's own check of the spliced
       database (none on release 1.2's).
     - Writing the kept segments as paths instead of rectangles gave the same routes and markers, and the router
       left to repair the spliced database in place stopped on a pin without an access point of a net that the ECO
       did not touch (DRT-1231). Answered from abf415a: the scratch wiring becomes the guides of a route in place.
       The patched database, with the changed nets unrouted and every start wire in place, is routed in single
       router steps, an incremental first step and then steps that rip up only the nets in markers, so that every
       rule applies between new and kept wires; the net of the DRT-1231 pin is routed again too. The route stage
       fails while a marker is left.
     - run eco-cr1 (route attempts 1 to 6; third run: 5,142, 122, 2 and 0 markers, sign-off's routing 5 of 5
       and drc 3 of 3 passed, SIGNOFF PASS trg with 29 checks in the record run)
   * - R9-18
     - medium
     - The swap's margin of 5 ps, which covered the difference between the flow's timer and sign-off's on release
       1.2, left a restart path at -12.6 ps in sign-off, which read it at least 17.6 ps lower than the flow.
     - The ECO's swap takes every path under 25 ps at SS.
     - run eco-cr1; the next ECO run
   * - R10-1
     - high
     - Spare flops have their clock pin tied and sit on no chain, so the place stage's constraint check lists them as
       unclocked and the floorplan check counts scan flops off the chains: every build with spares fails both.
     - Both checks excuse a spare flop only while it is unused (every input on a spare tie net, every output open),
       by name and state, and print the count. Each is seen to fail on a functional flop with its clock cut and on
       a functional scan flop taken off its chain.
     - run record-1.4 (func and shift: 140 spare flop clock pins excused; floorplan check: 140 spare flops off the
       chains); check-bad-inputs (runs/own-checks-bad.rst)
   * - R10-2
     - medium
     - The bank channels' input registers stand up to 85 um from the nearest open area, so groups placed over the
       open area alone leave every channel cell far beyond any useful reach.
     - One gate-only group at mid-height of each channel, centred between the pin strips, and a bound of its own
       for channel cells (45 um), reported apart in the spare report.
     - run record-1.4, spare report
   * - R10-3
     - medium
     - A path that the swap stage has already taken to SLVT loses 15 to 20% a gate if a change puts an LVT spare on
       it, and a metal-only change cannot swap the spare's master afterwards.
     - Groups whose registers are mostly counters and registers or pipeline loops add SLVT NAND2, NOR2, AOI21 and
       OAI21 gates. Paths with less than about 70 ps of setup slack still need a respin (R10-8).
     - run record-1.4, spare report (SLVT types by distance)
   * - R10-4
     - high
     - Release 1.3's ECO routed the changed nets in a scratch pass and then the whole block again in place, 61 to
       77 minutes, against our target of 40; a change of a few nets would take as long.
     - The metal-only flow routes the changed nets in a scratch window around them, with every other net held as
       special wiring, checks the spliced database over the window, and turns each new marker into a keepout for
       the next pass (plan, section Metal-only changes).
     - run metal-eco-trial (5 nets, three passes, 6 min 7 s from the start database to the GDS; frozen, equiv,
       rtl, slack, routing, drc and lvs passed)
   * - R10-5
     - high
     - With CR-1 in the RTL, eco/cr1.patch no longer applies and release 1.2's md5-checked build would synthesize
       the new RTL, so neither older release rebuilds from the tree; and a frozen start that is release 1.3's
       database would add a rebuild of over four hours and a second detailed route to every release run.
     - Releases 1.2 and 1.3 are rebuilt from their release commits (README), and their make rules left the tree.
       The frozen start is a DEF of release 1.3's die, rows, pins and macros, written once from its signed-off
       database by a committed script that checks the database's md5. The floorplan check compares the layout
       with it too.
     - frozen passed on release 1.3's database against the DEF (4 of 4); run record-1.4 (floorplan check and
       sign-off's frozen)
   * - R10-6
     - high
     - If the scan reorder after the tree removes every cell that drives nothing and is not dont_touch, it removes
       all spare flops (QN open, not dont_touch), and only the final spare report would notice.
     - The reorder removes only buffers and inverters that drive nothing and keeps dont_touch ones; nothing in the
       flow removes a flop. The spare report counts each type against the numbers inserted.
     - run record-1.4 (spare report: every inserted spare present)
   * - R10-7
     - high
     - Once a change takes a spare flop, checks that excuse spare flops by name still excuse it: a used flop off the
       chains, or one whose clock was left tied, would pass.
     - The excusal is by state: a spare is excused only while every input is on a spare tie net and every output
       is open. A used spare flop must be clocked and on a chain like any other, and a metal-only change that
       leaves it off the chains says so in its record.
     - check-bad-inputs (runs/own-checks-bad.rst); the mapper leaves a used spare flop off the chains and says so
       (not tried in a trial: runs/metal-eco-trial.rst, Not covered)
   * - R10-8
     - medium
     - At the 15 um bound a spare can be 21 um of routing away, so a one-gate fix costs about 65 ps at SS; a path
       with less slack, such as one already swapped to SLVT, fails whether the spare is LVT or SLVT.
     - Stated in the plan: a one-gate fix needs about 70 ps of setup slack, and paths with less need a respin. The
       trial takes a gate with at least 60 ps on its paths and records its slack before and after.
     - run metal-eco-trial (the gate's paths: +731.3 to +708.3 ps at SS)
   * - R10-9
     - medium
     - A new register path between clock-gate branches needs about 35 ps of hold padding at FF, and the groups hold
       only one BUFx2 (11 ps) and no delay cell.
     - Listed as a limit of the spares in the plan: such a path takes buffers from two groups or is not a
       metal-only fix. No delay cell was added to the groups.
     - not covered by a run; a weakness of the mix
   * - R10-10
     - medium
     - An AOI21 or OAI21 with an inverter does not build a two-input mux, which needs four literals; a mux from the
       groups takes four cells.
     - The plan's sentence is corrected: a mux takes an inverter, a NOR2, an AOI21 and a NAND2, four levels, one
       per group. No AO22 was added to the groups.
     - plan, section Spare cells; a weakness of the mix
   * - R10-11
     - medium
     - The base route runs freely over the spares, so a later change may have to move neighbouring wires away from
       a spare's pins before it can reach them.
     - The metal-only flow routes the changed nets among the kept wires and reports the kept nets that it had to
       route again. No routing blockage was put over the groups.
     - run metal-eco-trial (5 nets rerouted, none of them kept nets; the window check's keepouts cleared three
       corner-spacing markers against kept wires without touching them)
   * - R10-12
     - medium
     - A change closed with a threshold-voltage swap or a cell in a filler gap passes a frozen table that keeps
       placement only, yet it is no longer metal-only.
     - A metal-only change is judged by sign-off's frozen table with base layers kept, which fails on any new
       cell or swapped master, fill included.
     - run metal-eco-trial (frozen with base layers kept: 0 cells added, removed, resized or moved)
   * - R10-13
     - medium
     - None of the changes after the RTL freeze would fit the spares: CR-1 needed about 600 cells, the intake head
       fix 540, the index clock gates two ICGs that no group holds.
     - The plan states the class of change that the spares cover (about ten gates and two flops of control logic
       within one group's reach); wider changes and clock gates stay functional ECOs that add cells.
     - plan, section Spare cells
   * - R10-14
     - medium
     - The spares go in after the floorplan check of utilization and after the early sign-off run's placement, so
       neither CI nor the floorplan check sees the final utilization in the locked outline.
     - The floorplan check of the place stage runs after the spares are placed and legalized, and reports the
       utilization with them; the run record gives the figures with and without spares.
     - run record-1.4 (floorplan check on the placed database)
   * - R10-15
     - low
     - The gates' tie net of a group with SLVT gates drives 28 pins, and the channel bound of 45 um did not follow
       from the channel's size as first written.
     - The kit's Liberty sets no fanout limit and a tie has no timing arc, so 28 pins stand and the plan says so.
       The channel bound is derived from the far end's 42.2 um plus 2.8 um for legalization.
     - run record-1.4 (sign-off's electrical check)
   * - R11-1
     - high
     - Program 0 disabled with stage 0 matching every descriptor and last stage index 0, both ports bringing a new
       flow at every par_clk edge, then PROG_CTRL[0] written 0x31: the descriptor whose L5 is the cycle of the write
       reads index 0 and, at L6, the new enable, and fires at once. Written 0x01 from index 3, the same descriptor
       starts the program at stage 1 and its flow's next descriptor, after the response, fires nothing.
     - The lookup reads ``step_enable``, which rises one cycle after an enabling write, so each descriptor reads the
       enable and the index of one configuration (plan, section Configuration reads; interface, section Registers).
     - bench test prog_change in run test=program,prog_change (both directions, the write at fifteen consecutive
       descriptor slots; fails on the previous RTL in both directions)
   * - R11-2
     - high
     - The shift hand-off (trg_shift.sdc and trg_ilm_shift.tcl) holds scan_en at the port. OpenSTA passes no clock
       through a clock gate whose SE is held at 1, so a top timing the block in shift checks no register behind a
       gate (intake entries, gated pipeline registers, stage words), and the parser data inputs show no timed path.
     - Both files hold scan_en at the SE pins of the scan flops, as the flow's sessions do; the model comparison's
       flat side reads shift mode the same way; the integration notes say how a top holds scan_en.
     - run release-1.4 (views and make model-compare: parser inputs timed in shift on the flat and ILM sides)
   * - R11-3
     - medium
     - The constraint check counted every unconstrained endpoint in shift as one behind a clock gate and passed.
     - Only endpoints whose register is clocked through a clock gate are excused, and their count is printed.
     - own bad input constraints_shift (an output port with no delay, driven by an ungated register, fails the
       check in shift mode)
   * - R11-4
     - low
     - A clearing PROG_CTRL write gives a descriptor whose L5 is the cycle of the write the old index with the new
       enable, so the "one configuration" sentence did not hold for it as written.
     - No result depends on it, since a disabled program's index and stage words are not used; the interface says
       so in the bullet on a clearing write.
     - interface, section Registers; bench test program (FIN while disabled)
   * - R11-5
     - high
     - If the producer's pick of the program that it starts read the PROG_CTRL enable instead of the delayed one, a
       follower right after an enabling write would compute its stage-1 flags against the wrong program and lose or
       invent a fire.
     - The trigger step, the producer's pick and the sweep take the enable from ``step_enable`` alone; the plan
       says so.
     - plan, section Configuration reads; bench test prog_change (flows of both ports in adjacent cycles)
   * - R11-6
     - medium
     - A delayed enable behind the program store's write-only clock gate would keep the old value after the write,
       leaving the program disabled at L6 while it reads back enabled.
     - ``step_enable`` is clocked in every cycle, outside the store's clock gates, and resets with the store.
     - bench test prog_change (each flow's later descriptors run under the new enable)
   * - R11-7
     - low
     - A STAGE or PROG_CTRL write arriving in the cycle between an enabling write and the rise of the delayed
       enable would meet a program that reads back enabled but is disabled at L6.
     - Two writes reach the core at least one clk_ring cycle apart, since the node handles one request at a time;
       the interface states this spacing.
     - interface, section Registers; bench runs ring and program (busy rule)
   * - R11-8
     - low
     - Draining and its clearing at the end of a sweep pass could be affected by the later enable.
     - Draining is not read at L4 to L6, and the enable reaches L6 later, never earlier, than before, so the
       pass-end delay that keeps draining until the last visit has left L6 still covers it.
     - bench test program (drain and enable again)
   * - R11-9
     - low
     - The changed paragraph spoke of descriptors only, not of sweep visits.
     - The interface says that sweep visits read the configuration as descriptors do.
     - interface, section Registers
   * - R11-10
     - low
     - A producer in L6 and its follower in L5 around an enabling or clearing write could use two configurations.
     - Both read the enable from ``step_enable`` at L6 and the index at L5, so the pair follows the order of the
       two descriptors.
     - bench test prog_change
   * - R11-11
     - low
     - An enabling write in flight when a core reset starts could reach L6 after the reset.
     - ``step_enable`` resets with the store, and the table clear follows every core reset.
     - bench run core_reset
   * - R11-12
     - low
     - The counters could count a fire under a configuration that the descriptor did not use.
     - The counters follow each descriptor's outcome at L6, so they follow the configuration that it used.
     - bench test prog_change (no unexpected record); counters checked by the program and workload runs
   * - R11-13
     - low
     - The sentence on what is seen from the ports named an event that the ports do not show ("when the write
       lands") and left out descriptors accepted while the write is under way.
     - The interface says that a descriptor accepted before the response has left the node may use the old or the
       new values.
     - interface, section Registers
   * - R11-14
     - low
     - The changed paragraph blurred where the index is read, did not name the enabling write, and did not define
       the cycle of a write.
     - The paragraph now lists where each value is read, gives a bullet for each kind of write, and counts a write
       from the cycle in which its request reaches the core.
     - interface, section Registers
   * - R11-15
     - low
     - AGING_LIMIT could need to agree with another value read at L6.
     - It is read once, at L5, and no other value changes with it.
     - interface, section Registers
