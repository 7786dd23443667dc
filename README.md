# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 55,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the signed-off database of release 1.1 (after
its ECO and threshold-voltage swap): cell density coloured by unit, the eight banks in four mirrored
pairs along the north edge and the fire queue RAM in the south-east, each with the edge of its pins
marked in red and named in its label (banks 0, 2, 4 and 6 east, banks 1, 3, 5 and 7 and the fire queue
west, from the pin shapes in the database), and the clock trunks.

**The block is signed off, as release 1.1** (runs/release-1.1.rst). In a clean clone beside the locked
files, `make signoff RUN=release-1.1` built every stage from an empty build folder to the signed-off
database (commit 2d67a7b; that command was stopped at its first views session once the release commit
had landed). At the release commit c11a419 `make signoff` found every stage up to date, built the
views, passed every own check and ended **SIGNOFF PASS trg: 29 passed**, and `signoff run signoff/trg.toml --release`
on the same database ended **SIGNOFF PASS trg: 29 passed** (not applicable: frozen, antenna, rebuilt,
levels, faults), with `signoff/pending` empty. Every stage's figure, and the md5 of the signed-off
database, equal those of run full-6.

## Targets and results

Figures name the run record in `runs/` and the commit they were measured on. All come from release
1.1 (RTL of 9c91635, flow of 2d67a7b, judged at c11a419), on its signed-off database (stage
`eco_swap`), unless the row says otherwise.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); 1,000 with every packet firing; storm run 0 lost par_clk edges, RTL and both netlists; 0 lost edges in 160 M cycles at depth 6 | release-1.1, c11a419; intake-depth |
| size | about 50,000 cells (corrected to about 57,000 at depth 6) | 57,169 cells after synthesis, 9,868 scan flops; 65,883 placed | release-1.1, 2d67a7b |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | core 231.174 x 144.450 um, die 233.334 x 146.610 um (34,209.1 um2); 59% placed, 63.0% routed | release-1.1, 2d67a7b |
| setup, SS | met in both modes | func +5.7 ps, shift +178.1 ps | release-1.1, c11a419 |
| hold, FF and SS | met in both modes | +6.3 ps at FF in both modes, +32.7 ps at SS | release-1.1, c11a419 |
| slew, capacitance | 320 ps, Liberty capacitance | 0 pins over at SS, TT and FF in both modes (worst 308.0 ps at FF) | release-1.1, c11a419 |
| DRC, LVS, routing | clean | 0 router markers, 661,971 um of wire; DRC and LVS pass | release-1.1, c11a419 |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 290.2 ps, clk_half 385.3 ps, clk_qtr 272.0 ps (own check) | release-1.1, c11a419 |
| skew | 80 ps per domain | routed, SS: clk_core 38.6 ps, clk_half 32.2 ps, clk_qtr 11.6 ps, clk_ring 20.5 ps (own check) | release-1.1, c11a419 |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 41.6 ps at TT (sign-off) | release-1.1, c11a419 |
| scan | every chain shifts | 10 chains flush (scan flush check) | release-1.1, c11a419 |
| SLVT share | at most 25% of instances | 2.26% (1,486 of 65,883) | release-1.1, c11a419 |
| IR drop, power | | 2.61% static drop (18.2 mV); 85.9 mW at the workload (an estimate, the macros' views are typical only) | release-1.1, c11a419 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches | release-1.1, c11a419 |
| mutants | sign-off's bars | 27 of 30 caught (90.0%), 20 of 20 in control; the three survivors are answered by the proofs update_history and counter_read and by the four-state check (review rows W-1, R7-7, R7-8) | release-1.1, c11a419 |
| RTL against netlist | sign-off rtl | pass: 10,002 of 10,066 registers proved; the 64 L2 hash bits rest on 64 random runs of 20,000 cycles, 0 differences | release-1.1, c11a419 |
| models against flat timing | no relation better by more than 5 ps (hold at FF, setup at SS) | interface logic model within 1.9 ps at every port relation of both modes; Liberty with early models within 4.1 ps for hold, setup better only at the reset pins (margins in the integration notes) | release-1.1, c11a419 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `trg` |
| `tb/` | self-checking top-level bench and the transaction-level reference model |
| `models/` | simulation model of the fire queue register file |
| `model/` | Murphi models of the bank protocol and the lookup pipeline (`make model`) |
| `formal/` | k-induction proof of the fire staging bound (`make proofs`) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | our own Tcl flow on Yosys and OpenROAD, one script per stage |
| `checks/` | the project's own checks: four-state simulation, SLVT share, clock pair table, scan flush, clock tree, divider demonstration |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, review table, models, generated pin order and clock pair documents |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

    make synth          # netlist at build/trg/synth.v; INTAKE_DEPTH=6 by default
    make place          # floorplan in the locked outline, scan swap and stitching, grid, placement, own checks
    make cts grt route final
    make eco            # repair on the routed database, then the block routed again from its guides
    make eco-swap       # threshold-voltage swap on the ECO database for the last slew and setup misses, no new wires
    make views          # GDS, LEF, netlist, SDC of both modes; Liberty (with the parser, capture and forwarded
                        # clock arcs), early Liberty, SPEF and the interface logic model at SS, TT and FF
    make pin-order model-compare   # pin table; Liberty and interface logic model against flat timing
    make bench          # sign-off's lock, design and bench checks
    make proofs         # k-induction: staging bound, update history, counter reads; the bank protocol model
    make own-checks     # four-state, SLVT share, clock pairs, scan flush, clock tree, divider demonstration, RTL lockstep
    make check-bad-inputs  # every own check above but the divider demonstration on an edited copy, each must fail
    make signoff        # everything to GDS, the views, the own checks and the full sign-off run (hours)

`make signoff`, with no arguments, builds every stage up to the signed-off database (after the ECO
and the threshold-voltage swap, `eco_swap`) and its views, and judges that database with the own
checks and the sign-off command. `LAYOUT=final` (the routed database before its ECO) and `LAYOUT=eco`
(before the swap) judge an earlier database, for diagnosis only; neither signs off. `BUILD_DIR=` and `-D build=` name
another build folder, and `RUN=` names the run in the generated documents. Detailed routing takes
about 29 GB and 1 hour 20 to 1 hour 45 minutes at 12 threads, and waits on a machine-wide lock
(`DROUTE_LOCK`); the ECO routes the block again from its guides in 1 hour 10 minutes. From an empty
build folder to the signed-off database took 3 hours 26 minutes at 12 threads (release-1.1), the views
with their Liberty arcs and the interface logic model about 30 minutes, and the own checks and sign-off
about 45 minutes more.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks, the proofs, the flow through global placement with its constraint and
floorplan checks, the four-state check on the synthesized netlist and the early sign-off run on the
placed database. It passed on clean clones of the release commit c11a419 and of 54300ef, which adds the
release record and documents ("5 passed, 0 failed" each, 19 and 20 minutes at 3 threads with an empty HOME).

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

The RTL was frozen at commit 12f40bb. The changes since, each with its reason, are listed in the plan,
section RTL freeze: the forced sweep visit (review row W-3), SWEEP_INTERVAL saturation (W-4), clock
gates of their own for the L3 and L4 bank bits (R6-3), intake depth 6 (R3-4, R6-2), and the intake head
defined for every read index (R7-1).

Closed:
- the block: release 1.1 signed off from an empty build folder by `make signoff` (every own check
  passing, SIGNOFF PASS) and by `signoff run --release` (SIGNOFF PASS, 29 checks, lock compared), on the
  database after its ECO (131 cells, the block routed again from its guides) and its threshold-voltage
  swap (89 cells to SLVT on the five paths under 5 ps of setup, no wire changed); `make signoff` and
  sign-off's configuration now judge that database by default
- timing models that time every port: Liberty arcs for the parser and capture ports and the forwarded
  clocks, measured ring input checks, an early model per corner for hold, and an interface logic model
  read at a top by `flow/ilm_read.tcl`; `make model-compare` covers every port relation of both modes at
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
- every own check has been seen to fail on a bad input (runs/own-checks-bad.rst, runs/divider-demo.rst,
  runs/rtl-lockstep.rst)
- the clock pair table, the pin order, the model comparison and the layout picture from the release
  database

Open:
- par_ready can drop for a single par_clk edge after a burst of same-bank descriptors; none was seen in
  160 M cycles at depth 6, and no depth excludes it under random hashing (R5-1)
- the global-route repair of the flow still leaves the scan input nets to the ECO (R7-2), and setup
  loses 51 ps between the ECO's estimate and its new route, which the swap stage makes up
- the models: the reset arcs read setup up to 262 ps better than flat timing, since they credit clock
  latency that the block's reset constraint ignores (a top bounds the reset wires itself); the parser and
  capture setup arcs count from every clk_core edge and read one and three periods pessimistic unless the
  top applies the multicycle paths in the integration notes; the main Liberty model read without its
  early model reads hold at the clock-to-output arcs up to 93 ps better; the interface logic model leaves
  out the last wire of par_clk and cap_clk (up to 1.9 ps)
- that survivor 5's empty L5 goes no further rests on the RTL's text, not on a proof; the lockstep
  check catches one expiry change (program 0's stage 5 window select) in two seeds of three, one is
  redundant, and the gate-change experiment is not in the repository
- the first `make signoff` of release 1.1 was stopped at its first views session, once the release
  commit had landed; the views, own checks and sign-off ran at the release commit (runs/release-1.1.rst)

## Release 1.0

Release 1.0 is commit d6f9443 for everything the release run built and judged: `make signoff` from a
clean checkout (RTL of 0348290, flow of bc6079e), `signoff run signoff/trg.toml --record` (SIGNOFF
OPEN, 23 checks pass) and `signoff run signoff/trg.toml --release`, which ends SIGNOFF FAIL with 24 checks passing and
slack, clocks, electrical and rtl failing, since the release bars allow no open item. **Release 1.0 is not signed off.** Its views are built
by `make views` from its database; none of them is committed.

## Release 1.1

Release 1.1 is commit c11a419: `make signoff RUN=release-1.1` from an empty build folder in a clean
clone beside the locked files (stages built at 2d67a7b; no later commit changes a stage's input), then
at c11a419 `make signoff` (every stage up to date; views, interface logic model, own checks and sign-off)
and `signoff run signoff/trg.toml --release`, which ended **SIGNOFF PASS trg: 29 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults). **Release 1.1 is signed off.** Its views are
built by `make views` from its database; none of them is committed. Record: runs/release-1.1.rst.
