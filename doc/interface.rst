======================
Esbjerg-TRG interface
======================

The trigger engine takes packet descriptors from two parser ports, looks up the state of each packet's flow in a
table of 4,096 flows, advances the flow through a trigger program and sends a fire record to the capture controller
when a program completes. Programs, the aging limit and the counters are reached through the register ring. This
document gives what is seen at the ports and registers, and it is the reference for the testbench and the reference
model. The structure behind it is in *Esbjerg-TRG plan*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 20 20 26

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - clk_core
     - in
     - 1
     - 1.0 GHz
     - south, middle
     -
   * - clk_ring
     - in
     - 1
     - 100 MHz, asynchronous
     - south, middle
     -
   * - scan_clk
     - in
     - 1
     - 100 MHz, shift mode
     - south, middle
     -
   * - rst_core_n
     - in
     - 1
     - asynchronous, active low
     - south, middle
     -
   * - rst_ring_n
     - in
     - 1
     - asynchronous, active low
     - south, middle
     -
   * - test_mode
     - in
     - 1
     - static
     - south, beside the clocks
     -
   * - scan_en
     - in
     - 1
     - static
     - south, beside the clocks
     - held high in shift
   * - scan_in
     - in
     - 10
     - scan_clk
     - south, beside the clocks
     - 3.0 ns in (shift)
   * - scan_out
     - out
     - 10
     - scan_clk
     - south, beside the clocks
     - 3.0 ns out (shift)
   * - par_clk
     - out
     - 1
     - clk_half forwarded, 500 MHz
     - west, middle
     -
   * - par0_valid, par0_desc
     - in
     - 1, 160
     - par_clk
     - west, upper half
     - 800 ps in
   * - par0_ready
     - out
     - 1
     - par_clk
     - west, upper half
     - 900 ps out
   * - par1_valid, par1_desc
     - in
     - 1, 160
     - par_clk
     - west, lower half
     - 800 ps in
   * - par1_ready
     - out
     - 1
     - par_clk
     - west, lower half
     - 900 ps out
   * - cap_clk
     - out
     - 1
     - clk_qtr forwarded, 250 MHz
     - east, lower half
     -
   * - cap_valid, cap_data
     - out
     - 1, 64
     - cap_clk
     - east, lower half
     - 2.2 ns out
   * - cap_ready
     - in
     - 1
     - cap_clk
     - east, lower half
     - 2.0 ns in
   * - ring_in_valid, ring_in_data
     - in
     - 1, 48
     - clk_ring
     - north, west end
     - 4.5 ns in
   * - ring_out_valid, ring_out_data
     - out
     - 1, 48
     - clk_ring
     - north, west end
     - 4.5 ns out

- A budget is the external delay that the block allows, counted from the clock at its pin (par_clk and cap_clk at
  their pins). Minimum external delays are zero. The block meets them at SS (0.63 V, 100 C) with 5% OCV, 3% of
  the period as setup uncertainty (30 ps on any crossing with clk_core) and 8 ps hold uncertainty.
- par_ready, cap_valid, cap_data, ring_out_valid and ring_out_data come straight from flops on their port clocks.
- The divided clocks are synchronous to clk_core, with rising edges aligned.

Parser ports
============

A descriptor is transferred at a rising edge of par_clk at which parN_valid and parN_ready are both high.
parN_ready comes from a flop on clk_half and does not depend on parN_valid. While it is high the port's intake queue
has room for a transfer at the next edge. The queue depth is INTAKE_DEPTH, a synthesis parameter between 4 and 12,
which is 6 in this design. The ready flop takes the read position as it stood one clk_core cycle before its edge,
so an entry freed in the core cycle just before a par_clk edge is counted at the next one. The block places no
condition on parN_valid or parN_desc between transfers.

With both ports transferring at every par_clk edge and uniformly hashed flows, the block accepts 1,000 descriptors
a 1,000 clk_core cycles, whatever share of the descriptors fires. par_ready can still be low for one or more
par_clk edges in a row after a burst of descriptors that hash to one bank. With uniform hashing this happens about
once in 10 to 30 million clk_core cycles, and no intake depth prevents it. Descriptors of one port are looked up in the order of
acceptance. Under contention a descriptor reaches L6 at most 203 clk_core cycles after its transfer, against 6
without contention (*Esbjerg-TRG plan*, sections Pipeline and Latency under contention).

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 20 25 55

   * - bits
     - field
     - notes
   * - 31:0
     - src_addr
     -
   * - 63:32
     - dst_addr
     -
   * - 79:64
     - src_port
     -
   * - 95:80
     - dst_port
     -
   * - 103:96
     - protocol
     -
   * - 111:104
     - tcp_flags
     -
   * - 127:112
     - length
     - bytes
   * - 159:128
     - timestamp
     - ns

The key is bits 103:0, already normalized by the parser so that both directions of a flow give the same key.

Capture port
============

A record is transferred at a rising edge of cap_clk at which cap_valid and cap_ready are both high. cap_valid and
cap_data hold until the transfer, except in a core reset (see Resets). cap_valid is low from the reset until the
first record arrives. Records leave in the order in which they entered the fire queue, at most one per cap_clk
cycle.

.. list-table:: Fire record
   :header-rows: 1
   :widths: 20 25 55

   * - bits
     - field
     - notes
   * - 31:0
     - hash
     - CRC-32C of the flow's key
   * - 33:32
     - program
     - the program that fired
   * - 63:34
     - timestamp
     - bits 29:0 of the firing descriptor's timestamp

Register ring
=============

Flits move one node a clk_ring cycle. ring_out is registered and follows ring_in by one clk_ring cycle. The flit
registers have no reset and load in each cycle.

.. list-table:: Flit
   :header-rows: 1
   :widths: 20 25 55

   * - bits
     - field
     - notes
   * - 1:0
     - op
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 7:2
     - hop
     - requests: nodes still to pass. Responses: status
   * - 15:8
     - addr
     - register address
   * - 47:16
     - data
     - write data, read data, or 0

.. list-table:: Response status
   :header-rows: 1
   :widths: 15 25 60

   * - hop
     - status
     - meaning
   * - 0
     - ok
     - done, read data in data
   * - 1
     - not ready
     - the node or the core is in reset, or the table clear runs. Nothing was done
   * - 2
     - busy
     - another request is pending at the node, or the write was refused by the program change rules. Nothing was
       done
   * - 3
     - error
     - unmapped address, or a write to a read-only register. Nothing was done

The node handles flits as follows:

- A request with hop not zero leaves with hop minus one. A response leaves unchanged. An empty slot (valid low)
  leaves empty unless the node places its response in it.
- A request with hop zero is for this node. The node's number is its position on the ring, so there are no strap
  pins.
- Such a request is replaced in its own slot by a response with status not ready while the node is in reset or the
  core is not ready as the node sees it. It is replaced by a busy response while a request is pending or its
  response waits for a slot. Otherwise it is taken, its slot leaves empty and the request is passed to the core.
- A response made by the node has op equal to the request's op plus two, the request's addr, the status in
  hop[1:0] with hop[5:2] = 0, and data equal to the read data for an ok read, else 0 (writes and every status other
  than ok).
- The core answers a taken request within four clk_ring cycles (five if a synchronizer resolves late), and the
  response leaves in the first empty slot after that. The node answers one request at a time.
- If the core stops being ready while a request is pending, the request is abandoned with a not ready response.

Registers
=========

Addresses are 8 bits, data 32 bits. Bits not listed read 0 and are ignored on write. The RW fields read back
as written, including STAGE bit 47 and a SWEEP_INTERVAL of 0, with two exceptions. AGING_LIMIT bit 15 reads 0, and
a SWEEP_INTERVAL above 262,000 reads 262,000.

.. list-table::
   :header-rows: 1
   :widths: 13 17 8 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00 to 0x3F
     - STAGE[p][s]
     - RW
     - 0
     - address p*16 + s*2 + h. h = 0 holds stage bits 31:0, h = 1 holds bits 47:32 in data[15:0]
   * - 0x40 to 0x43
     - PROG_CTRL[p]
     - RW
     - 0
     - [0] enable, [6:4] last stage index, [8] draining (read only)
   * - 0x44
     - AGING_LIMIT
     - RW
     - 0x7FFF
     - [15:0] in time units. Bit 15 is ignored and reads 0
   * - 0x45
     - SWEEP_INTERVAL
     - RW
     - 122,070
     - [19:0] clk_core cycles between sweep visits. 0 counts as 1. A field value above 262,000 stores 262,000
       (see Expiry sweep)
   * - 0x46
     - STATUS
     - RO
     -
     - [0] table clear in progress, [1] fire queue full, [5:2] programs draining
   * - 0x47
     - ID
     - RO
     - 0x54524732
     - "TRG2": the block that has COUNTER_CTRL. Release 1.2 and earlier read 0x54524731 ("TRG1")
   * - 0x48
     - COUNTER_CTRL
     - RW
     - 0
     - [0] clear-on-read (see Counters)
   * - 0x80 to 0x95
     - COUNTER[i]
     - RO
     - 0
     - address 0x80 + 2i + h, see Counters

Addresses 0x49 to 0x7F and 0x96 to 0xFF answer error on read and on write. A write to STATUS, ID or a counter
(0x46, 0x47, 0x80 to 0x95) answers error and changes nothing. A write to COUNTER_CTRL is always done and answers ok:
it is not a program register, so the program change rules do not apply to it. STATUS[0] cannot be read as 1, because the node
answers not ready during the clear.

.. list-table:: Stage word (48 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - notes
   * - 7:0
     - flags value
     -
   * - 15:8
     - flags mask
     -
   * - 17:16
     - length compare
     - 0 any, 1 length <= bound, 2 length >= bound, 3 length == bound
   * - 31:18
     - length bound
     - compared with the 16-bit length, zero extended
   * - 47:32
     - window
     - time units. Bit 47 reads back as written but counts as 0, so a window is at most 32,767

A stage matches a descriptor when (tcp_flags & mask) == (value & mask) and the length compare holds.

Stage words are read at L4 and L5, the last stage index and AGING_LIMIT at L5, and the enable at L6 (see
*Esbjerg-TRG plan*, sections Pipeline and Configuration reads). Sweep visits read them as descriptors do. A write
is counted from the clk_core cycle in which its request reaches the core, and two writes reach the core at least
one clk_ring cycle apart, since the node handles one request at a time.

- A PROG_CTRL write that clears enable takes effect from the descriptor whose L6 comes in the cycle after the
  write. A disabled program's stage words and last stage index are not used, so a descriptor that reads the old
  index with the new enable behaves as under the new values.
- A PROG_CTRL write that sets enable takes effect one cycle later, from the descriptor whose L6 comes two cycles
  after the write, which is the first descriptor to read the new last stage index at L5. A descriptor whose L5 is
  the cycle of the write reads the old index and the old enable.
- An AGING_LIMIT write takes effect from the descriptor whose L6 comes two cycles after the write.
- Stage words change only while their program is disabled and not draining.

Each descriptor and sweep visit therefore uses the stage words, last stage index and enable of one configuration.
Seen from the ports, a descriptor accepted after the write's response has left the node uses the new values, and
one accepted earlier may use the old or the new ones.

Program change
--------------

- A STAGE write to program p, or a PROG_CTRL[p] write that sets enable, is done only while p is disabled and not
  draining. Otherwise it answers busy and nothing is written.
- A PROG_CTRL write with enable 0 is always done and writes the last stage index. Draining is set only if p was
  enabled. On a program that is already disabled it leaves draining as it is.
- Draining clears at the second end of a sweep pass after the disable, so a whole pass has started and ended in
  between. A pass that ends in the cycle of the disable counts as before it. Draining reads 0 from the cycle in
  which the last visit of that pass is in L6. This takes between one and two passes.
- An active flow of a disabled program returns to idle at its next hit or sweep visit, so after the drain no flow
  holds program p.

The intended order is to disable, wait for draining to clear, write the stages and the last index, and enable.

Counters
--------

Counters are 48 bits and count modulo 2^48. They clear with rst_core_n and, with clear-on-read set, restart at a
low-word read. A read of the low word (h = 0) returns bits 31:0 and copies bits 47:32 into the counter's holding
register in the same cycle. A read of the high word (h = 1) returns the holding register in data[15:0], so a low
read followed by a high read gives one consistent value. The holding registers reset to 0, and only a low-word read
that the core performs loads them. The core answers every low-word counter read ok, although a reset between
request and response can keep that answer from reaching the ring (see below).

Interval reads (change request CR-1). With COUNTER_CTRL[0] (clear-on-read) set, a low-word read of COUNTER[i] that
the core performs returns bits 31:0 and loads the holding register with bits 47:32 exactly as above, and in the same
cycle the counter restarts: after that cycle it holds exactly the events presented to it in that cycle (0 to 10).
The core performs every low-word counter read that the node passes to it, and the node answers it ok unless a reset
comes between (below). So every
event is in exactly one interval, and at any time the sum of all interval values read (each low word with its high
word) plus the counter's present value equals the count of events since rst_core_n, modulo 2^48, with nothing lost
or counted twice. This holds also when a clearing read meets the largest step, ten drops in one cycle: those ten
are the new interval's first events. A high-word read never clears. With COUNTER_CTRL[0] clear, the counters behave
exactly as in release 1.2. A write to COUNTER_CTRL takes effect for low-word reads whose request reaches the core
in the cycle after the write or later; the node answers one request at a time, so any read sent after the write's
response sees the new value.

One case loses an interval: a ring reset (rst_ring_n) between a clearing read's request and its response. The node
then drops the pending request without a response (see Resets). If the node had already passed the request to the
core, the core has performed the read and restarted the counter, and the events counted up to that read are in no
interval that software sees. If the reset came first, nothing was performed. Software sees no response in either
case and cannot tell them apart, so the sum identity falls short by exactly one interval or by none, and nothing is
counted twice.

A core reset clears every counter and holding register and returns COUNTER_CTRL to 0, so later low-word reads do not
clear and a high-word read returns 0 until the next low-word read. A clearing read that the core performed just
before the reset may be answered not ready. Software that reads intervals therefore reads COUNTER_CTRL back after
each round of interval reads. If it reads 0, a core reset has come since it was set, and software writes it again and
starts its sums anew, since the count since reset then starts from the core reset.

Each counter prepares its upper 40 bits incremented in registers from byte-wise all-ones flags, and these are exact
again two cycles after any change of the upper part, while the low byte can wrap at most once in 25 cycles (it
grows by at most 10 a cycle). A restart is such a change: it sets the upper part to 0 and the low byte to the
cycle's step, at most 10, so the low byte needs at least 25 more cycles to wrap, by which time the prepared values
are exact again. A restart in the cycle of a wrap, or within two cycles after one, is covered the same way, since
the restart overrides both the wrap and the stale prepared value. The restart acts on the counter's own low byte
and upper part and does not change the path of the events through the low adder and the select. The register
proof counter_read (see *Esbjerg-TRG plan*, section Verification) checks this from a free start state with a
restart at every low-byte value.

Each event is counted in the cycle in which it is presented to the counter. A descriptor is counted when it leaves
the intake queue, not at its transfer, so while traffic runs a read lags the transfers at the port by the
descriptors still queued. Hits, allocations, aged replacements, collisions and fires are counted as the descriptor
leaves L6, drops in the cycle in which the staged records are dropped.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - i
     - address
     - counts
   * - 0
     - 0x80
     - descriptors of port 0 taken into the pipeline
   * - 1
     - 0x82
     - descriptors of port 1 taken into the pipeline
   * - 2
     - 0x84
     - hits
   * - 3
     - 0x86
     - allocations (an invalid way or an aged way taken)
   * - 4
     - 0x88
     - aged replacements
   * - 5
     - 0x8A
     - collisions
   * - 6 to 9
     - 0x8C to 0x92
     - fires of program 0 to 3, including records later dropped
   * - 10
     - 0x94
     - fire records dropped

Events of one counter in the same cycle add up. Sweep visits move no counter.

Lookup
======

- The hash is the CRC-32C of the 13 key bytes (polynomial 0x82F63B78 reflected, initial value and final XOR
  0xFFFFFFFF), byte 0 first with byte i = desc[8i+7:8i], each byte least significant bit first. The check value of
  ASCII "123456789" is 0xE3069283.
- bank = hash[2:0], set = hash[10:3], tag = hash[31:11]. Eight banks of 256 sets, two ways a set.
- A set word is {way1, way0}, way 0 in bits 63:0.

.. list-table:: Way (64 bits)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - notes
   * - 63
     - valid
     -
   * - 62
     - stale
     - set by the sweep
   * - 61:41
     - tag
     -
   * - 40:39
     - program
     -
   * - 38:36
     - stage
     - 0 idle. An active flow at stage s (1 to 7) waits for stage s of its program
   * - 35:20
     - stage time
     - time units
   * - 19:4
     - last seen
     - time units
   * - 3:0
     - reserved
     - 0

A descriptor with time field t goes through these steps on its set:

#. hit[w] = valid[w] and tag[w] == tag. A hit takes way 0 if hit[0], else way 1, and counts a hit.
#. On a miss the descriptor takes an invalid way (way 0 first), which counts an allocation. Else it takes an aged
   way, the older one if both are aged (larger age, way 0 on equal ages), which counts an allocation and an aged
   replacement. Else it counts a collision and the set is unchanged.
#. An allocated way gets valid 1, stale 0, the tag, program 0, stage 0, stage time t and last seen t, whatever
   the old times.
#. A hit on a stale way clears stale, and the flow is treated as idle.
#. An active flow whose program is disabled, or whose age(t, stage time) exceeds the window of its program and
   stage, becomes idle and is tried again as idle with this descriptor.
#. An active flow at stage s of program p within its window: if the descriptor matches stage s and s is the last
   stage of p, it fires with program p and returns to idle, and the descriptor starts no program. If it matches and s is not the last, the stage becomes
   s+1 and the stage time t. Without a match nothing changes.
#. An idle flow starts the lowest enabled program whose stage 0 matches. If that program's last stage index is 0 it
   fires at once and stays idle, else it takes program p, stage 1 and stage time t.
#. Last seen becomes t on every hit or allocation.

A way that returns to idle gets stage 0 and keeps its program and stage time, which have no effect on an idle way.
Stored times of a hit follow the rule in Time.

Time
====

- The time field of a timestamp is bits 29:14, a unit of 16.384 us. The 16-bit span is 1.074 s.
- Timestamp bits 31:30 have no effect.
- The current time is a 32-bit count in ns on clk_core, 0 after reset. It takes the timestamp of each descriptor
  that enters L1, forwards or backwards (pipeline 1's when both enter in one cycle), and otherwise advances by one a
  clk_core cycle.
- age(t, s) = (t - s) mod 2^16. An age of 65,532 or more (within R = 4 units below zero) counts as 0. R is the
  disorder allowed between the two ports.
- A descriptor's ages use its own time field. The sweep's ages use the current time's field.
- On a hit a stored time never moves backwards. When it would be set to t while age(t, old) is 0, the old value
  stays. An allocation writes t outright.
- Expired: active, and age(t, stage time) exceeds the window of (program, stage). Aged: stale, or age(t, last seen)
  exceeds AGING_LIMIT.
- Windows and the aging limit are at most 32,767 units, half the span.

Expiry sweep
------------

A background sweep visits each set of each bank, one visit every SWEEP_INTERVAL clk_core cycles, 2,048 visits a
pass. At the reset value a pass takes 2,048 x 122,070 ns = 0.25 s. A pass starts at bank 0, set 0 after reset and
visits the eight banks in turn for each set. A visit becomes pending in the cycle after its interval ends and waits
at L2 for a cycle in which a pipeline has no descriptor waiting or is held by the staging buffer, on a bank that no
write-back or descriptor takes in that cycle. It then updates the set like a descriptor. No visit runs during the
table clear.

A visit that is still pending after 16 cycles at L2 goes ahead of the pipelines, in the first cycle in which no
write-back takes its bank. A descriptor that asks for that bank in that cycle waits at L2, as in a bank conflict.
When both pipelines have a descriptor waiting and neither is held, the visit takes the L3 slot of the pipeline
whose descriptor asks for its bank, or pipeline 0's if both or neither do, and that descriptor also waits that
cycle. A write-back takes a bank for at most five cycles in a row, so every visit is granted at most 21 cycles after
it becomes pending. The interval counter runs on while a visit waits. A visit still pending when the next interval
ends is merged with it and keeps its wait, which can happen only with a SWEEP_INTERVAL below 22.

Only valid ways are changed. For each:

- an active way whose program is disabled, or whose age(now, stage time) exceeds 32,771 units, goes to stage 0,
- a way whose age(now, last seen) exceeds 32,771 units gets stale set.

The threshold is half the span plus R. A way that the sweep changes is therefore already expired or aged for any
descriptor, whose time is at most R below the current time, and the sweep does not change any result.

Between passing the threshold and reaching 65,532 a way's age takes 32,760 units (0.537 s), and the sweep must visit
the way within that time. A pass must therefore take at most 0.537 s, which keeps SWEEP_INTERVAL at or below
262,000 (2,048 intervals of 262,000 cycles and the 21 cycles of a visit's wait take 0.5366 s). The program store
therefore saturates the field. A write whose bits 19:0 exceed 262,000 stores 262,000. Bits 31:20 of the write are
ignored as in every register, so a write of 0x0010_0000 stores 0, which counts as 1. These times are timestamp
time. With timestamps that advance faster than one ns a clk_core cycle, SWEEP_INTERVAL must be shortened in
proportion.

Fire path
=========

- A fire record goes into a ten-entry staging buffer, which moves one record a cycle into the 64-entry fire queue.
  While the fire queue is full, all records in the staging buffer are dropped in that cycle and counted.
- A record is dropped only while the fire queue is full. Behind the queue the record at the RAM output and the one
  on cap_data are held as well, so with cap_ready low the block keeps 66 records before it drops.
- Both pipelines hold before the bank request only when the staged records, the records that descriptors past
  the bank request can still bring, and two more could exceed 14 with one record drained a cycle. The staging
  buffer therefore never overflows, and the hold does not lower the throughput of a fire storm (see *Esbjerg-TRG
  plan*, section Fire staging).
- STATUS[1] shows the fire queue full, that is 64 records waiting in the queue RAM.

Resets
======

Cycles after a change of rst_core_n, rst_ring_n or test_mode are counted in edges of the named clock from the
first edge after the change.

Each reset clears only the domains it belongs to. Both pins are asynchronous, active low and synchronized inside,
and the clocks of the domains must run while they are low.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum low time
     - clears
   * - rst_core_n
     - 16 clk_core cycles
     - intake queues, pipelines, staging buffer, fire queue, capture port, counters, current time and sweep position.
       The program store and registers return to their reset values. Then the table clear invalidates all 4,096
       ways in 256 clk_core cycles
   * - rst_ring_n
     - 4 clk_ring cycles
     - ring node control: the pending request and a response waiting for a slot

rst_core_n alone leaves the ring node forwarding flits, and rst_ring_n alone leaves the lookup, parser and capture
traffic and the registers untouched.

par_clk and cap_clk run through a core reset except for one pause at its start. Counting clk_core edges from the
fall of rst_core_n, the edges 9 to 12 carry no rising edge of either clock, and both restart together with a rising
edge at edge 13 (one edge later each if the synchronizer resolves late). A cap_clk high phase in progress completes,
low phases are stretched, and no phase or period is shorter than in normal running. At the minimum low time of
rst_core_n, par_clk has at least six and cap_clk at least three rising edges between the pause and the release of
their domains.

Transfers at the edges of a reset
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - port
     - pin falls
     - pin rises
   * - parser (rst_core_n)
     - A transfer at a par_clk edge up to 6 clk_core cycles after the fall can still complete. Its descriptor, and
       any descriptor not yet taken into L1, is discarded with the queue and never counted. Later edges see
       par_ready low
     - par_ready stays low through the table clear and rises between 256 and 270 clk_core cycles after the pin
       rises
   * - capture (rst_core_n)
     - cap_valid falls at a cap_clk edge at most 8 clk_core cycles after the fall, also without a transfer. A
       transfer at that edge or an earlier one completes. The record still offered and the records in the queue
       are lost
     - cap_valid stays low until a new record reaches the queue, which cannot happen before the clear ends
   * - ring (rst_core_n)
     - Requests for the node answer not ready once the node sees the core not ready, at most 3 clk_ring cycles
       after the eighth clk_core edge after the fall. A pending request is abandoned with not ready. A request that the core performed before its reset may answer ok or not ready, and either
       way the registers hold their reset values afterwards
     - Requests answer not ready until the clear has ended and the node has seen it, at most 3 clk_ring cycles
       later
   * - ring (rst_ring_n)
     - Flits for other nodes pass as in normal running. Requests for the node answer not ready in their own slot from at most
       3 clk_ring cycles after the fall. A pending request is dropped without a response, although the core may
       still perform it, and a waiting response is lost. For a clearing counter read (see Counters) the counter
       may then have restarted, and that interval is lost: the one case in which an interval can be lost
     - Requests for the node answer not ready for at most 3 clk_ring cycles after the pin rises and are served after
       that

Test mode
=========

- test_mode is static within a mode. In functional mode test_mode and scan_en are low.
- Entry: when test_mode rises, each clock domain takes scan_clk through its mux at once. The divider is held three
  to five clk_core cycles later and is at zero one cycle after that at most, so par_clk and cap_clk are low from
  then on, provided clk_core runs.
- Shift: with scan_en high, ten chains shift on the rising edge of scan_clk from scan_in[i] to scan_out[i]. No chain
  crosses a clock domain.
- Exit: scan_clk is held low and test_mode falls. The muxes return to the functional clocks while the divided clocks
  are low. The divider restarts three to five clk_core cycles later, and its first edge falls on a clk_core edge.
- Shift leaves every register on the chains, the reset sequencer's included, in the state shifted in. The divider,
  its reset hold flops and the test_mode synchronizer are not scanned, but rst_core, which starts the reset hold,
  comes from a scanned register. After test_mode falls the sequencer can therefore run a core reset sequence of its
  own while rst_core_n stays high. par_clk and cap_clk then pause once as at a core reset: a low phase is held for
  up to the four cycles of the reset hold, both clocks restart together, and every edge stays on a clk_core edge.
  The pause starts within the first 20 clk_core cycles after test_mode falls, because a sequencer that starts such a
  sequence reaches its reset state by the fifth edge. A pause that overlaps the restart above delays the first
  divided edge.
- Functional use after test mode begins with both resets, rst_core_n and rst_ring_n applied after test_mode has
  fallen. Until then the state of the block and its ports is the one left by the shift.
- The parser and capture ports have no defined behaviour in test mode.
- rst_core_n and rst_ring_n may be at either level in test mode.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - same flow on both ports in one cycle
     - Both go to one bank, which takes one a cycle. The order between the ports is free, and the second sees the
       first's update. Within a port the order is kept
   * - two flows in one set
     - As above. The later one sees the earlier one's update, so with both ways live and not aged a new flow counts a
       collision
   * - same flow in consecutive cycles, on one port or alternating ports
     - Each descriptor sees all updates of the descriptors accepted before it on its port, and of those processed
       before it from the other port
   * - ring write to STAGE or PROG_CTRL enable of a program that is enabled or draining
     - busy, nothing written, descriptors unaffected
   * - ring write to AGING_LIMIT or SWEEP_INTERVAL while descriptors use it
     - done. A descriptor in flight uses the old or the new value (free), and one accepted after the response uses
       the new value
   * - program disabled while its flows are active
     - done. A descriptor in flight may still advance or fire under the program (free). Later descriptors of those
       flows find them idle
   * - sweep visit and a descriptor on one set
     - The bank serializes them in either order, with the same result for the descriptor and the set
   * - both pipelines fire in one cycle
     - pipeline 0's record is staged, queued and delivered first. With the fire queue full both are dropped and
       counted
   * - counter read in the cycle in which it counts
     - The read returns the value before that cycle's increment, and the increment is kept
   * - second request for the node while one is pending or its response waits for a slot
     - busy response in the second request's slot
   * - ring request during either reset or the table clear
     - not ready response in the request's own slot
   * - write-back and a read on one bank in one cycle
     - The write goes first and the read waits at L2. Only the latency is visible
   * - sweep visit pending for 16 cycles and descriptors waiting at L2
     - The visit goes first in the first cycle in which no write-back takes its bank. A descriptor for that bank
       waits the cycle, and with both pipelines waiting so does the descriptor whose L3 slot the visit takes (see
       Expiry sweep). Only the latency is visible, one cycle for each descriptor that waits
   * - both pipelines load a descriptor into L1 in one cycle
     - the current time takes pipeline 1's timestamp
