# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 55,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the signed-off database of run full-6 (after
its ECO and threshold-voltage swap): cell density coloured by unit, the eight banks in four mirrored
pairs along the north edge with their pin edges in red, the fire queue RAM in the south-east, and the
clock trunks.

**The block is signed off.** Run full-6 (runs/full-6.rst) is `make final` in a clean clone at commit
9c91635, then `make eco` (flow of 87fddca) and `make eco-swap` (e242af4) in the same clone; no later
commit changes an input of those stages. `signoff run signoff/trg.toml -D stage=eco_swap --record` on
its database ended **SIGNOFF PASS trg: 27 passed** (lock, frozen, antenna, rebuilt, levels, faults and
record not applicable), with `signoff/pending` empty, and `make own-checks LAYOUT=eco_swap` passed every
own check. The figures are in `runs/signoff.csv`. `make signoff LAYOUT=eco_swap RUN=full-6` was then
run in the same clone at commit 7d01df1: its content stamps found every stage up to date, it rebuilt the
views, passed the own checks and ended **SIGNOFF PASS trg: 28 passed** (record now compared and passing).

## Targets and results

Figures name the run record in `runs/` and the commit they were measured on. All come from run full-6
(RTL of 9c91635), on its signed-off database (stage `eco_swap`) unless the row says otherwise.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); 1,000 with every packet firing; storm run 0 lost par_clk edges, RTL and both netlists; 0 lost edges in 160 M cycles at depth 6 | full-6, 9c91635; intake-depth |
| size | about 50,000 cells (corrected to about 57,000 at depth 6) | 57,169 cells after synthesis, 9,868 scan flops; 65,883 placed | full-6, 9c91635 |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | core 231.174 x 144.450 um, die 233.334 x 146.610 um (34,209.1 um2); 59% placed, 63.0% routed | full-6, 9c91635 |
| setup, SS | met in both modes | func +5.7 ps, shift +178.1 ps | full-6, e242af4 |
| hold, FF and SS | met in both modes | +6.3 ps at FF in both modes, +32.7 ps at SS | full-6, e242af4 |
| slew, capacitance | 320 ps, Liberty capacitance | 0 pins over at SS, TT and FF in both modes | full-6, e242af4 |
| DRC, LVS, routing | clean | 0 router markers, 661,971 um of wire; DRC and LVS pass | full-6, 87fddca |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 290.2 ps, clk_half 385.3 ps, clk_qtr 272.0 ps (own check) | full-6, e242af4 |
| skew | 80 ps per domain | routed, SS: clk_core 38.6 ps, clk_half 32.2 ps, clk_qtr 11.6 ps, clk_ring 20.5 ps | full-6, e242af4 |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 41.6 ps at TT (sign-off), 45.4 ps at SS | full-6, e242af4 |
| scan | every chain shifts | 10 chains flush (scan flush check) | full-6, e242af4 |
| SLVT share | at most 25% of instances | 2.26% (1,486 of 65,883) | full-6, e242af4 |
| IR drop, power | | 2.61% static drop (18.2 mV); 85.9 mW at the workload, 60.6 mW of it the macros (an estimate) | full-6, e242af4 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches | full-6, c532f32 |
| mutants | sign-off's bars | 26 of 30 caught (86.7%), 20 of 20 in control | full-6, c532f32 |
| RTL against netlist | sign-off rtl | pass: 10,002 of 10,066 registers proved; the 64 L2 hash bits rest on 64 random runs of 20,000 cycles, 0 differences | full-6, c532f32 |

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
about 29 GB and 1 hour 20 minutes at 12 threads (full-6), and waits on a machine-wide lock
(`DROUTE_LOCK`); the ECO routes the block again from its guides in 1 hour 15 minutes. From a clean
checkout to the signed-off database takes about 3 hours 40 minutes at 12 threads, sign-off and own
checks about 40 minutes more.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks, the proofs, the flow through global placement with its constraint and
floorplan checks, the four-state check on the synthesized netlist and the early sign-off run on the
placed database. It passed on a clean clone at commit b9f0239 ("5 passed, 0 failed") in 16 minutes
at 3 threads with an empty HOME.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

The RTL was frozen at commit 12f40bb. The changes since, each with its reason, are listed in the plan,
section RTL freeze: the forced sweep visit (review row W-3), SWEEP_INTERVAL saturation (W-4), clock
gates of their own for the L3 and L4 bank bits (R6-3), intake depth 6 (R3-4, R6-2), and the intake head
defined for every read index (R7-1).

Closed:
- the block: run full-6 signed off (SIGNOFF PASS, 27 checks) with every own check passing, on the
  database after its ECO (131 cells, the block routed again from its guides) and its threshold-voltage
  swap (89 cells to SLVT on the five paths under 5 ps of setup, no wire changed)
- specification, interface, integration notes, review table (rows DR, R2, W, R3 to R7), Murphi models
- RTL of every unit of the plan; bench of twelve entries (thirteen runs) with the reference model,
  coverage and mutants above their bars; the staging bound and the bank protocol proved
- sign-off's rtl check: it had stood open since run full-3 as a supposed fault of the check; the cause
  was the RTL's intake head, undefined for the two read index values that depth 6 never uses
  (runs/rtl-depth.rst). With the head defined the check passes, and its pending row is withdrawn
- gatesim on both netlists, the storm run's lost edge (depth 6) and the clocks run's pause after scan
  shift (the reset sequencer is scanned; specified, and accepted by the bench)
- sweep starvation (W-3) and the SWEEP_INTERVAL bound (W-4)
- constraints for both modes with the shift-mode exceptions on named registers
- clock trees: every domain meets its insertion and skew target in both modes at every corner, and
  every clock pin its slew bar, since the global router's layer derating and resistance-aware
  assignment (runs/grt-layers.rst)
- the ECO's blind spots found on full-5 and full-6 (R7-2 to R7-4): scan input nets held constant by the
  functional constraints, slew at FF, and the hold margin of the new route
- shift-mode timing behind the clock gates: the flow's, the ECO's and the own checks' shift sessions
  hold scan_en at the scan flops only, since the timer passes no clock through a gate whose SE is held
- every own check has been seen to fail on a bad input (runs/own-checks-bad.rst, runs/divider-demo.rst,
  runs/rtl-lockstep.rst); rerun on commit 1d2d45f with the new shift-mode sessions, every one failed as required
- the clock pair table, the pin order and the layout picture from full-6's signed-off database

Open:
- par_ready can drop for a single par_clk edge after a burst of same-bank descriptors; none was seen in
  160 M cycles at depth 6, and no depth excludes it under random hashing (R5-1)
- the Liberty models carry no arcs for the parser and capture ports (R6-8), and were compared with flat
  timing on the release run's database, not on full-6's; no view of full-6 is committed
- the global-route repair of the flow still leaves the scan input nets to the ECO (R7-2), and setup
  lost 51 ps between the ECO's estimate and its new route on full-6, which the swap stage made up
- the lockstep check's stimulus misses two of twelve gate changes in the window-expiry compare
  (runs/rtl-lockstep.rst); four mutants of sign-off's draw survive (26 of 30 caught)
- `make signoff` in one command from an empty build folder at the final commit has not been run (about
  4.5 hours): full-6's stages ran in one clean clone as the commits above landed, and `make signoff`
  there found every stage's inputs unchanged

## Release 1.0

Release 1.0 is commit d6f9443 for everything the release run built and judged: `make signoff` from a
clean checkout (RTL of 0348290, flow of bc6079e), `signoff run signoff/trg.toml --record` (SIGNOFF
OPEN, 23 checks pass) and `signoff run signoff/trg.toml --release`, which ends SIGNOFF FAIL with 24 checks passing and
slack, clocks, electrical and rtl failing, since the release bars allow no open item. **Release 1.0 is not signed off.** Its views are built
by `make views` from its database; none of them is committed.
