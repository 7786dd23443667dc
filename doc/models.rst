Protocol models
===============

The flow-state banks are shared by two lookup pipelines and the expiry sweep, and every lookup is a
read-modify-write whose read and write are six cycles apart. Two Murphi models check the bank protocol
and the pipeline that implements it before the RTL is written. ``make model`` builds and runs them with
rumur (Debian package ``rumur``). The target installs nothing, stops with a message if rumur or a C
compiler is missing, and fails when any run reports an error. It is not part of CI. Verifiers, logs and
counterexample traces are written to ``build/model/``.

Both models use the timing of the plan (Pipeline). A descriptor granted at L2 in cycle g has its SRAM
read in g+1, its read data in g+2, its history lookup (L5) in g+3 and its update (L6) in g+4. The update
sits in the L7 register in g+5, which also loads the bank input register, and the SRAM write happens in
g+6. With the optional read-data register every step from L4 on moves one cycle later.

Set values
----------

Neither model carries real flow state. A copy of a set (the SRAM word, read data in a pipeline, an
update record, write data) is stored as the number of updates it lacks, per way. An update at L6 resets
its own output to zero and adds one to every other copy of that set. The data checks then become simple:

- the value that L6 updates must lack nothing (each update is applied on the newest value)
- a write-back must not lack anything that the SRAM word already has (write-backs land in read order)
- when no update of a set is between L6 and its SRAM write, the SRAM word lacks nothing (no update is
  lost)

An update cannot be applied twice in this form, because after the grant a descriptor only shifts one
stage a cycle and passes L6 exactly once. The sweep's update counts as a change to both ways.

Bank protocol model
-------------------

``model/bank_protocol.m`` has one bank holding one set with two flows, and three requesters: pipeline 0,
pipeline 1 and the sweep. It is the smallest size at which requests collide on a set. After a grant, a
read-modify-write is a transaction with its own state, kept in grant order, and exchanges these messages:

.. list-table::
   :header-rows: 1

   * - message
     - from, to
     - sent
     - arrives
   * - read command
     - arbiter, bank input register
     - grant (L2)
     - next cycle
   * - read data
     - bank, transaction
     - SRAM read
     - next cycle (two with the read-data register)
   * - update record
     - transaction, update history
     - L6
     - next cycle, visible as the L7 register
   * - write-back
     - transaction, bank input register
     - L6
     - two cycles later

The arbiter learns of a write-back one cycle before it loads the bank input register, as the plan's
registered write-back banks do. Messages due in one cycle are taken in grant order. Their handlers
share only the bank input register, and that register rejects a second load whichever comes first.

A message that the receiving state does not expect stops the run:

- a read command or write-back while the bank input register is already loaded for that cycle
- read data for a transaction that is not waiting for it
- a write-back from a transaction that has not updated
- a write-back that lands ahead of an older read
- two update records for one bank in one cycle
- L5 without read data, or L6 without a merged set

The model checks ownership, data, order and progress:

- **Ownership.** A transaction that read while older transactions on the set were still open (read
  done, write-back not landed) must take its input from an update record, from the L5 history or the L6
  bypass. Otherwise two read-modify-writes are open on the set without forwarding between them.
- **Data.** The value updated at L6 is the newest.
- **Order.** Write-backs land in grant order and never replace a newer value.
- **Progress.** A pipeline request waits at most 8 cycles at L2 and a sweep request at most 9. Exceeding
  either limit is an error. Rumur also reports any state without a successor.

Pipeline model
--------------

``model/pipeline.m`` runs L2 to L8 of both pipelines cycle by cycle, with two banks of one set each.
Both pipelines can then be granted in one cycle, and their update records meet in the history. The
model holds the plan's tables and nothing more:

- the L2 request of each pipeline, the only place where anything waits
- the stage registers L3 to L7 (kind, bank, way, read data or new set value)
- the bank input registers (idle, read, or write with its data) and the SRAM words
- the update history, four cycles of both pipelines. The newest cycle is the L7 register itself, and
  three older copies follow it.
- the write-back banks of the next cycle, registered from L6 for the arbiter
- the round-robin pointer, the sweep request and its bank
- the fire staging buffer occupancy, which drives ``l2_hold``

L5 takes the newest record of its bank and set from the history, or the read data if there is none. L6
takes the record in either pipeline's L7 register if it matches, and otherwise L5's choice. The model
also checks that at most one record of one age matches a set, and that the registered write-back banks
agree with L7.

Only the stalls and bypasses of the plan are present:

- write-backs first
- round robin between pipelines that want the same bank
- the sweep in an empty L2 slot on a free bank, at the lowest priority
- ``l2_hold`` while more than two records are staged
- the L6 bypass

Every descriptor fires at L6, which is the heaviest load on the staging buffer. The buffer drains one
record a cycle.

The full model runs past five minutes, so ``make model`` runs it in two parts:

- **Set values** (``CHECK_DATA``). Set values, history and bypass are checked, with no staging buffer
  and no sweep. Without ``l2_hold`` the arrivals are free in every cycle, so every grant schedule that
  the hold or the sweep can produce is already among them. A sweep visit takes an empty slot on a free
  bank, and a descriptor arriving in that slot would be granted in the same way.
- **Stalls** (``CHECK_STALLS``). The staging buffer, ``l2_hold``, the sweep and its urgency are checked,
  with the set values left out. The checks are that the staging buffer never overflows and that no state
  is stuck. Wait bounds per request are left to the bank protocol model.

Results
-------

Runs on 4 threads, verifiers compiled with ``-O2 -mcx16``:

.. list-table::
   :header-rows: 1

   * - run
     - state size
     - states
     - rules fired
     - time
     - result
   * - bank protocol
     - 312 bits
     - 3,154,038
     - 35,952,286
     - 92 s
     - no error
   * - pipeline, set values
     - 217 bits
     - 4,476,503
     - 40,288,527
     - 197 s
     - no error
   * - pipeline, stalls
     - 217 bits
     - 5,822,244
     - 69,354,171
     - 230 s
     - no error

Further runs with one constant changed give the margins of the plan:

.. list-table::
   :header-rows: 1

   * - change
     - model
     - result
   * - pipeline wait limit 7
     - bank protocol
     - a request waits 8 cycles at L2
   * - sweep wait limit 8
     - bank protocol
     - a sweep request waits 9 cycles
   * - staging buffer of 6 entries
     - pipeline, stalls
     - no overflow, so at most 6 records are staged
   * - history of 3 cycles
     - bank protocol
     - no error
   * - history of 2 cycles
     - both
     - update applied to a value that lacks an earlier update
   * - read-data register, history of 3 cycles
     - both
     - update applied to a value that lacks an earlier update
   * - read-data register, history of 4 cycles, wait limits 10 and 11
     - bank protocol
     - stopped at 400 s after 10.5 million states, no error so far
   * - forwarding by tag
     - bank protocol
     - two read-modify-writes open on the set without forwarding
   * - sweep strictly lowest
     - bank protocol
     - sweep request starved

Decisions
---------

The plan leaves these points open. The models use the choices below, and the specification must carry
them:

- The update history is the L7 register plus the three previous cycles of L7 registers of both
  pipelines. L5 reads all four, newest first. L6 takes either pipeline's L7 register when it matches the
  bank and set, and otherwise L5's choice.
- The round-robin pointer names the pipeline that wins the next cycle in which both pipelines want the
  same free bank. It moves only in such a cycle.
- The sweep takes an empty L2 slot. If both slots are empty it takes the slot of the pipeline that round
  robin favours.
- ``l2_hold`` stops descriptors only. The sweep can still be granted, because it never fires.
- ``l2_hold`` is the registered staging count above two. A record staged in one cycle drains from the
  next cycle at the earliest.
- Every read-modify-write writes back, also a collision that changes nothing, so the bank sees exactly
  one write six cycles after every read.
- A sweep request that has waited ``SWEEP_URGENT`` cycles goes ahead of the pipelines (see the sweep
  starvation finding below). It is granted in the first cycle in which its bank has no write-back. It
  takes an empty slot, else the slot of the pipeline asking for the same bank, else the slot that round
  robin does not favour. That pipeline's descriptor stays at L2. The models use 4 cycles. The hardware
  value is set in the specification, and a sweep visit then waits at most ``SWEEP_URGENT`` plus 5
  cycles.

Findings
--------

Sweep starvation (fault of the plan)
   With the sweep strictly at the lowest priority, a single pipeline holds it off without limit. The
   sweep requests a visit to a set of bank B in cycle 0. Pipeline 1 then has a descriptor of bank B at L2
   in every cycle in which B has no write-back, so every free cycle of B goes to the pipeline. Each
   descriptor takes B for two cycles (read, then write six cycles later), which is how a stream of one
   descriptor every two cycles fills the bank. In the trace the sweep waits 15 cycles and the pattern
   repeats. In the chip this needs about one descriptor every two cycles for one bank. An example is
   flows chosen with equal ``crc[2:0]`` at full rate on one port, or at half rate on each. While it
   lasts, no set is visited, and once the 0.25 s pass stretches past half the span, ages wrap as in
   review finding DR-1.
   The fix is the sweep urgency above. With it, the bank protocol model bounds a sweep request to 9
   cycles (urgency at 4).

   *Bench case.* Set SWEEP_INTERVAL to 1 and disable an enabled program. Feed both ports at full rate
   with flows whose bank is 0. Check that PROG_CTRL draining clears within two sweep passes of
   2,048 × (1 + SWEEP_URGENT + 5) cycles.

Forwarding by tag (confirms the plan)
   If forwarding matched the tag instead of the bank and set, updates would be lost:

   - Cycle 0: flow B of a set is granted on pipeline 1.
   - Cycle 1: flow A of the same set, other tag, is granted on pipeline 1.
   - Cycle 4: B updates its way at L6.
   - Cycle 5: A is at L6. B's record is in the L7 register but has the other tag, so A takes the SRAM
     read from cycle 2, which lacks B's update.
   - Cycle 7: A's write-back would restore B's old way.

   The plan's forwarding by bank and set passes.

   *Bench case.* Two flows of one set (same bank and set, different tags) alternate on the two ports in
   consecutive cycles, each stepping through a two-stage program. Both must fire, and the counters must
   show one allocation per flow.

History depth (margin of the plan)
   A read misses the updates of the reads granted on its bank in the four cycles before it, because a
   read cannot be granted in the cycle in which a write-back of its bank loads. The newest missed update
   was made at L6 one cycle before this read's L6 (the bypass). The oldest is in the L7 register or the
   history, at age 0 to 2 at this read's L5. Three history cycles are therefore enough without the
   read-data register. With it the oldest missed update is at age 3, so the plan's four cycles are
   exactly enough. Both models fail with three cycles and the register. The run with four cycles and the
   register did not finish within our time limit, so that margin rests on this count and not on a
   complete run. The history-of-2 trace in the pipeline model:

   - Cycle 0: pipeline 1 is granted set B.
   - Cycle 4: pipeline 0 is granted set B.
   - Cycle 5: pipeline 0 reads the SRAM. The first update is written in cycle 6, so the read lacks it.
   - Cycle 7: pipeline 0 is at L5. The first update (L6 in cycle 4, L7 register in cycle 5) is at age 2,
     outside a history of two cycles, so L6 in cycle 8 applies the second update to the stale read.

   With the read-data register and a history of 3 cycles, the same failure occurs at a distance of 5
   cycles.

   *Bench case.* Two descriptors of one set, with 1, 2, 3 and 4 cycles between their grants, on the same
   and on different pipelines, with unrelated traffic to the other bank around them. Each pair advances
   one program by two stages, and the second must see the first's stage.

Staging buffer (confirms the plan)
   With every descriptor firing and ``l2_hold`` above two records, at most 6 of the 10 entries are ever
   used. No fire is dropped while the fire queue has room.

   *Bench case.* Both pipelines fire on every descriptor for 40 cycles on two banks with an empty fire
   queue. The staging buffer never drops a record, and ``l2_hold`` pulses.

Left out
--------

- The intake queues, L0 and L1. A descriptor may reach L2 in any cycle, more often than two parser
  ports deliver.
- Time fields, aging, allocation and the trigger step. An update is one counter step.
- The L6 precomputation for the follower. It reorganizes the same selection for timing and does not
  change which value L6 uses.
- The fire queue and drops. The staging buffer drains one record every cycle.
- The table clear after reset, resets and register writes to the program store.
- In the pipeline model, a second set per bank, the second way (covered by the bank protocol model),
  the sweep and ``l2_hold`` in the set-value run, and set values and per-request wait bounds in the
  stall run.
- In the bank protocol model, ``l2_hold`` and a second bank.
- The read-data register is checked only by changing one constant, and it is not part of
  ``make model``. With the register, only the failing case of three history cycles was run to the end.
