=====================
Esbjerg-TRG status
=====================

What is closed and what is open, with the review rows and run records that hold the detail. The README gives the
signed-off release and its figures.

The RTL was frozen at commit 12f40bb. The changes since, each with its reason, are listed in the plan,
section RTL freeze: the forced sweep visit (review row W-3), SWEEP_INTERVAL saturation (W-4), clock
gates of their own for the L3 and L4 bank bits (R6-3), intake depth 6 (R3-4, R6-2), the intake head
defined for every read index (R7-1), change request CR-1, part of the RTL from release 1.4, and the
program enable that reaches L6 one cycle after an enabling write (R11-1).

Closed
======

- release 1.4: built from an empty build folder in a clean clone at 47d7683 with the supply fix of the spares
  (grid and ir pass), judged at daaf80c by ``signoff run --release`` (SIGNOFF PASS trg: 30 passed) with every own check passing;
  the views, the pin order, the clock pair table, the model comparison and the layout picture come from it
  (runs/release-1.4.rst)

- an enabling PROG_CTRL write that also changes the last stage index (review row R11-1): the lookup reads the
  enables from ``step_enable``, which rises one cycle after the write, so every descriptor reads one
  configuration; bench test prog_change (both directions, the write at fifteen consecutive descriptor slots) fails
  on the previous RTL in both directions and passes; the fresh review of the changed plan (R11-4 to R11-15) found
  no fault in the RTL, and the text gaps it found are closed
- the shift hand-off (R11-2): ``trg_shift.sdc`` and ``trg_ilm_shift.tcl`` hold scan_en at the scan flops' SE
  pins, as the flow's sessions do, and ``make model-compare`` reads shift that way on its flat side
- the constraint check excuses in shift only endpoints of registers behind clock gates and endpoints fed only from
  them, and prints both counts (R11-3); its new bad input constraints_shift fails as required

- CR-1 in ``rtl/``, ``tb/`` and ``formal/``: the bench is the locked release 1.3 bench (``signoff lock`` passes),
  the bench passes 17 of 17 on the tree's RTL, and ``make proofs`` runs counter_read's covers
- release 1.4's abstract: ``abstract/trg-1.3.def`` from release 1.3's signed-off database, compared by the
  floorplan check and kept by sign-off's frozen table (passed 4 of 4 on release 1.3's own database)
- spare cells (plan, section Spare cells; review rows R10): inserted after global placement, excused by state in the
  constraint and floorplan checks, measured by the spare report (every bound met on record-1.4's final database);
  every new check and excusal seen to fail on a bad input (check-bad-inputs, eleven cases)
- the metal-only change flow (plan, section Metal-only changes): its trial routed 5 nets in 6 min 7 s from the start
  database to the GDS with no cell moved, and sign-off's frozen (base layers), equiv, rtl, slack, routing, drc and
  lvs checks passed (runs/metal-eco-trial.rst)
- release 1.4's clock trees: far leaf buffers and the ring reset synchronizer mended, the core leaf balance at 60 ps,
  26 skew buffers where the first tree took 1,826 (runs/record-1.4.rst)
- the swap stage's stale worst slack: the RVT load swaps end their session, the setup passes start from the saved
  database, and no swapping session prints a slack of its own
- release 1.2 and 1.3 rebuild from their release commits (README); their make rules and the CR-1 ECO scripts left
  the tree

- release 1.3 (change request CR-1, counter interval reads, as a functional ECO on release 1.2's layout): ``make
  signoff`` from an empty build folder rebuilt release 1.2's database with its signed-off md5 and the ECO's database
  byte-equal to the record run's, passed every own check, and ``signoff run --release`` on it ended SIGNOFF PASS (30 checks, frozen,
  equiv, rtl, lock, goals and record passing); the pin order, the clock pair table, the model comparison and the
  layout picture come from it (runs/release-1.3.rst)
- the ECO's route of changed nets alone (review row R9-17): the changed nets are routed in place among the kept
  wires, and 2,842 nets (4.66%) are rerouted; no start cell moved (runs/eco-cr1.rst)
- release 1.2: ``make signoff`` from an empty build folder (byte-equal to run full-7) ended SIGNOFF PASS with
  every own check passing, and its database passes ``signoff run --release`` (SIGNOFF PASS, 29 checks, lock, goals and record passing) and every own check; the pin
  order, the clock pair table and the layout picture come from it (runs/release-1.2.rst)
- hold padding and power of release 1.1 broken down by path class, repair session and power group
  (runs/recovery-breakdown.rst, ``make breakdown``)
- the clock latency plan (plan, section Clock latency plan) and its review (rows R8-1 to R8-14), judged at the tree
  and global route on release 1.1's placement (runs/recovery-trials.rst)
- both goals of the recovery, on run full-7 of the changed flow: 58,924 placed cells (at most 62,000) and
  84.33 mW at the workload (at most 85.0), with 1,529 hold cells against release 1.1's 8,230; its record run
  wrote runs/signoff.csv (runs/full-7.rst)
- the block: release 1.1 signed off from an empty build folder by ``make signoff`` (every own check
  passing, SIGNOFF PASS) and by ``signoff run --release`` (SIGNOFF PASS, 29 checks, lock compared), on the
  database after its ECO (131 cells, the block routed again from its guides) and its threshold-voltage
  swap (89 cells to SLVT on the five paths under 5 ps of setup, no wire changed); ``make signoff`` and
  sign-off's configuration now judge that database by default
- timing models that time every port: Liberty arcs for the parser and capture ports and the forwarded
  clocks, measured ring input checks, an early model per corner for hold, and an interface logic model
  read at a top by ``flow/ilm_read.tcl``; ``make model-compare`` covers every port relation of both modes at
  SS and FF on the release database (review row R6-8, integration notes)
- mutants: survivor 15 (a counter's third byte) is caught by the storm run; survivors 5, 12 and 21 are
  answered by the proofs update_history and counter_read and by the four-state check (rows W-1, R7-6
  to R7-8)
- the lockstep check's stimulus catches both expiry-gate changes that it missed, in every seed (R7-5)
- the layout picture marks each macro's pin edge from its pin shapes and names it
- specification, interface, integration notes, review table (rows DR, R2, W, R3 to R7), Murphi models
- RTL of every unit of the plan; bench of twelve entries (thirteen runs) with the reference model,
  coverage and mutants above their bars; the staging bound, the update history, the counter reads and the
  bank protocol proved
- sign-off's rtl check, once open as a supposed fault of the check; the cause was the RTL's intake head,
  undefined for the two read index values that depth 6 never uses (runs/rtl-depth.rst)
- gatesim on both netlists, the storm run's lost edge (depth 6) and the clocks run's pause after scan
  shift (the reset sequencer is scanned; specified, and accepted by the bench)
- sweep starvation (W-3) and the SWEEP_INTERVAL bound (W-4)
- constraints for both modes with the shift-mode exceptions on named registers
- clock trees: every domain meets its insertion and skew target in both modes at every corner, and
  every clock pin its slew bar (runs/grt-layers.rst)
- the ECO's blind spots found on full-5 and full-6 (R7-2 to R7-4)
- the bank arbiter's round-robin pointer at the ports: the starve bench run fails when a port goes more than 102
  par_clk edges in a row without a transfer, and fails on a copy of the RTL whose pointer stays at pipeline 0
  (port 1 went 314 edges without one; runs/starve-ports.rst)
- every own check has been seen to fail on a bad input (runs/own-checks-bad.rst, runs/divider-demo.rst,
  runs/rtl-lockstep.rst)
- the clock pair table, the pin order, the model comparison and the layout picture from the release
  database

Open
====

- release 1.3's ECO time target, under 40 minutes from the start database to GDS (the metal-only flow of release 1.4
  is the answer for later changes): missed, 61 minutes in the record run
  and 77 minutes in the release run on the same inputs (the second run's 28 minutes left markers against kept
  wires). The two scratch passes (20 to 24 minutes) now only give the guides, and the first two router steps in
  place each pass over the whole block. A trial with
  guides from a global route of the changed nets (runs/eco-cr1.rst) routed clean in 37 minutes without the scratch
  passes, about 48 minutes in all; it is not in the ECO, since it would need a new record run
- release 1.4's run used 12.8% less wire than record-1.4 (601,757 against 690,437 um) and added 747 shift-mode hold
  cells at the tree and global route where record-1.4 added 72; neither change was analysed (runs/release-1.4.rst)
- the metal-only trial ran on record-1.4's database at 88ef771 and has not run on release 1.4's
- the content stamps list their inputs by the path that make was given, so a build folder named by an absolute path
  is not recognized as the same build made with the relative one, and its stages run again
- the metal-only flow has not used a spare flop in a trial: a flop's route failed on a development copy where the
  flop stood over existing wires, and a used spare flop is not put on a scan chain (runs/metal-eco-trial.rst)
- the spare mix has no delay cell and no mux-like cell (review rows R10-9, R10-10), and the bound of 15 um
  straight-line leaves one-gate fixes to paths with about 70 ps of setup slack (R10-8)
- 265 hold cells between clock-gate branches and 462 on scan chain hops stay with repair (plan, section Clock
  latency plan)
- par_ready can be low for one or more par_clk edges in a row after a burst of same-bank descriptors (interface,
  section Parser ports); no edge was refused in 160 M cycles at depth 6, and no depth excludes it under random
  hashing (R5-1)
- the global-route repair of the flow still leaves the scan input nets to the ECO (R7-2), and setup
  loses 51 ps between the ECO's estimate and its new route, which the swap stage makes up
- the bound of 203 clk_core cycles from transfer to L6 under contention (interface, section Parser ports) is
  derived in the plan from the stall rules (section Latency under contention); no proof or bench run measures it.
  The starve bench run checks only its consequence at the ports, at most 102 par_clk edges in a row without a
  transfer, and not the share between the ports: an arbiter that favours one pipeline but serves the other within
  that bound passes (runs/starve-ports.rst)
- the models: the reset arcs read setup up to 262 ps better than flat timing, since they credit clock
  latency that the block's reset constraint ignores (a top bounds the reset wires itself); the parser and
  capture setup arcs count from every clk_core edge and read one and three periods pessimistic unless the
  top applies the multicycle paths in the integration notes; the main Liberty model read without its
  early model reads hold at the clock-to-output arcs up to 93 ps better; the interface logic model leaves
  out the last wire of par_clk and cap_clk (up to 1.9 ps)
- that survivor 5's empty L5 goes no further rests on the RTL's text, not on a proof; the lockstep
  check catches one expiry change (program 0's stage 5 window select) in two seeds of three, one is
  redundant, and the gate-change experiment is not in the repository
- the first ``make signoff`` of release 1.1 was stopped at its first views session, once the release
  commit had landed; the views, own checks and sign-off ran at the release commit (runs/release-1.1.rst)
