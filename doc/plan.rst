=================
Esbjerg-TRG plan
=================

The block ``trg`` is the flow-keyed trigger engine of the 100G analyzer. Two parser streams deliver packet
descriptors, two lookup pipelines keep per-flow state in eight single-port banks, and four trigger programs decide
when a flow has done something worth capturing. Fired records leave through a two-clock queue to the capture
controller, and configuration and counters ride the chip's register ring. The block is one flat level in ASAP7 at
1.0 GHz, with about 57,000 standard cells and nine SRAM macros. Everything seen at the ports and registers is
specified in *Esbjerg-TRG interface*. This document derives the structure, the floorplan, the clocks and the main
margins.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - kind
     - names
   * - level and top module
     - ``trg``, which is also the sign-off level
   * - modes
     - ``func``, ``shift``
   * - clocks (SDC names)
     - ``clk_core`` (port), ``clk_half`` and ``clk_qtr`` (generated, divide by 2 and 4), ``par_clk`` and ``cap_clk``
       (clk_half and clk_qtr forwarded to ports of those names), ``clk_ring`` (port), ``scan_clk`` (port, shift mode
       only)
   * - resets
     - ``rst_core_n`` (clk_core, clk_half and clk_qtr domains), ``rst_ring_n`` (clk_ring domain)
   * - macros
     - ``fakeram_256x128`` (eight flow-state banks), ``fakeregfile_64x64`` (fire queue, wclk on clk_core, rclk on
       clk_qtr)

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - work
   * - ``trg_intake``
     - one intake queue per port, written on clk_half, read on clk_core
   * - ``trg_lookup``
     - both pipelines from L1 to L8, current time, table clear (with ``trg_lookup_pipe``, ``trg_crc32c``,
       ``trg_bank_arbiter``, ``trg_sweep``, eight ``trg_bank`` and ``trg_update``)
   * - ``trg_update``
     - forwarding at L4, then L5, L6 and the L7 registers of both pipelines, in ``trg_update_front`` (L4: forwarding
       choice, producer tag and time compare, stage match with ``trg_stage_match``), ``trg_update_flags`` (L5:
       newest set value, per-way flags, flags for each outcome of the producer), ``trg_update_step`` (L6: flag
       select by the producer's outcome, trigger step, L7 registers with the outcome code), ``trg_update_history``
       (write-backs of the two cycles before L7), ``trg_update_compare`` and ``trg_update_age`` (modular age tests)
   * - ``trg_program_store``, ``trg_regs``, ``trg_counter``
     - program store, register decode and read mux, 48-bit counters
   * - ``trg_fire_stage``, ``trg_fire_queue``, ``trg_capture``
     - ten-entry staging buffer, 64-entry fire queue, capture port registers
   * - ``trg_ring_node``, ``trg_ring_bridge``
     - ring node on clk_ring, core half of the register handshake
   * - ``trg_clocks``, ``trg_clock_divider``, ``trg_reset_ctrl``
     - divider, generated-clock buffers, test muxes, reset sequencing
   * - ``trg_sync``, ``trg_clock_gate``, ``trg_clock_buf``, ``trg_clock_mux``
     - wrappers, the only modules that place kit cells by name

Pipeline
========

Each pipeline takes one descriptor a clk_core cycle. Pipeline 0 serves parser port 0 and pipeline 1 serves port 1.
The table counts clk_core edges from the par_clk edge that accepts a descriptor (edge 0, always a clk_core edge).

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - ends at edge
     - work
   * - L0
     - 1
     - intake queue head, visible in the core cycle after the accepting edge
   * - L1
     - 2
     - CRC-32C of the key, bank, set and tag, current time update
   * - L2
     - 3
     - bank request and grant (write-backs first, then round robin between the pipelines, then the sweep, except
       that a sweep visit pending for 16 cycles goes ahead of the pipelines). The only stall point, also held by the
       staging buffer
   * - L3
     - 4
     - bank input register drives the read, the SRAM samples it
   * - L4
     - 5
     - read data through the read crossbar, forwarding choice among the read data, the L7 registers and the
       history, tag and time compare against the producer in L5, stage match vector (32 bits), into the L5
       registers
   * - L5
     - 6
     - newest set value, per-way flags (hit, expired, aged, stage match, last stage, older way) and the flags for
       each outcome of the producer in L6
   * - L6
     - 7
     - flag select by the producer's registered outcome, trigger step, next set value, fire record, outcome code
       and fields for the next follower
   * - L7
     - 8
     - write data through the write crossbar into the bank input register, fire record to the staging buffer
   * - L8
     - 9
     - SRAM write

Accept to write-back is therefore 9 clk_core cycles without contention. The requirement allows 10, and we keep the
tenth for a read-data register at the banks should the L4 path need it.

A sweep visit still pending after 16 cycles takes its bank in the first cycle without a write-back to it. With both
pipelines waiting it takes the L3 slot of the pipeline whose descriptor asks for its bank, else pipeline 0's
(*Esbjerg-TRG interface*, section Expiry sweep). The descriptor that gives way waits one cycle at L2, so accept to
write-back is at most 10 cycles with a forced visit, within the requirement.

After the grant a descriptor moves one stage a cycle, so a bank sees at most one access a cycle and writes land in
read order. The arbiter knows the banks that L7 will write in the next cycle (registered a cycle early beside the
fronts) and does not grant a read to them.

Configuration reads
-------------------

The lookup reads the stage words at L4 (stage match) and L5 (windows), the last stage index and the aging limit at
L5, and the program enables at L6, where the trigger step, the producer's pick of the program that it starts (for
its follower's L5 flags) and the sweep's return to idle all take them from one 4-bit register, ``step_enable`` in
``trg_program_store``. It falls in the cycle after a write that clears enable, with ``prog_enable``, and rises one
cycle after ``prog_enable`` on a write that sets it, which is when the index of that write reaches L6 with its
descriptor. ``step_enable`` is clocked in every cycle, outside the store's clock gates, and resets with the store.
``prog_enable`` is the register that reads back and that the busy rule tests. No other single write changes a value
read at L4 or L5 together with one read at L6 (*Esbjerg-TRG interface*, section Registers).

Latency under contention
------------------------

A descriptor waits only at L2. In a cycle in which it is not granted, one of these holds:

- The staging hold is raised. It never lasts two cycles, because the credit sum stays at or below 13 in a cycle
  without the hold and at or below 14 with it, and a held cycle therefore always releases.
- A write-back takes its bank. Write-backs follow their grants by five cycles, so those of grants made before the
  descriptor reached L2 fall within its first five cycles there.
- It lost a round-robin conflict for its bank. This happens at most once, since the pointer then favours it.
- A forced sweep visit takes its slot or its bank. Forced visits come at least 17 cycles apart.

While it waits, its bank can go to another request only in a cycle of a lost conflict, of a forced visit, or of a
hold (a sweep visit). Sweep visits reach one bank at most every eight cycles. After the first five cycles, every
cycle that is neither held nor granted is therefore a lost conflict, a forced visit, or a write-back of a grant
made in one of those cycles, and at most every other cycle is held. A wait of w cycles with F = ceil(w/17) forced
visits and V = ceil((w - 5)/8) visits to the bank must then satisfy w <= 6 + 2 (1 + F + 1 + F + V), which holds
up to w = 24 and for no larger w. A descriptor therefore leaves L2 at most 25 cycles after it arrives there.

The next descriptor of the pipeline enters L2 in the cycle after a grant. At its transfer a descriptor has at most
INTAKE_DEPTH - 1 descriptors ahead in the queue and one each in L1 and L2, so it is granted at most
25 x (INTAKE_DEPTH + 2) = 200 cycles after the transfer edge, and its L6 ends at most at edge 204 (edge 7 without
contention). This bound is what *Esbjerg-TRG interface*, section Parser ports, states for the order between the
ports.

At the ports the bound limits how long a port waits for a transfer. With parN_valid held high, the queue is full
from a transfer at edge e until that descriptor leaves it, at most 203 cycles later, and the ready flop counts the
freed entry by e + 205, so a port goes at most 102 par_clk edges in a row without a transfer. The starve bench run
checks this at both ports; it does not measure the bound itself, and it does not judge the share between the ports.

Forwarding window
-----------------

Forwarding is by bank and set, because a write-back rewrites both ways. Take a reader whose L4 is cycle c. Its read
is sampled at the end of c-1. An update whose L6 was cycle x is written at the end of x+2, so the read misses the
updates of cycles c-2, c-1, c and c+1. They are covered in three steps:

- L4 chooses among the read data, the L7 registers (cycle c-1) and the history, which keeps the L7 registers of
  cycles c-2 and c-3 for both pipelines (four records of bank, set and 128-bit value, 560 flops).
- L5 takes the update of cycle c, which was in L6 during the reader's L4, from the L7 registers.
- L6 bypasses the update of cycle c+1, the producer (see The L6 loop).

The record of cycle c-3 can never match with the present bank timing. That update is written at the end of c-1, in
the reader's L3 cycle, which the arbiter forbids on the same bank. We keep it for the read-data register that we
reserve at the banks, which would sample every read one cycle earlier and make cycle c-3 a missed update.

Fire staging
------------

Fired records enter a ten-entry staging buffer from L7, which drains one record a cycle into the fire queue. While
the fire queue is full, all staged records are dropped in that cycle and counted, so once the queue has filled, a
sustained fire rate above the capture port's 0.25 records a core cycle drops records but does not hold L2.

L2 of both pipelines is held by a credit count kept in the staging buffer. At the end of each cycle it adds up:

- the records that stay staged after this cycle's push and arrivals,
- one record for each descriptor that L2 issued in the last four cycles (now in L3 to L6),
- two records for the descriptors that L2 may issue in this cycle, unless L2 is already held.

The registered hold is raised for the next cycle when the sum exceeds ENTRIES + 4 = 14. A descriptor issued in the
next cycle reaches the buffer six cycles later, and each of those cycles drains at least one staged record (one
pushed, or all dropped). The count after its arrival is therefore at most 14 + 2 - 6 = 10. The limit of 14 is
exact: at 15 both pipelines can issue in every cycle after reset with every descriptor firing, and the count
reaches 11 in the 16th cycle.

The descriptors in flight come from the grants that ``trg_lookup`` reports on ``l2_issue``, delayed by four cycles
in the staging buffer, because L3 to L7 have a fixed latency. While the queue is full only the two arrivals of the
cycle stay staged and the sum cannot exceed 12, so the sum is built from flops alone and queue_full only gates the
result. The hold logic is about 11 LVT cells after the flops (465 ps unplaced at SS in a trial mapping of the
module). The staging buffer grows from 3,348 to 3,386 cells and from 653 to 661 flops in that mapping.

In a fire storm the two ports together bring one descriptor a core cycle, which the drain matches, so the hold acts
only on the bursts in which both pipelines catch up after a bank conflict. The storm bench run sees no lost par_clk
edge in 24 windows of 500 edges at intake depth 4.

``make proofs`` proves with k-induction that the count never exceeds ten, for any fire pattern, any sequence of
queue_full and a reset in any cycle, with L3 to L7 modelled as the five-cycle delay that they are. The induction
needs a depth of 11, and the proof runs at 20.

Throughput
==========

- Each parser port offers at most one descriptor per par_clk cycle (2 ns). Both ports at every par_clk edge are one
  descriptor per core cycle.
- Each pipeline serves one port, so it needs 0.5 descriptors a core cycle and can take one. The spare half absorbs
  bank conflicts, and the intake queue (INTAKE_DEPTH = 6 entries a port) absorbs their bursts.
- The depth was set at first synthesis, because each step of depth costs about 1,060 cells for both ports, about
  530 for an entry of one queue (160 flops, their clock gate and the wider read mux). The design has 51,469 cells
  at depth 4, 53,993 at 6, 55,740 at 8 and 59,964 at 12 (run synth-depth). Depth 4 is 3% over the planned 50,000,
  which we took as meeting the estimate. Registering the counter events and preparing each counter's upper
  increment in registers, which placed timing called for (run place-2), brought the count to 55,081 at depth 4, so
  the planned size is corrected to about 55,000 cells.
- Four entries did not absorb every burst. A bank serves at most half a descriptor a cycle (a read and, five
  cycles later, its write-back), and a run of same-bank descriptors on one port filled its queue about once in a
  million cycles, which cost a par_clk edge (storm bench run from seed 2 on the routed run full-2's netlist, and
  long runs in the record intake-depth). A change of arbitration only moved the backlog to the other port. The depth
  is 6 after the freeze, which makes the loss rarer but does not stop it (see Known limitations). It costs about
  2,500 cells and 340 um2, and the depth-6 netlist starts at 56.1% in the locked outline (see Outline). The planned
  size is therefore about 57,000 cells.
- A descriptor costs one read and one write on its bank. With uniform hashing over eight banks the load is
  2 / 8 = 0.25 accesses a cycle per bank (25%). The sweep adds two accesses every SWEEP_INTERVAL cycles, which is
  negligible at the reset value.
- Conflicts stall one pipeline for one cycle when both pipelines want the same bank at L2, when the bank is taken
  by a write-back, or when a sweep visit pending for 16 cycles takes the bank or the pipeline's L3 slot (see
  Pipeline). A forced visit comes at most once a SWEEP_INTERVAL, which costs nothing measurable at the reset value.
- The sustained figure (1,000 descriptors a 1,000 core cycles) is measured by the workload bench run, also with a
  program that fires on every packet.

The L6 loop
===========

A flow's next descriptor can follow one cycle later on either pipeline, so the state update closes in one cycle from
L6 to L6, within a pipeline and across the two. The budget is 1,000 ps less 30 ps of setup uncertainty, with the
5% late derate on the data path. A path of P ps (setup included) fits when 1.05 P + 30 <= 1,000, that is
P <= 924 ps. Gate delays below are from the kit's SS tables (0.63 V, 100 C) in LVT at nominal slew and load. A
simple gate is 25 to 35 ps, an AO222 about 55 ps, a scan flop's clock to output about 70 ps and its setup about
25 ps.

The chain that we do not build (forwarding select, then the compares on the selected value, then the step):

.. list-table::
   :header-rows: 1
   :widths: 62 12 13

   * - step
     - levels
     - ps
   * - update register clock to output
     - flop
     - 70
   * - 3-to-1 forwarding select with select fan-out
     - 2
     - 85
   * - 5-to-32 decode of program and stage, fan-out to 16 bits
     - 3
     - 95
   * - 32-to-1 window select (16 bits)
     - 4
     - 140
   * - 16-bit modular age and window compare with the R rule
     - 12
     - 385
   * - trigger step
     - 4
     - 125
   * - next-set mux with select fan-out to 128 bits
     - 3
     - 115
   * - wire between the pipelines in the cluster
     -
     - 40
   * - setup
     -
     - 25
   * - total
     - 28
     - 1,080

With derate and uncertainty this is 1.05 x 1,080 + 30 = 1,164 ps, 164 ps over the period, and 28 levels is well
beyond the 18 to 22 that a cycle holds.

The structure that we build moves the compares out of the loop. While a descriptor (the producer) is in L6, the
next descriptor on the same set (the follower) is in L5, on either pipeline. The follower's own L5 computes, for
each possible outcome of the producer's step, the flags that it needs against the way value that the producer will
write (hit per way, window expired at the next stage or at stage 1 of a started program, aged, older way). These
flags depend only on values that are registered before the producer's L6:

- The producer's tag and time are compared at the follower's L4 while the producer is in L5, and the age of the
  follower's time against the producer's time is registered into the follower's L5.
- The set value that the producer starts from is the follower's newest value at L5. An assertion checks that the
  two are equal.
- The flags against stage 1 use the program that the producer will start, which the producer's L6 picks from
  registers early in the cycle.

For the follower, the producer's L7 registers hold only its 16-bit outcome code and the program and stage fields of
both ways, one copy for each follower pipeline, gated by that follower's match. The follower's L6 then selects and
steps:

.. list-table::
   :header-rows: 1
   :widths: 62 12 13

   * - step
     - levels
     - ps
   * - producer's L7 registers clock to output
     - flop
     - 70
   * - wire for the copy from the other pipeline (about 40 um)
     -
     - 50
   * - OR of the two producers' gated copies
     - 1
     - 30
   * - per-way flag select by the outcome, program enable in parallel
     - 2
     - 70
   * - aged and continue
     - 2
     - 60
   * - way choice, with advance, hold, fire or start for each way in parallel
     - 3
     - 95
   * - fields of the written way
     - 2
     - 65
   * - next-set mux into the L7 data and the outcome code, with select fan-out
     - 2
     - 95
   * - gate with the next follower's match
     - 1
     - 30
   * - setup
     -
     - 25
   * - total
     - 13
     - 590

With derate and uncertainty this is 1.05 x 590 + 30 = 650 ps, which leaves about 350 ps. The clock paths of the L6
flops share all but the last one or two tree levels (about 70 ps), and the derate on that part costs about 7 ps
more. The first placement at SS (run place-1) measures the loop from a producer's outcome register to the
follower's L7 field register at 578.5 ps of arrival and +362 ps of slack, with 17 cells after the register.

The compares now sit in the follower's L5, which is the tightest path of the unit. It runs from the L5 registers
through the select of the newest set value (a select fan-out of about 60), the window select by program and stage
and the carry tree of the age compare into the flag registers, about 695 ps raw or 760 ps with derate and
uncertainty. Before repair the first placement puts it at -31.6 ps at intake depth 8, where it is the worst path of
the block. At depth 4 the worst path of the block is -23.5 ps, from the fire queue read pointer (clk_qtr) through
the full flag into the drop counter's adder (clk_core). Both are left to the repair after the clock tree, and
registering the drop count is the RTL fix if repair falls short.

Floorplan
=========

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - um2
   * - standard cells after scan and the clock tree (estimate)
     - 9,000
   * - eight fakeram_256x128, 16.72 x 84.0 um each
     - 11,235.8
   * - one fakeregfile_64x64, 8.36 x 28.0 um
     - 234.1
   * - total
     - 20,469.9

The cell estimate rests on about 12,000 scan flops at 0.365 um2 (4,380 um2) and about 38,000 other cells at
0.12 um2 on average (4,560 um2). The floorplan script derives the outline in the same way from the synthesized
area.

At 56% starting utilization the core needs 20,470 / 0.56 = 36,553 um2. At 1.6:1 this is W = sqrt(1.6 x 36,553) =
241.8 um and H = 151.1 um. On the kit's grid (0.27 um rows, 0.054 um sites) we take 241.92 x 151.20 um, which is
4,480 sites by 560 rows, 36,578 um2 and 55.96% utilization. The rounder 240 x 150 um (36,000 um2) would start at
56.9%, above the requirement. The die adds the same margin on all four sides, set in the floorplan script.

The netlist at intake depth 4 gave 229.01 x 143.10 um at 55.8% in run place-1. The outline was then locked to the
frozen RTL's netlist in run full-2, with a core of 231.174 x 144.450 um (33,393.1 um2) at 55.9%, and later netlists
are placed in the same core. The depth-6 netlist has 56,629 cells and 18,733.2 um2 with the macros, which is 56.1%
starting utilization in the locked outline. The bank row keeps its place at the north and east edges, so
the west column narrows to about 49 um and the south band to about 60 um. The coordinates below are those of the
estimate.

Bank row
--------

::

  north    ring pins
  +-------+-----------+-----------+-----------+-----------+
  | ring  | B0 ch B1  | B2 ch B3  | B4 ch B5  | B6 ch B7  |
  | node  | MY    R0  | MY    R0  | MY    R0  | MY    R0  |
  |intake0|           |           |           |           |
  | par0  +-----------+-----------+-----------+-----------+
  |       | front 0/1 | program store, L4..L7  | fire RAM  | cap
  |intake1| L0..L2,   | of both pipelines,     | capture   | pins
  | par1  | arbiters  | sweep      clock root  | logic     |
  +-------+-----------------------------------------------+
  west                  south: clocks, resets, test

- The eight banks stand in one row, flush with the north edge, as four pairs. The macro's pins are on its west edge
  in R0, so the left bank of a pair is MY and the right one R0 and both pin edges face the 12 um channel between
  them. Pairs abut at their pinless edges.
- The row is 8 x 16.72 + 4 x 12 = 181.76 um wide and sits at the east end, from x = 60.16 um to the east edge. It
  spans y = 67.2 to 151.2 um, which leaves a south band 67.2 um high.
- A channel (12 x 84 um, 1,008 um2) holds the two banks' input registers (2 x 138 flops for address, ce, we and
  write data, about 100 um2) and their hold buffers, so it starts near 12% density.
- On each pin edge rd_out takes the lowest 36.6 um, facing the pipelines in the south band. wd_in, addr_in, we_in,
  ce_in and clk lie above it.
- The banks block M1 to M4, so the crossbar runs over them on M5 to M7. Read data returns as one AND-OR bus per
  pipeline along the row, and write data goes out the same way. Over the row the horizontal layer is M6 (84 / 0.064
  = 1,312 tracks), of which the crossbar needs about 550 (2 x 128 read, 2 x 128 write, addresses and controls)
  before the power straps.
- Every horizontal crossing of the row, the clock nets between the bank channels among them, therefore uses
  M6. The global router derates M6 and M7 by 5% and the lower layers by 25%, and assigns layers by
  resistance. With 25% on M6 the gate-tree nets between channels went round under the banks at twice their
  length and arrived 80 ps late (run grt-layers).

Placement of the logic
----------------------

- The intake queues sit at the west edge beside their pins, port 0 above port 1, with the ring node in the
  north-west corner under the ring pins. The west column is 60 um wide.
- The pipeline fronts (L0 to L2) and the bank arbiters sit east of the intakes, because the grant must return to the
  L0 to L2 clock-gate enables in the same cycle (review case DR-9).
- The program store and L4 to L7 of both pipelines form one cluster under the middle of the bank row. L6 of each
  pipeline bypasses from the other in one cycle, and all banks are about equally far.
- The fire queue RAM (R0, pins facing west) and the capture logic sit at the east end of the south band, under the
  last bank pair.
- The clock and reset pins and the clock root are mid-south. The divider sits just west of the root, on the way to
  the intake queues (see Clocks).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 45 15 20

   * - edge
     - ports
     - count
     - pitch
   * - west
     - par0 (upper half), par_clk (middle), par1 (lower half)
     - 325
     - 0.47 um on 151.2 um
   * - east
     - capture, lower half
     - 67
     - 1.1 um on 75.6 um
   * - north
     - ring in and out, west end above the ring node
     - 98
     - 0.6 um on 60 um
   * - south
     - clocks and resets in the middle, test beside them
     - 27
     -

Power grid
----------

- M1 and M2 rails, M5 and M6 straps (M5 over the macros to reach its M4 supply pins) and an M8 and M9 mesh whose
  M9 straps are the block's supply pins. Signals use M1 to M7.
- The static IR drop limit is 3% a rail (18.9 mV at 0.63 V). The macro power assumed for it is 4 mW a bank and 2 mW
  for the fire queue RAM (34 mW). Standard-cell power comes from the workload bench activity.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a late change can be made in metal alone: new
connections to cells that already stand in the layout, with no cell added, moved or resized. A metal-only change
cannot swap a master, so every spare is of the threshold voltage that its paths would need from the start.

Each open-area group holds the gates that small fixes use and two flops:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - cells
     - masters
     - reason
   * - gates
     - INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, XOR2x1 (LVT)
     - the logic's own threshold voltage and drive
   * - SLVT gates
     - NAND2x1, NOR2x1, AOI21x1, OAI21x1 (SLVT), in groups whose registers are mostly counters and registers
       (``u_regs``) or pipeline loops (``u_lookup/u_update``, ``u_lookup/g_pipe``)
     - the swap stage moves the slowest paths of those units to SLVT, and an LVT gate there is 15 to 20% slower
   * - flops
     - two SDFHx1 (LVT), the scan swap's master
     - D, SI, SE and CLK tied low, QN open; not on a chain
   * - ties
     - two TIELOx1, one for the gates and one for the flops
     - a change that takes a flop leaves the gates' tie net alone; the gates' tie drives 18 input pins, 28 in a
       group with SLVT gates (the kit's Liberty sets no fanout limit)

A bank channel group holds INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1 and OAI21x1 and its own tie, with no flop.

The kit has no two-input mux among the logic cells, and none is in the groups: a mux from spares takes an
inverter, a NOR2, an AOI21 and a NAND2 used as an inverter, four cells and four levels (about 120 ps at SS before
wire), so a group gives one.

**What the spares cover.** A change of up to about ten gates and two flops on control logic within one group's
reach: a decode term, an enable, a forced bit, a pointer or FIFO condition. A change that adds a datapath's width
(CR-1 needed about 600 cells) or a clock gate stays a functional ECO that adds cells. A spare on a path costs its
gate (25 to 35 ps at SS) and the detour to the group. At the bound of 15 um straight-line (up to 21 um of routing)
that is about 65 ps for one gate, so a path needs about 70 ps of setup slack for a one-gate fix and more for a
mux; paths with less, among them those that the swap stage took to SLVT, need a respin. The groups hold no delay
cell, so a new register path between clock-gate branches that needs more than one buffer of hold padding at FF
(about 35 ps) takes buffers from two groups or is not a metal-only fix.

**Placement.** The groups go in after global placement, when the logic's positions are known, and are legalized
with the rest (``flow/spares.tcl``, ``flow/spare_plan.py``). The open area is cut into 1.5 um bins, and a greedy
set cover chooses group sites among them until every cell lies within 13.5 um of a site (12.5 um between bin
centres, since a cell lies up to 1.06 um from its bin's centre). Sites that the others make redundant are dropped.
A group whose Voronoi region holds more than 1.5 times the mean number of cells then gets a neighbour in its
region, so groups stand closer together where the logic is densest. Each site is a bin with cells in it, so no
group stands on a macro or its halo. Cells that global placement leaves off the rows (over a macro's halo) are
left out of the plan, since the detailed placer moves them next to covered cells. There is no seed and no random
start, so the plan repeats exactly.

The bank channels are 12 um wide and 84 um tall, and their input registers stand up to 85 um from the nearest
open area. Each channel gets one group at mid-height, centred between the two 2 um halos, so the group (about
2.4 um wide) stays 2.8 um clear of each pin strip.

**Bounds.** The spare report of the final database (``checks/spare_report.py``) measures, for every logic cell,
the straight-line distance from its centre to the centre of the nearest spare of each type. Cells outside the
channels must be within 15 um of each open-group type: the plan's 13.5 um leaves 1.5 um for a type's place within
its group and for legalization, which the final report judges. Channel cells must be within 45 um of each
channel-group type: the far end of a channel is 42.2 um from its middle (42 um up, 4 um across), and 2.8 um are
left for legalization. The other types (flops, AND2, OR2, XOR2) are reported for channel cells without a bound,
since they stand in the open area below. The report also counts each type against the numbers inserted.

**Protection.** Spare gates, their tie cells and tie nets are dont_touch, so that no repair sizes, buffers or
removes them; the scan reorder after the tree removes buffers and inverters that drive nothing, and keeps a
dont_touch one. The spare flops are inserted after scan stitching under the same prefix (``spare_``), so no chain
takes them, and are not dont_touch, since the tree builder stops on a dont_touch flop. Nothing in the flow removes
a flop. Their clock pin is tied, so they add no clock power and no repair touches them. The place stage's
constraint check lists their clock pins as unclocked and the floorplan check counts them apart from the chained
scan flops. Both excuse a spare flop only while it is unused (every input on a spare tie net, every output open),
print the count, and fail on a functional flop with its clock cut or a functional scan flop off the chains. A
spare flop that a change takes is then judged like a functional one, and a change that does not put it on a chain
fails the floorplan check unless that check is told otherwise. A change is judged metal-only by sign-off's frozen
table with base layers kept (the same masters in the same places, fill included), which fails on any swap of a
master.

**Cost.** The plan's figures for release 1.4 are in its run record. The spares are about 1,050 cells and 150 um2
and add leakage but no switching. They go in after the floorplan check of starting utilization, and raise the
placed utilization by about 0.5 points.

Clocks
======

Structure
---------

- clk_core enters mid-south and drives a root buffer. The core tree passes the test mux ``u_core_mux``.
- The divider is two non-scan flops on raw clk_core, ``h <= ~h`` and ``q <= q ^ ~h``. The q flop changes only when h
  rises, so while the divider runs each edge of clk_qtr falls on an edge of clk_half from any state.
- While held, ``h <= 0`` and ``q <= q & h``. A high phase of q in progress completes, low phases are stretched, and
  both flops are at zero within two held cycles from any state, unknown included. The hold input is the OR of the
  test-mode hold and a four-cycle hold at the start of every core reset. Any hold of three cycles
  or more shortens no phase and no period of either clock, from any state and for any spacing of the holds (all
  patterns enumerated). Both holds last at least four cycles.
- The reset hold is a pulse of rst_core's rise stretched to four cycles by three more flops. These flops sit in
  ``u_clocks`` beside the divider, on raw clk_core and off the scan chains, so that scan_clk never clocks the
  divider or its hold. Shifting still reaches the hold through rst_core, which comes from a scanned register of the
  reset sequencer, so a test-mode exit can be followed by one reset hold (*Esbjerg-TRG interface*, section Test
  mode). The hold flops sample rst_core at the end of the core tree, a timed path that loses most of the core
  insertion delay from its setup margin and has a single OR gate after the last flop. A hold that has started
  always runs its four cycles, also when rst_core_n falls again soon after a release.
- clk_half and clk_qtr are generated on ``u_half_buf`` and ``u_qtr_buf`` after the divider flops, then pass the test
  muxes ``u_half_mux`` and ``u_qtr_mux``. par_clk and cap_clk branch off before the muxes through ``u_par_buf`` and
  ``u_cap_buf``.
- clk_ring has a mux ``u_ring_mux`` and a short tree to the ring node. It is asynchronous to the others.
- Within the clk_core family all paths are timed. A crossing between clk_core and a divided clock gets 1 ns.

Insertion, stage by stage
-------------------------

Targets are 350 ps on clk_core and 420 ps on the divided clocks, with 80 ps of skew within each domain. We aim the
divided trees at clk_core's insertion or up to 30 ps later, never earlier, so that the hold risk lies on the
core-to-divided paths only. The divider, the generated-clock buffers, the test muxes and the trunks are SLVT. The
figures are estimates at SS from the kit's tables, and the clock tree run gives the measured ones.

.. list-table:: clk_core
   :header-rows: 1
   :widths: 60 25 15

   * - stage
     - cells
     - ps
   * - pin to root buffer
     - BUFx12f SLVT
     - 25
   * - test mux u_core_mux
     - AO22x2 SLVT
     - 45
   * - trunk from the root to the cluster (about 50 um)
     - 2 BUFx12f SLVT
     - 60
   * - distribution to about 9,200 sinks
     - 4 levels LVT
     - 160
   * - clock gate, or a matching buffer on ungated branches
     - ICGx1 RVT
     - 35
   * - leaf wire
     -
     - 10
   * - insertion
     -
     - 335

.. list-table:: clk_half
   :header-rows: 1
   :widths: 60 25 15

   * - stage
     - cells
     - ps
   * - pin to root buffer (raw clk_core)
     - BUFx12f SLVT
     - 25
   * - branch to the divider (about 60 um west)
     - BUFx12f SLVT
     - 30
   * - divider flop h_reg, clock to output
     - DFFHQNx1 SLVT
     - 55
   * - generated-clock buffer u_half_buf
     - BUFx4 SLVT
     - 28
   * - test mux u_half_mux
     - AO22x2 SLVT
     - 42
   * - trunk to the intake queues
     - BUFx12f SLVT
     - 30
   * - distribution to about 1,960 sinks
     - 3 levels LVT
     - 105
   * - clock gate on the intake entries
     - ICGx1 RVT
     - 35
   * - leaf wire
     -
     - 10
   * - insertion
     -
     - 360

.. list-table:: clk_qtr
   :header-rows: 1
   :widths: 60 25 15

   * - stage
     - cells
     - ps
   * - pin to root buffer, branch to the divider
     - 2 BUFx12f SLVT
     - 55
   * - divider flop q_reg, clock to output
     - DFFHQNx1 SLVT
     - 55
   * - generated-clock buffer u_qtr_buf
     - BUFx4 SLVT
     - 28
   * - test mux u_qtr_mux
     - AO22x2 SLVT
     - 42
   * - trunk east to the fire queue (about 170 um)
     - 4 BUFx12f SLVT
     - 110
   * - distribution to about 110 sinks and the RAM's rclk
     - 1 level LVT
     - 35
   * - leaf wire
     -
     - 10
   * - insertion
     -
     - 335

The same divided chain in LVT with the divider at the root reaches the farthest intake flop in about 430 ps, over
its target (review case DR-8). SLVT gains 10 to 25 ps a stage over the six stages before the distribution, and the
placement toward the intakes saves a trunk buffer.

clk_ring has no insertion target. Its tree (mux, three trunk buffers to the north-west corner, one level) is about
200 ps, with the 80 ps skew limit.

Port clocks
-----------

The parser and capture budgets count from par_clk and cap_clk at their pins, with a minimum external delay of zero.
A pin that is earlier than the port registers' clock by D needs D of hold padding on each input, and the par_clk
branch reaches its pin in about 175 ps against about 360 ps at the intake registers. We therefore balance par_clk
and cap_clk as sinks of their domains, within the domain's 80 ps of the port registers. The par_clk branch gets
about 185 ps of delay cells and the cap_clk branch about 60 ps.

clk_ring and scan_clk enter at a pin, and the ring and scan port budgets count from the mean register arrival of
their clocks, as every port budget does.

Clock latency plan
------------------

Release 1.1 padded hold with 8,230 buffers, 12% of its instances. The plan below places the clock arrivals, and a
few planned delay cells, so that each class of register transfer meets hold at FF with its own clock-to-output and
wire, and leaves to repair only what remains. The target of each class is its derated hold slack at FF before
repair: at least the tree's margin of 5 ps on every endpoint of the class. The counts by class come from the release 1.1 database (run
recovery-breakdown). Hold at FF is judged with the 5% early derate on the launch side and the 5% late derate on the
capture side, over the part of the two clock paths that they do not share, and the 8 ps uncertainty, so equal
nominal arrival is not enough: with about 190 ps of unshared tree on each side at FF, as between a forwarded clock
and its domain's registers, the derates alone take 19 ps. Within a domain the unshared part is one or two levels
and the derates take 3 to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - transfer
     - plan
     - reason
   * - registers to SRAM inputs (eight banks, both sides of the fire queue RAM)
     - the SRAM clock pin arrives at least 45 ps (SS) ahead of its earliest input register
     - every SRAM input holds 50 ps past the clock, and its registers sit beside the pins with little between. Hung
       level with its registers, the pin came out 38 ps behind them at FF (median), and hold repair placed 5,239
       buffers on 1,135 inputs (median -21.8 ps, worst -47.0 ps before repair). The SRAM keeps its own buffer at
       the pin, and a repeater climbs the tree from the leaf's parent, never past a clock gate, until the lead is
       met; the repeater sits beside the tree buffer whose input net it taps, so that net gains a pin and no wire.
       With a 30 ps lead two banks still missed by up to 10.7 ps at FF, since the climbed branch is relatively
       faster at SS than at FF; 45 ps leaves no SRAM input under 5 ps. Into the SRAMs setup falls by the lead and up to one level: release
       1.1's least was 237.7 ps at SS (the fire queue), the banks more than 400 ps. The SRAM outputs reach their
       registers with more than 400 ps, and an earlier clock adds to it.
   * - parser inputs to the intake entries (clk_half)
     - two HB4xp67 after each parser input buffer, ahead of its fan-out to the six entries (322 inputs)
     - the inputs have a hold budget of zero, against par_clk at its pin in functional mode and against the mean
       scan_clk register in shift. Release 1.1 missed hold at FF on 1,890 entry inputs in functional mode (median
       -28.6 ps, worst -53.1 ps) and on 1,884 in shift (median -25.3 ps, worst -49.7 ps), and repair put 1,739
       buffers at the entries. The worst needs 58 ps with the tree's 5 ps margin; an HB4xp67 into six D pins adds
       about 30 ps at FF, and about 50 ps at SS against more than 1,000 ps of setup slack. Moving par_clk later
       would serve functional mode alone, since shift counts from scan_clk, and would give the parser ready
       outputs the hold problem instead
   * - clk_core to clk_half and clk_qtr, and back
     - unchanged: the divided trees a flop behind clk_core (clk_half about 95 ps and clk_qtr about 10 ps at SS)
     - release 1.1 padded 2 crossing endpoints with 19 buffers. Core to divided paths have at least 270 ps of setup
       at SS and divided to core paths more than 400 ps, so no offset needs to move for hold or setup
   * - within a domain, across clock-gate branches; scan chain hops
     - the leaf balance's window (40 ps; 60 ps on clk_core from release 1.4) and the chains ordered by leaf
     - 118 and 160 endpoints before repair, 355 and 636 buffers, most of them placed at global route, where the
       margin is 15 ps. Left to repair, with the margins below: a tighter leaf window would add skew buffers, and
       one BUFx16f on a clock leaf draws about 7 uW at the workload against well under 1 uW for a hold cell on a
       data path
   * - divider to the reset sequencer
     - unchanged: the divider sits at the root
     - seven registers of the reset sequencer sample the divider at the end of the core tree, about 200 ps later;
       14 buffers
   * - ring ports
     - unchanged
     - 185 buffers at the inputs and outputs; left to repair

Release 1.4's first tree showed how the leaf balance's cost follows the tree builder's spread. Its core leaves
came out over 50 ps, against release 1.2's nearly 40, and the 40 ps window put 391 BUFx16f on the core leaves,
1.87 mW at TT (the power goal had 0.59 mW to spare). The core window is therefore 60 ps: with up to 15 ps within
a leaf the domain stays inside its 80 ps skew target, and the hold cells that the wider window may add draw well
under 1 uW each. Two placements that made single leaves late are also mended before the balance. A leaf buffer
more than 60 um from its parent gets a buffer of its own near it, fed from the parent's input (a channel's leaves
fed from the next channel ran 80 um around a bank). The ring reset synchronizer, which global placement put beside
rst_ring_n at the middle of the south edge, moves to the middle of the clk_ring registers in the north-west
(its leaf was 65 ps late, and 82 buffers padded the ring tree); the reset input has a 10 ns bound and takes the
long wire instead.

The SRAM clock pins are planned sinks and stand outside the 80 ps skew of their domain, which is measured over the
registers; their arrivals are listed with the tree's report (reports/macro_clocks.txt).

**Shift mode.** In shift every domain runs on scan_clk below the divider, the divider flop and the generated-clock
buffers, so the half tree arrives about 15 ps ahead of the core tree and of the mean scan_clk register. The plan
moves no tree's root, so every shift offset stays as it was. The SRAM lead holds in both modes, because each SRAM
and its registers share a branch below the mux, and the parser delay cells serve both modes. The flow repairs
shift hold in a session of its own after the tree, at global route and in the ECO, and release 1.1 placed 111
buffers there. No scan leg of a clock mux gets delay.

**Margins.** Hold repair runs after the tree with 5 ps, after global routing with 15 ps and in the ECO with 13 ps.
On release 1.1 the FF hold slack of every endpoint moved between the tree and global route by -4.5 ps at the 1st
percentile of the scan chain hops (the bulk of the endpoints near zero), between global route and extraction by
-2.9 ps at the 5th percentile and -10.2 ps at worst, and in the ECO's new route by at most -8.7 ps. The ECO's
13 ps covers that with 4 ps to spare, and global route's 15 ps keeps most endpoints above the ECO's margin after
detailed routing. The extra 20 ps that core to divided paths had after the tree and at global route is dropped:
those endpoints moved no more than the others between stages (at most -2.2 and -5.4 ps).

**Hold cells.** What remains is padded with the kit's delay cells HB1xp67 to HB4xp67 (LVT) as well as buffers. An
HB4xp67 adds about 28 ps at FF into a light load, where a BUFx2 adds 11.

**Clock power.** Most of the clock network's power is the internal energy of its BUFx16f SLVT buffers (release
1.1: 5.0 of 8.4 mW at the workload). The leaf buffers, which drive registers only, take the LVT BUFx16f, whose
internal energy is 83% of the SLVT one's, and the tree takes no dummy loads (release 1.1 had 345). After the tree
this takes the clock network's estimated power from 8.41 to 7.50 mW and moves clk_half's latest register by 7 ps;
leaves of BUFx8 SLVT were tried first and put clk_half's latest register 8 ps over its target and clk_core's skew at
72 ps (runs/recovery-trials.rst). Leakage is 0.19 mW of the standard cells' 25.3 mW at TT, the corner of the power
figure, so no cell moves to RVT for leakage.

.. list-table:: Setup cost at SS
   :header-rows: 1
   :widths: 40 20 40

   * - paths
     - release 1.1
     - planned
   * - registers into SRAM inputs (worst)
     - 237.7 ps
     - the lead and up to one level less
   * - parser inputs (2 ns period, 800 ps budget)
     - over 1,000 ps
     - about 100 ps less
   * - clk_core to clk_half or clk_qtr (56 endpoints under 400 ps)
     - 269.8 ps
     - unchanged
   * - clk_half or clk_qtr to clk_core
     - over 400 ps
     - unchanged

Skew between domains
--------------------

A crossing sees the two domains' insertions. With each tree inside its target, a divided leaf can be at 420 ps
and a core leaf at 350 - 80 = 270 ps, so we budget 420 - 270 = 150 ps between domains on each crossing, in setup
and in hold, at both corners. Until the tree is built the crossings carry it as inter-clock uncertainty. After the
tree the propagated clocks replace it, and the clock tree run checks that the offset between domains stays inside
150 ps.

- Setup at SS leaves 1,000 - 30 - 150 = 820 ps, or 780 ps of raw path after derate (about 20 levels). The crossings
  are flop to flop with little logic. The deepest is the intake read (clock to output, 6-to-1 read mux, fan-out,
  setup), under 230 ps.
- Hold at FF on a core-to-divided path needs at most a data delay of 150 + 8 + 12 (hold) - 34 (clock to output at
  FF with the early derate) = 136 ps at the budget's bound, on about 50 endpoints: port_block, rst_half and rst_qtr,
  the intake read pointers to the half side and the fire queue write pointer to the qtr side. The built trees sit
  well inside the bound, and release 1.1 had two such endpoints under 5 ps before repair (run recovery-breakdown).
- Divided-to-core paths start from a tree that is never aimed earlier than clk_core, and the intake read mux gives
  them three levels, so we expect little padding there.

The per-pair table of worst setup and hold at both corners is kept with the run records.

Shift-mode exceptions
---------------------

In shift every register runs on scan_clk, so the ring crossings and the reset pins meet their first stages as
paths within one clock, and the capture outputs are compared with scan_clk. We keep every shift path timed except
the groups below. The first two have the same reasons as in functional mode, and the third follows from
*Esbjerg-TRG interface*, section Test mode.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - paths
     - exception
     - reason
   * - ring handshake: hs_req, hs_write, hs_addr and hs_wdata of the ring node to u_sync_req stage 1 and the
       bridge's req registers (D), core_ready, hs_ack, hs_status and hs_rdata to u_sync_core_ready and u_sync_ack
       stage 1 and the node's answer registers (D)
     - hold cut
     - the synchronizers take any arrival, and the words are stable while the handshake runs. In shift the scan
       registers take SI and the first stages are off the chains
   * - rst_core_n and rst_ring_n to the first stage of their synchronizers
     - 10 ns maximum delay without clock latency, hold cut
     - asynchronous pins
   * - par0_ready, par1_ready, cap_valid, cap_data
     - false path
     - no defined behaviour in test mode, and par_clk and cap_clk stop low

The handshake and reset exceptions end on D pins, so the chain hops between the same registers (SI) stay timed.
The parser and capture inputs keep their nominal scan_clk budget, because the intake registers load straight from
them and a cut would leave those registers' D pins without a check. The other functional paths that miss hold in
shift (intake entries to L1, bank and pipeline registers, fire queue pointers) are synchronous in functional mode
and stay timed. The shift constraints also stand for the capture cycle of a scan test, except that they leave the
ring handshake D pins (in both directions) without a hold check and par0_ready, par1_ready, cap_valid and cap_data
untimed. Capture patterns must therefore mask those D pins and outputs.
The flow repairs the misses that only shift shows in a session of its own at each stage. Run shift-constraints
gives the counts.

Resets
======

Resets are synchronous inside the block, because the kit's scan flops have none. ``rst_core_n`` passes a two-flop
synchronizer on clk_core and ``rst_ring_n`` one on clk_ring. No port accepts a transfer while the logic behind it is
in reset or clearing.

Core reset sequence
-------------------

Cycle 0 is the clk_core edge at which port_block rises, the third edge after rst_core_n falls (two for the
synchronizer and one for the sequencer, or the fourth if the synchronizer resolves late). R is the edge at which
rst_core falls, the first edge at which the divider reaches zero (edges 13, 17, 21 and so on after its restart at
edge 10) at least three edges after the pin rises (the synchronizer, then the sequencer). At the minimum low time
R is 17, whichever way the synchronizer resolves.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - clk_core cycle
     - event
   * - 0
     - port_block rises
   * - 1 to 2
     - par_ready is low after the next clk_half edge
   * - 1 to 4
     - cap_valid is low after the next clk_qtr edge
   * - 4
     - rst_core, rst_half and rst_qtr rise, and core_ready is low from here at the latest
   * - 5 to 8
     - the reset hold is high. The divider samples it at edges 6 to 9, so clk_half is low from edge 6 and clk_qtr
       from edge 6 or 7
   * - 10
     - clk_half and clk_qtr restart from zero with a common rising edge
   * - R
     - rst_core falls, the table clear starts (256 cycles, one set of all eight banks a cycle)
   * - R+8
     - rst_half and rst_qtr fall together, with the divider at zero, so the first divided edge that samples the
       release is a common rising edge of the three clocks
   * - R+256
     - the clear ends (clearing falls)
   * - R+257
     - port_block falls
   * - R+258
     - core_ready rises
   * - after
     - par_ready rises at the next clk_half edge, and the ring node sees core_ready within three clk_ring cycles

The minimum low time of rst_core_n is 16 clk_core cycles. It is the sum of four cycles for the synchronizer and
port_block, four by which port_block precedes the domain resets (one clk_qtr period, so that par_ready and cap_valid
are seen low at one clk_half and one clk_qtr edge before any domain enters reset) and eight for two clk_qtr periods
in reset. At the minimum the three domain resets are high together from cycle 4 to R = 17, 13 clk_core cycles,
and the divided domains for 21. This clears what the reset must clear:

- Clocks. Apart from the hold in cycles 5 to 8 the divider runs through reset. With R = 17 at the minimum, the
  half and qtr domains get four and two edges inside the core reset from edge 10 on, and four and two more before
  they are released at R+8. One edge in reset clears their outputs. The hold also clears a divider that powers up
  unknown in a four-state RTL simulation before rst_core_n rises.
- Pipelines. L0 to L8, the history, the staging buffer and the queue pointers clear at the first edge of their
  domain's reset. The bank contents are cleared by the table clear, which takes 256 cycles after release.
- Handshakes. The core half of the ring bridge clears at once. core_ready stays low through the clear (at least
  266 clk_core cycles, 26 ring cycles), while the ring node needs at most three ring cycles to see it. A pending ring
  request is therefore abandoned before the core is ready again, and the core acts on a request only while its own
  core_ready is high (review case DR-4).
- The ring node's flit path has no reset and is not touched by rst_core_n.

Ring reset
----------

The minimum low time of rst_ring_n is 4 clk_ring cycles. Three cover the synchronizer, so rst_ring is high for at
least 4 + 2 - 3 = 3 ring edges, and one edge clears the node's control state (pending request, waiting response,
request line). The flit registers have no reset and load in each cycle, so other nodes' flits pass through a ring
reset. The request line falls at the first reset edge, and the core drops its acknowledge a few core cycles later.
The node raises a new request only while its synchronized acknowledge is low, so the four-phase handshake is at rest
before the next request, whatever the reset length.

Test
====

- Scan is inserted by our script on the database. Ten chains, none crossing a clock domain: six on clk_core,
  two on clk_half, one on clk_qtr and one on clk_ring. The planned lengths are about 1,530 (core), 980 (half), 110
  (qtr) and 180 (ring), so a load takes about 15.3 us at 100 MHz. The scan run records the real lengths.
- The divider flops and the three-flop test_mode synchronizer are not scanned.
- Clock gates are ``trg_clock_gate`` wrappers on the ASAP7 ICG cell, on the intake entries, the program store and the
  descriptor registers. Their SE pin takes scan_en, so gated flops shift.
- Modes: in ``func`` test_mode and scan_en are held at 0 by case analysis, in ``shift`` at 1. In shift each domain
  takes scan_clk through its mux, and par_clk and cap_clk stop low.
- Leaving shift, the muxes return on test_mode directly while the divider is held at zero by test_mode through the
  three-flop synchronizer on raw clk_core. The first divided edge comes three to five clk_core cycles after
  test_mode falls, on a clk_core edge. The select path is not timed (case analysis), so its delay is a written
  requirement (under two clk_core cycles) and the placed timing run reports it as a plain path delay.

Threshold voltage
=================

- Logic is LVT. The 13-level L6 loop would fit in RVT (about 770 ps raw, 840 ps with derate and uncertainty), but
  the follower's L5 path (about 900 ps raw in RVT) and the 18 to 22 levels of an ordinary stage do not.
- SLVT is used for the divider, the generated-clock buffers, the test muxes, the clock trunks and the wrapper cells,
  and where a path needs it. That is a few hundred cells, about 1% of the instances against the 25% cap. The share
  is counted from the netlist by our script.
- In these tables SLVT is only 15 to 20% faster than LVT at SS, so it is not a remedy for a path that is over by
  more than that.

SRAM views
==========

The macros have a typical view only (0.7 V, 25 C). We use it at both corners with a 10% derate. At SS the access is
1.1 x 218 = 240 ps and the setup 55 ps, which leaves 1,000 - 30 - 240 = 730 ps for the read crossbar and the wire
into the L5 registers. All figures that rest on the macro timing (the L4 read path, the L8 write setup, hold in the
channels) is an estimate.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - item
     - plan
     - result
     - measured in
   * - cells
     - about 57,000 at INTAKE_DEPTH 6 (first about 50,000, with the depth set at first synthesis to come nearest)
     - 51,469 at depth 4 at first synthesis, 53,993 at 6, 55,740 at 8, 59,964 at 12; 55,081 at depth 4 after the
       counter change of run place-2, so the planned size is corrected to about 55,000. 54,084 cells and 9,242
       flops with the credit hold and the divider hold (13 flops more, ABC maps the rest smaller). 56,629 cells at
       depth 6 with the L3 and L4 index gates
     - run synth-depth, synthesis at depth 6
   * - flops
     - about 12,600: intake about 1,920 at depth 6, pipelines 3,200, update history 560, bank inputs 1,104, program
       store 1,536, fire staging 660, counters 528 with 176 holding flops, rest
     - 9,915 at depth 8, not yet split by unit
     - run synth-depth
   * - clk_half sinks
     - about 1,960 at depth 6, two half scan chains of about 980
     - 1,906
     - run release-1.0
   * - standard-cell area
     - about 9,000 um2 after scan and the clock tree
     - 6,579 um2 at depth 4 after synthesis (18,049 um2 with the macros), 7,263 um2 at depth 6 (18,733.2 um2)
     - run synth-depth, synthesis at depth 6
   * - core outline
     - 241.92 x 151.20 um on the estimate, derived from the synthesized area
     - locked at 231.174 x 144.450 um, 55.9% at depth 4 (run full-2) and 56.1% with the depth-6 netlist.
       229.01 x 143.10 um at 55.8% in run place-1
     - runs place-1 and full-2, synthesis at depth 6
   * - L6 loop
     - about 590 ps raw, 650 ps with derate and uncertainty
     - 578.5 ps arrival, +362 ps slack
     - run place-1
   * - follower's L5 path
     - about 695 ps raw, 760 ps with derate and uncertainty
     - -31.6 ps before repair at depth 8
     - run place-1
   * - worst setup path, placed, before repair
     - within 5% of the period (-50 ps)
     - -23.5 ps at depth 4 (fire queue read pointer to drop counter)
     - run place-1
   * - insertion
     - 335 ps clk_core, 335 to 360 ps divided
     - routed at SS: clk_core 387.6 ps (115.4 ps of skew), clk_half 368.1 ps, clk_qtr 236.5 ps
     - run release-1.0
   * - throughput
     - 1,000 descriptors a 1,000 core cycles, par_ready low only at the rate in Known limitations
     - 1,000 on the workload and frequent-fire runs, 0 lost edges in the storm run
     - sign-off bench of run release-1.0
   * - accept to write-back
     - 9 cycles without contention, 10 at most with a forced sweep visit
     - open
     - pipeline bench run
   * - SLVT share
     - about 1%
     - 2.25% of instances (clock tree and clock generation)
     - run release-1.0

Verification
============

- The specification (this plan and *Esbjerg-TRG interface*) and a transaction-level reference model come first. The
  model predicts each fire record, counter value and ring response, and accepts either outcome wherever the
  interface leaves an order free.
- The self-checking top-level testbench is written from the specification by someone other than the RTL's author.
  Its runs are workload (sustained traffic on both ports, throughput and activity for power), pipeline (same flow
  back to back, forwarding, bank conflicts), program (program store, busy and draining rules, stage words),
  disorder (time, R, span, sweep), far_stamps (a core reset under timestamps far from zero), fires (staging, queue,
  drops), storm (every descriptor firing from an empty fire queue), ring (forwarding, statuses, busy, the
  SWEEP_INTERVAL limit and the sweep pace at it), core_reset, ring_reset and resets (each alone and both, at minimum
  length, from a random start, in each cycle of a transfer between clocks, with the port clocks checked through every
  reset), clocks (divider from any state, leaving reset and scan shift) and starve (both ports on one bank with
  both intake queues full, every sweep visit of a pass checked against its bound, and each port's longest run of
  par_clk edges without a transfer checked against the 102 that the bound of section Latency under contention
  allows).
- Sign-off allows twelve runs, so ring and ring_reset run in turn in one simulation (``+test=ring,ring_reset``). A
  later test of a simulation starts from both resets.
- The interval reads of change request CR-1 join existing runs, since all twelve are used: the register tests of
  COUNTER_CTRL and 0x49 join ring, the clearing reads under full traffic and fire storms join storm, and the core
  reset and ring reset during a clearing read (the ring reset in each clk_ring cycle from request to response, the
  core reset in each clk_core cycle of the handshake) join core_reset and ring_reset. Workload keeps its stimulus,
  because its cycle count and activity are recorded figures. Every other run keeps COUNTER_CTRL at 0 and so checks
  release 1.2's behaviour. This bench is locked as release 1.3's and is the tree's own from release 1.4 on.
- The enabling PROG_CTRL write within traffic (prog_change) joins program (``+test=program,prog_change``). Both ports
  bring a new flow at every par_clk edge while PROG_CTRL[0] is written with enable and a last stage index going
  from 0 to 3 or from 3 to 0, at fifteen consecutive descriptor slots each. A flow's first descriptor must behave under the old or
  the new configuration and its later ones, accepted after the response, under the new one. The test records the
  fire records itself instead of the reference model, whose writes take effect when they are issued.
- ``make proofs`` also runs counter_read: the high word returns bits 47:32 of the last low-word read, and from a
  free start state a restart at every low-byte value leaves the counter equal to an exact count of its events.
  Its covers (a restart at low byte 0xFF with a carry pending, a restart one and two cycles after a wrap,
  back-to-back restarts) must all be reached.
- The starve run sees a visit at the ports only through a flow whose age wraps when the visit comes late. The stair
  of stamps is placed from the answer to the SWEEP_INTERVAL write and reaches the current time through the intake
  queue, so a visit is seen as late only some tens of cycles past the bound of 21 cycles. At SWEEP_INTERVAL 24 a
  longer wait merges visits, and a few merges put the rest of the pass late.
- ``make proofs`` proves the staging bound by k-induction.
- Two Murphi models run under ``make model``: the bank protocol between two pipelines and one bank with two flows in
  one set, and the L2 to L8 pipelines with the update history and the sweep, cycle by cycle. Each counterexample
  becomes a bench test.
- Sign-off is the installed sign-off command on RTL and netlists. Our scripts add a scan shift simulation through
  each chain, a four-state simulation in which no control output is unknown after reset (from each start state of
  the divider, see Known limitations), insertion, skew and slew of each clock tree, the SLVT share, the worst
  setup and hold for each pair of clocks, and the floorplan and scan targets.

RTL freeze
==========

The RTL is frozen at commit ``12f40bb``, after the credit-based staging hold, the divider's reset hold and the
review of those changes. From here on every change to ``rtl/`` gives its reason from a report, a review or a
failing test, in its commit and in the review table, and coverage is part of CI.

Changes after the freeze:

- SWEEP_INTERVAL saturates at 262,000 (``trg_program_store``). Review row W-4 showed that a larger value lets a pass
  outlast the 0.537 s in which the sweep must see a way, so the bound is now kept by the hardware instead of by
  software.
- A sweep visit that has waited 16 cycles at L2 goes ahead of the pipelines in the first cycle without a write-back
  to its bank (``trg_sweep``, ``trg_bank_arbiter``, ``trg_lookup``). Review row W-3 and its counterexample in the
  Murphi bank protocol model showed that two ports sending every descriptor to one bank starve the sweep, and a
  pass then breaks the 0.25 s and 0.537 s bounds. The wait of a visit is now at most 21 cycles.
- The bank and set bits of L3 and L4 (``l3_hash[10:0]``, ``l4_hash[10:0]``) take a clock gate of their own with the
  stage's enable (``trg_lookup_pipe``). In the routed run full-2 they sat by the update stage's forwarding compare,
  90 um from the rest of their stage, and their branch of the stage's gated tree made them the latest clk_core
  sinks (412.2 ps against a mean of 322 ps). Their late launch started the worst setup path (-70.9 ps, ``l4_hash``
  to ``l5_data``). The L3 gate's enable (``l3_load``, the grant or the sweep grant) is among the arbiter's latest
  signals and must cross to a gate placed by the forwarding compare, at about 560 ps against about 830 ps required
  by estimate. The gating checks of ``u_l3_index_gate`` and ``u_l4_index_gate`` are therefore read in the timing of
  each placed and routed run (review row R5-8).
- INTAKE_DEPTH is 6 (``trg``). The storm bench run lost a par_clk edge at depth 4 from a burst of same-bank
  descriptors (see Throughput), which review row R3-4 had listed as a rare loss. Depth 6 makes the loss rarer
  without removing it (review row R5-1, Known limitations).
- The intake's head reads entry 0 for index values above the last entry (``trg_intake``). At depth 6 the 3-bit
  read index has two values, 6 and 7, that never occur, and ``entry_desc[read_index]`` was undefined there. The
  RTL and the netlist then differed in states that the next-state comparison of the RTL check must cover, and
  that check left the netlist unproved (review row R7-1). The head is now defined in every state, at a cost of
  540 cells and 34 um2 (0.2%) of area after synthesis.

- Counter interval reads, change request CR-1 (``trg_regs``, ``trg_counter``). Software reports traffic per
  interval, and a counter cleared only with rst_core_n, which also clears the flow table. COUNTER_CTRL at 0x48
  holds clear-on-read; with it set, a low-word counter read restarts that counter in the cycle of the read, and
  ID reads 0x54524732 ("TRG2"). The restart gates the counter's own low byte ahead of the low adder and its upper
  part ahead of the select, so the events' path through the low adder and the select keeps its depth, and the
  prepared upper increment needs no change (see *Esbjerg-TRG interface*, section Counters). Release 1.3 took
  the change into the signed-off layout of release 1.2 as a functional ECO (section Functional ECO). From release
  1.4 it is part of ``rtl/``, ``tb/`` and ``formal/`` themselves, and the flow builds the layout from that RTL.
- The lookup reads the program enables from ``step_enable``, which rises one cycle after an enabling PROG_CTRL
  write (``trg_program_store``, ``trg``). The enabling write also writes the last stage index, which L5 reads, while
  L6 read the enable register itself, so a descriptor whose L5 was the cycle of the write took the old index with
  the new enable and fired at once or started the program at the wrong stage (review row R11-1, section
  Configuration reads). Four flops.

Metal-only changes
==================

We take a small logic change into a signed-off layout in metal alone, on the spare cells that release 1.4 carries
(section Spare cells). No cell is moved, resized, added or
removed, and the fill stays as it is: only net connections, wires and vias change. The scripts are in
``eco/metal``; ``run.sh`` takes a start database, its slow SPEF and a change to a routed, extracted database, its
DEF, netlists and GDS.

The change
----------

A change is written at gate level, one statement a line:

- ``gate LABEL KIND PIN=NET ...`` adds a gate of a spare kind (``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``,
  ``or2``, ``aoi21``, ``oai21``, ``xor2``, the ``_slvt`` kinds, or ``flop``) and says where each pin goes.
- ``connect INST/PIN NET`` moves a pin of an existing cell onto a net.
- ``disconnect INST/PIN`` takes an output off its net. An input may not be left open; it is moved instead.

A net is ``net:NAME`` (an existing net), ``pin:INST/PIN`` (the net on that pin in the start database) or
``new:NAME`` (a net that the change creates). Names are the timer's. Every reference is resolved against the start
database before any edit, so the order of the statements does not matter.

Mapping
-------

``map.tcl`` lists the unused spares: those whose inputs all sit on their group's tie net and whose outputs are
open. Each added gate goes to the nearest unused spare of its kind, measured from the centroid of the pins that it
will connect: the driver of each net on its inputs, the loads of the net on its output, and the gates and pins
that the change puts on its new nets. A gate whose pins are all on new nets waits until a gate on them is mapped.
Every input of a gate must be connected by the change, so that none stays on the tie net by mistake.

A spare flop takes D and drives QN. It is not put on a scan chain: SI and SE stay on the group's tie net, and the
record says so. Its clock is the clk_core leaf net, within 30 um, whose latest sink arrival at SS lies nearest the
mean clock arrival of the registers ahead of its D and behind its QN, so that its paths see the skew of their
neighbours. A micron from the leaf's driver counts as a picosecond, and a leaf behind a clock gate is never
taken. With no such register, the nearest leaf serves. The floorplan check fails on a functional flop off the
chains, so a change that takes a flop needs that check told about it.

Spare gates and their tie nets are dont_touch, which odb enforces on every connection. The mapper clears the flag
for the edit and sets it again, so that no later repair sizes a used spare. A net whose pins differ from the
start's is a changed net: it loses its wire and is routed again whole. That includes the tie net of each group
that gave a spare.

Route
-----

We route only where the change is. ``window.py`` cuts a scratch DEF from the patched database: the die becomes a
window around the cells of the routed nets, 5 um wider on each side. The router takes no pin outside its die, so
the window grows to the cells across its edge, and the band that it gains is closed to routing, since the cells
beyond it are left out. The rows, tracks and supply wiring are cut at the edge, and a via array along a rail is
cut down to the cuts inside. The routed nets stay regular and unrouted. Every other net with a wire or a pin in
the window becomes special wiring, cut at the edge, so that the router neither rips it up nor moves it. The
router's global and detailed route then run on the window alone (``route.tcl``) and must end without markers.
``splice.py`` writes the routed nets' wiring into the patched database with odb's wire encoder; every other wire
stays as it was.

The router does not apply corner spacing and some end-of-line rules between its wires and special wiring, as the
CR-1 ECO found (review row R9-17). So the spliced database is checked by the router's own checker over the window
and a micron around it, and so is the start database, beside the route. The bare checker reports false markers
within about 40 nm of the lines of its tiles, every 7 gcells (3.99 um) from the die's origin; on release 1.3's
signed-off database every marker of two windows lay there. A marker of the spliced database counts if the start
does not have it and it lies away from those lines. Each one that counts becomes a keepout on its layer, its box
widened by 3 nm, in the next pass's window: the router then keeps its minimum spacing from the keepout, which
puts the new corner 21 nm from the kept one (the rule asks 20), and the kept wire stays as it is. The route fails
after four passes with markers left.

Sign-off's routing and DRC checks judge the result in the end. Its DRC runs on a sample of the die's 10 um
windows, which need not hold the change, so after the stream the flow's KLayout deck also runs on the start's and
the result's GDS clipped to the route's window and 2 um round it (``deck.py``). The released layout breaks some of
the deck's rules everywhere, as every block of the flow does; a new marker fails the stage only in a rule that the
start's clip keeps, and the others are listed.

We chose the window over the two routes of the CR-1 ECO, which work on the whole block:

- the route in place (release 1.3's ECO) took 32 minutes for the route and about 61 minutes from the start
  database to the GDS, since each of its router steps passes over the whole block;
- the guide trial, guides from a global route of the changed nets and the same route in place, took 36 minutes
  41 seconds for the route alone.

The scratch route itself costs little either way: its time follows the nets that it routes, not the area it
holds. On the trial below the five nets routed in 18 to 27 s a pass in a 15.2 x 13.6 um window (1.5 to 2.0 GB),
and in 42 s (3.8 GB) with the whole block in the scratch DEF, at 12 threads. We keep the window because it bounds
what can change to a box that the check then covers, and it halves the session's memory. The check of each
pass takes as long as its route, and the final stage (2 min 47 s) most of the whole.

Final stage
-----------

The routed database is saved as ``eco_route.odb`` in the build folder, and the flow's own final stage runs on it
with a stage name of ours (``STAGE=metal CORNER=slow``, then ``CORNER=fast``, ``flow/finish.tcl``): database,
DEF, both netlists, extracted parasitics and timing at SS and FF. The stream follows the Makefile's GDS rule.

Sign-off
--------

``signoff/trg-metal.toml`` judges the trial against release 1.4's signed-off database with a frozen table that
keeps the base layers (the same masters in the same places, fill included), ports, pins, outline and clock tree.
The change keeps the function, so equivalence compares with the release's synthesized netlist.

Trial
-----

On release 1.4's signed-off database (stage ``eco_swap``) at 12 threads, ``trial.sh`` rebuilt ``_69348_``, a
NAND2 in the next-state logic of counter 3 (its output feeds ``value_reg[2]``), from the AND2 and the inverter of
group g32, 1.7 and 0.4 um from their centroids. Five of 60,896 signal nets changed. The first pass left one new
corner-spacing marker against a kept wire and the second two; the third, with three keepouts, was clean. From the
start database to the GDS took 6 min 7 s (map 14 s, three route passes 2 min 50 s in all, final stage 2 min 47 s,
stream 16 s), against our target of 40 minutes. Setup slack through the gate's output net went from +731.3 to
+708.3 ps at SS and from +846.0 to +833.5 ps at FF in functional mode; the block's worst setup slack stayed at
+19.2 ps at SS. Sign-off's frozen check counted 0 cells added, removed, resized or moved and 5 nets rerouted,
and frozen, equiv, rtl, slack, routing, drc and lvs passed (``signoff/trg-metal.toml``). The deck over the
window (2 min 49 s) found two new markers, both in rules that the start's clip breaks too (M1.S.2 and V1.S.4),
and none in a rule that it keeps. A second run of the whole trial gave the same database, byte for byte.

Limits
------

- A changed net is routed again whole, so a long input net or a leaf clock net that a flop joins changes all of
  its wiring and its other loads' timing. Input nets of a few pins keep this small.
- Kept clock nets in the window lose their double-spacing rule there, as in the CR-1 ECO's scratch session: a
  routed net may pass a clock wire at minimum spacing.
- The router's window check sees only the window and a micron around it; a routed net reaches no further.

Functional ECO
==============

This section describes release 1.3. Its scripts and patch were removed from the tree when CR-1 went into the
RTL, and release 1.3 is rebuilt from its release commit (see the README).

Change request CR-1 (counter interval reads) is taken into release 1.2's signed-off layout as a functional ECO.
The start is release 1.2's signed-off database (stage ``eco_swap``, md5 2f04098587cd7d1dda74082a23b4308b). The
RTL, constraints and flow scripts of the tree stay those of release 1.2, so make rebuilds that database, and the
ECO stops if its md5 differs. The RTL, bench and proof changes of CR-1 are one patch (``eco/cr1.patch``) that make
applies to a copy of ``rtl/``, ``tb/`` and ``formal/``. The unchanged synthesis script turns the patched RTL into
a netlist for the four-state check. Equivalence is proved against release 1.2's synthesized netlist with the same
patch, because a flat resynthesis maps the unchanged CRC-32C trees differently and the check cannot decide two
XOR trees bracketed differently (review row R9-16); the rtl check compares the layout with the patched RTL.

No tool computes a functional patch, so the patch is derived from the RTL change by rule:

- The restart only gates operands. For each value bit of each counter, the loads of its flop output whose fan-out
  reaches only that counter's value registers move to a gated copy of the output, one OR2 of QN and the restart
  (the scan flops have QN only, so the gated value is QN or restart). Loads that reach the holding register, the
  prepared upper part, the all-ones flags, the read data or the next flop of the scan chain keep the flop output.
  A load whose fan-out reaches both kinds stops the script, since gating it would change the other register.
- New cells decode each counter's restart from the request registers (req, req_write, req_addr) and the
  COUNTER_CTRL flop, and make that flop's next state from req_wdata[0], the write decode and the core reset.
- Read data bits 0 and 1 (the ID and the COUNTER_CTRL read) and both status bits (0x48 answers ok) take one new
  gate each in front of their D pins.
- No start cell is removed, apart from filler under new cells. The script lists every cell it adds and every
  connection it moves.

Release 1.2's netlist gives about 11 x 48 OR2 cells, a decoder of about 30 cells, the flop, four read gates and
the restart buffers, about 600 cells, 1% of the block.

**Timing.** The events' path (``step_registered`` through the low adder to the select of 40 value registers)
keeps its cells. The value operand of the low adder and the kept upper part are one OR2 later, about 37 ps at SS,
against at least 272 ps of setup slack on those paths in release 1.2. The new paths start at the request registers
and pass the decoder, the restart buffers and the OR2 into the low adder and the select. Release 1.2's worst
counter path from a low-byte value register has 280 ps of slack, so the restart must reach its OR2 cells by about
620 ps at SS. That rules out a decode behind the holding-register load, which reaches the counters at 860 to
1,010 ps. Each request register therefore drives one new inverter (one new load on its start net), and the decoder
is two levels of new cells ahead of the restart buffers. Repair touches only new cells and nets, and the start cells
are fixed (dont_touch), so any sizing or buffering adds new cells. An upsized start cell would overlap its locked
neighbour. A start cell may change only by a threshold-voltage swap, which keeps its footprint. After routing, the
cells of every path under 25 ps of setup at SS go from LVT to SLVT, as release 1.2's swap did under 5 ps; on the
ECO's restart paths sign-off reads up to 18 ps less than the flow's timer (review row R9-18). Gating
the value registers' D pins instead would give the restart more room but would put one gate on the events' path,
which the change request rules out.

**Placement.** Each new cell is placed at the centre of its pins and legalized with every start cell locked. The
filler under it is removed, taps stay, and the gaps next to new cells are filled again. The COUNTER_CTRL flop
takes the clk_core leaf net of the response registers next to it, so no tree is rebuilt, and joins the
clk_core scan chain whose hop passes nearest to it. The scan flops invert, and the flow set each chain's output
polarity from its length, so an inverter follows the new flop in the chain. The chain report is rewritten, and
the scan flush check runs with the new length.

**Routing.** The router of the flow, run on a routed database as it stands, rips up and routes again every net
in each of its workers in its first iteration, so it also moves neighbours and clock trunks whatever their wire
type, and the block's earlier incremental routes stopped on pins without access points at worker edges, ran out
of memory or did not converge. The ECO therefore routes in two parts.

First, in a scratch session built from the patched DEF, every net whose pins did not change becomes a special
net whose shapes are special wires, and the changed nets are routed globally and in detail. Held clock nets lose
their double-spacing rule there. Start wires on M2 that crossed filler sites now cross new cells and block the
access to their pins, so those nets are routed with the changed nets in that session, and a start net in the
markers of that first pass is routed again in a second pass, which must end clean. Their wiring is spliced into
the patched DEF. The router checks corner spacing and end-of-line rules against special wiring only in part, so
that wiring would leave markers against kept wires (review row R9-17); it is not kept but becomes the guides of
the second part.

Second, the patched database, with the changed nets unrouted and every start wire in place, is routed in place in
single router steps. The first step is incremental (ripup mode 3): it routes the open nets and rips up a routed
net only where it must. Each later step rips up only the nets in markers (ripup mode 0), until none is left, and
the route stage fails if any is. Every net's guides are the gcells of its wiring in the spliced DEF, so a net
that the router rips up is routed again along its own path. A pin that the router finds without an access point
(DRT-1231) routes its net again too: ``eco/cr1_route_pins.txt`` lists those found so far, and the make rule adds
a new one and starts the route again. Every start net that the router rips up counts towards the 5% target. Fill
changes only where new cells sit.

**Targets.** Our own targets for the ECO are that no start cell moves, that fewer than 5% of the block's nets are
routed again, and that the ECO runs from the start database to its GDS in under 40 minutes at 12 threads (release
1.2's ECO route took 1 h 4 min). Sign-off judges the ECO database against the start with a frozen table that keeps
ports, pins, pin order, outline, placement and clock tree, except the new flop; removed filler is not counted as a
change.

Known limitations
=================

The following cases are not handled by this RTL and stay open.

- Divider in a four-state netlist simulation. With rst_core_n low from power-up, every signal of the reset
  controller goes from unknown to a fixed value and keeps it, so in the cell models a hold that ends on its own is
  never seen high, and the divider stays unknown. The RTL clears it through the hold. The four-state check of a
  netlist therefore starts the two divider flops at each of their four states, as silicon powers them up, and
  holds them there until the hold flops are known.
- Lost parser edges. A bank serves at most half a descriptor a cycle, so a burst of descriptors that hash to one
  bank can fill an intake queue, and par_ready is then low for one par_clk edge, or for more after a longer burst
  (two in a row about once in 40 million clk_core cycles at depth 4). A cycle model written from the RTL's rules
  fills a queue of depth 6 with 17 descriptors for bank 3 in 32 cycles. Under uniform hashing the
  rate is about one lost edge in 10 to 30 million clk_core cycles at depth 6, against 15 to 25 in 10 million at
  depth 4 (record intake-depth). No finite depth keeps par_ready high under random hashing. The throughput
  of 1,000 descriptors a 1,000 cycles still holds.
