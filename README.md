# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 59,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the database of release 1.2 (after its ECO and
threshold-voltage swap): cell density coloured by unit, the eight banks in four mirrored pairs along the north
edge and the fire queue RAM in the south-east, each with the edge of its pins marked and named, and the clock
trunks.

**Release 1.3 is in progress and not signed off.** It takes change request CR-1 (counter interval reads: COUNTER_CTRL
at 0x48 with clear-on-read, ID "TRG2", interface section Counters) into release 1.2's signed-off layout as a
functional ECO: release 1.2's database, rebuilt by make from the frozen RTL and flow of this tree, plus a derived
netlist patch of 665 cells placed with every start cell locked, the changed nets routed in place among the kept
wires, and a threshold-voltage swap (`make eco-final`; plan, section Functional ECO). The RTL, bench and proof
changes are `eco/cr1.patch`, applied by make to a copy in `build/cr1/src`; a build from the current RTL alone
would still be release 1.2. The ECO's record run (runs/eco-cr1.rst, third run, stages at abf415a) ended `signoff
run signoff/trg.toml --record` with SIGNOFF PASS trg: 29 passed (frozen: 665 cells added, 0 removed, 0 moved, 614
swapped in place, 2,842 nets rerouted = 4.66%; setup +26.1 ps SS, hold +8.9 ps FF; 59,589 placed cells; 84.41
mW), and `runs/signoff.csv` holds its figures. Of the ECO's own targets, no start cell moved and under 5% of nets
rerouted are met; under 40 minutes from the start database to GDS is missed (61 minutes: two scratch route
passes that give the guides, then two router passes over the whole block in place; a trial with guides from a
global route instead reached about 48 minutes and is not in the ECO). The clean release run
(`make signoff` from an empty build folder, then `signoff run --release`) has not run yet, and with it release
1.3's views, model comparison, pin order, clock pair table and layout picture in doc/.

**Release 1.2 is the signed-off release** (runs/release-1.2.rst): `make signoff RUN=release-1.2` from an empty build folder
passed every own check and ended SIGNOFF PASS trg: 29 passed, and `signoff run signoff/trg.toml --release` (that
configuration is now `signoff/trg-1.2.toml`) on the
same database ended SIGNOFF PASS trg: 29 passed, with the lock, both goals of the release (58,924 placed cells
against 62,000, 84.33 mW against 85.0) and the record check passing. CI passed on a clean clone of 9361579 (5
passed, 23 minutes). The integration notes read the model comparison of release 1.2's tables.

## Targets and results

Figures come from release 1.2 (flow of 33d9684, judged at 572cfea) on its signed-off database (stage `eco_swap`),
unless the row says otherwise; release 1.1's are in runs/release-1.1.rst.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); storm run 0 lost par_clk edges | release-1.2, 572cfea |
| size | about 50,000 cells (corrected to about 57,000 at depth 6); placed cells at most 62,000 | 57,160 cells after synthesis; 58,924 placed (release 1.1: 65,883), 1,529 of them hold cells (8,230) | release-1.2, 33d9684 |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | die 233.334 x 146.610 um (34,209.1 um2); 61.6% routed | release-1.2, 33d9684 |
| setup, SS | met in both modes | func +21.4 ps, shift +124.6 ps | release-1.2, 572cfea |
| hold, FF and SS | met in both modes | +8.9 ps at FF in both modes, +32.9 ps at SS | release-1.2, 572cfea |
| slew, capacitance | 320 ps, Liberty capacitance | 0 pins over at SS, TT and FF in both modes (worst 310 ps at FF) | release-1.2, 572cfea |
| DRC, LVS, routing | clean | 0 router markers, 652,191 um of wire; DRC and LVS pass | release-1.2, 572cfea |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 303.4 ps, clk_half 389.7 ps, clk_qtr 280.5 ps (own check) | release-1.2, 572cfea |
| skew | 80 ps per domain | routed, SS: clk_core 48.3 ps, clk_half 33.6 ps, clk_qtr 13.3 ps (own check) | release-1.2, 572cfea |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 44.0 ps at TT | release-1.2, 572cfea |
| scan | every chain shifts | 10 chains flush (scan flush check) | release-1.2, 572cfea |
| SLVT share | at most 25% of instances | 0.90% (528 of 58,924) | release-1.2, 572cfea |
| IR drop, power | 3% per rail; at most 85.0 mW at the workload | 2.60% static drop (18.2 mV); 84.33 mW at the workload (release 1.1: 85.94; an estimate, the macros' views are typical only) | release-1.2, 572cfea |
| coverage, mutants | 90% of lines and branches; sign-off's bars | 99.5% of lines, 99.6% of branches; 27 of 30 mutants caught, 20 of 20 in control | release-1.2, 572cfea |
| RTL against netlist | sign-off rtl | pass: 10,002 of 10,066 registers proved, the 64 L2 hash bits over 20,000 random cycles | release-1.2, 572cfea |
| models against flat timing | no relation better by more than 5 ps | `make model-compare` passed on the release 1.2 database (tables in the integration notes); interface logic model within 1.9 ps, Liberty with early models within 2.8 ps for hold | release-1.2, 33d9684 |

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
| `eco/` | the functional ECO of change request CR-1: the RTL, bench and proof patch, the patch, repair, fill, route and swap scripts |
| `signoff/` | sign-off configurations (`trg.toml` release 1.3, `trg-1.2.toml` release 1.2), locked limits and the list of open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, review table, status, models, generated pin order and clock pair documents |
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
    make breakdown      # hold cells by path class and repair session, FF hold moves between stages;
                        # with ACTIVITY= (a sign-off run's activity/activity.tcl) power by group at TT
    make bench          # sign-off's lock, design and bench checks
    make proofs         # k-induction: staging bound, update history, counter reads; the bank protocol model
    make own-checks     # four-state, SLVT share, clock pairs, scan flush, clock tree, divider demonstration, RTL lockstep
    make check-bad-inputs  # every own check above but the divider demonstration on an edited copy, each must fail
    make signoff-1.2    # release 1.2: everything to GDS, the views, the own checks and the full sign-off run (hours)
    make eco-source eco-synth  # release 1.3's sources (eco/cr1.patch on a copy) and netlists in build/cr1
    make eco-final      # the functional ECO on release 1.2's database: patch, repair, fill, route, swap, GDS
    make proofs-1.3     # the proofs on the patched RTL, with counter_read's covers
    make signoff        # release 1.3: release 1.2's database, the ECO, its views, own checks and sign-off

`make signoff` builds release 1.2's database if needed, checks its md5 against the signed-off one, runs the
functional ECO of release 1.3 into `build/cr1` and judges `build/cr1/cr1.odb` with its views, the own checks and
`signoff/trg.toml`; `make views-checks-1.3` builds the same views and own checks without the sign-off run, to run
beside `signoff run signoff/trg.toml --record` or `--release`. `make signoff-1.2`, with no arguments, builds every stage up to release 1.2's signed-off
database (after its ECO and threshold-voltage swap, `eco_swap`) and its views, and judges that database with the
own checks and `signoff/trg-1.2.toml`. `LAYOUT=final` (the routed database before its ECO) and `LAYOUT=eco`
(before the swap) judge an earlier database, for diagnosis only; neither signs off. `BUILD_DIR=` and `-D build=` name
another build folder, and `RUN=` names the run in the generated documents. Detailed routing takes
about 28 GB and 1 hour to 1 hour 10 minutes at 12 threads, and waits on a machine-wide lock
(`DROUTE_LOCK`); release 1.2's ECO routes the block again from its guides in about 1 hour 5 minutes, and release
1.3's ECO takes about an hour from release 1.2's database to its GDS, 32 minutes of it the route in place (about
31 GB, under the same lock). From an empty
build folder to the signed-off database took 3 hours 21 minutes at 12 threads (release-1.2, 25 minutes of it
waiting for the lock), the views with their Liberty arcs and the interface logic model about 45 minutes, and the
own checks and sign-off about an hour more.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks of release 1.3's configuration on the patched copy, the proofs of both RTLs, the flow
through global placement with its constraint and floorplan checks, the four-state check on both synthesized
netlists and the early sign-off run on the placed database. It passed on clean clones of the release commit c11a419 and of 54300ef, which adds the
release record and documents ("5 passed, 0 failed" each, 19 and 20 minutes at 3 threads with an empty HOME), and
on clean clones of c98f4ee, f7fcbc1 and 9361579 with the clock latency plan (5 passed, 18 to 23 minutes). With
release 1.3's steps (six, the proofs and four-state check of the patched RTL added) it passed on a clean clone of
dd143fa and of 2beef7a (the route in place): 6 passed, 0 failed, 21 minutes each at 3 threads with an empty HOME;
the commits after 2beef7a change documents only.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

Release 1.2 recovered release 1.1's hold padding and standard-cell power at their cause: the breakdown
(runs/recovery-breakdown.rst) found 64% of the 8,230 hold cells on the SRAM inputs and 21% on the parser inputs,
and the clock latency plan (plan, section Clock latency plan; review rows R8) clocks each SRAM ahead of its input
registers, puts delay cells ahead of each parser input's fan-out and takes LVT clock leaves (runs/recovery-trials.rst,
runs/full-7.rst). Open items, and the closed ones, are listed in doc/status.rst.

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

## Release 1.2

Release 1.2 is `make signoff RUN=release-1.2` from an empty build folder in a clean clone beside the locked files
(stages built at 33d9684, 3 hours 21 minutes to the swap database, byte-equal to run full-7), and `signoff run
signoff/trg.toml --release` at 572cfea on that database, which ended **SIGNOFF PASS trg: 29 passed** (not
applicable: frozen, antenna, rebuilt, levels, faults). The command passed every own check and its own sign-off run
ended SIGNOFF PASS trg: 29 passed (4 hours 23 minutes in all). **Release 1.2 is signed off.** `make model-compare`
ran on its database and passed; the notes' reading of its tables was brought up to date after the release
(runs/release-1.2.rst).
