# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 59,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the database of release 1.3 (release 1.2's layout with the
functional ECO of CR-1 and its threshold-voltage swap): cell density coloured by unit, the eight banks in four
mirrored pairs along the north edge and the fire queue RAM in the south-east, each with the edge of its pins marked
and named, and the clock trunks.

**Release 1.3 is the signed-off release** (runs/release-1.3.rst). It takes change request CR-1 (counter interval
reads: COUNTER_CTRL at 0x48 with clear-on-read, ID "TRG2", interface section Counters) into release 1.2's signed-off
layout as a functional ECO: release 1.2's database, rebuilt by make from the frozen RTL and flow of this tree and
checked by its md5, plus a derived netlist patch of 665 cells placed with every start cell locked, the changed nets
routed in place among the kept wires, and a threshold-voltage swap (plan, section Functional ECO). Release 1.3's
layout is therefore release 1.2's with the ECO. The RTL, bench and proof changes are `eco/cr1.patch`, applied by
make to a copy in `build/cr1/src`; a build of the flow from the current RTL alone (`make signoff-1.2`) is still
release 1.2. A clean `make signoff RUN=release-1.3` from an empty build folder at 92d68bf rebuilt release 1.2's
database byte-equal to the signed-off one and the ECO's database byte-equal to the record run's, and
`signoff run signoff/trg.toml --release` on it ended **SIGNOFF PASS trg: 30 passed** (frozen 7 of 7: 665 cells
added, 0 removed, 0 moved, 614 swapped in place, 2,842 nets rerouted = 4.66%; equiv and rtl against the patched
design; goals 4 of 4 with 59,589 placed cells and 84.41 mW; record 20 of 20). The command passed every own check and its own sign-off run also ended SIGNOFF PASS trg: 30 passed. Of the ECO's own targets,
no start cell moved and under 5% of nets rerouted are met; under 40 minutes from the start database to GDS is
missed (61 minutes in the record run, 77 in the release run: two scratch route passes that give the guides, then
two router passes over the whole block in place; a trial with guides from a global route instead reached about 48
minutes and is not in the ECO).

**Release 1.2 stays signed off and buildable** (runs/release-1.2.rst, `make signoff-1.2` with
`signoff/trg-1.2.toml`): SIGNOFF PASS trg: 29 passed with `--release`, 58,924 placed cells and 84.33 mW.

## Targets and results

Figures come from release 1.3 (stages of 92d68bf, `make signoff RUN=release-1.3` and `signoff run --release` at
92d68bf) on its signed-off database (`build/cr1/cr1.odb`), unless the row says otherwise; release 1.2's are in
runs/release-1.2.rst and the before-and-after table of runs/release-1.3.rst.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); storm run 0 lost par_clk edges | release-1.3, 92d68bf |
| size | about 50,000 cells (corrected to about 57,000 at depth 6); placed cells at most 62,000 | 57,798 cells in the patched synthesis (sign-off's count; release 1.2: 57,160); 59,589 placed (release 1.2: 58,924) | release-1.3, 92d68bf |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | die 233.334 x 146.610 um (34,209.1 um2); 61.7% routed | release-1.3, 92d68bf |
| setup, SS | met in both modes | func +26.1 ps, shift +111.2 ps | release-1.3, 92d68bf |
| hold, FF and SS | met in both modes | +8.9 ps at FF in both modes, +30.8 ps at SS | release-1.3, 92d68bf |
| slew, capacitance | 320 ps, Liberty capacitance | 0 pins over at SS, TT and FF in both modes (worst 310 ps at FF) | release-1.3, 92d68bf |
| DRC, LVS, routing | clean | 0 router markers, 679,287 um of wire; DRC and LVS pass | release-1.3, 92d68bf |
| ECO: start layout kept | every start cell in place, same footprint; own targets: nets rerouted under 5%, start database to GDS under 40 min | frozen passes: 665 cells added, 0 removed, 0 moved, 614 swapped in place (threshold voltage); 2,842 nets rerouted (4.66%); 61 min (record run) and 77 min (release run) to GDS, **time target missed** | release-1.3, 92d68bf |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 305.1 ps, clk_half 390.2 ps, clk_qtr 280.7 ps (own check) | release-1.3, 92d68bf |
| skew | 80 ps per domain | routed, SS: clk_core 49.5 ps, clk_half 33.8 ps, clk_qtr 13.3 ps (own check) | release-1.3, 92d68bf |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 44.0 ps at TT | release-1.3, 92d68bf |
| scan | every chain shifts | 10 chains flush (scan flush check); chain 3 holds the new COUNTER_CTRL flop, 1,294 flops | release-1.3, 92d68bf |
| SLVT share | at most 25% of instances | 1.98% (1,178 of 59,589; release 1.2: 0.90%) | release-1.3, 92d68bf |
| IR drop, power | 3% per rail; at most 85.0 mW at the workload | 2.60% static drop (18.2 mV); 84.41 mW at the workload (release 1.2: 84.33; an estimate, the macros' views are typical only) | release-1.3, 92d68bf |
| coverage, mutants | 90% of lines and branches; sign-off's bars | 99.5% of lines, 99.6% of branches; 28 of 30 mutants caught, 20 of 20 in control | release-1.3, 92d68bf |
| RTL against netlist | sign-off equiv and rtl | equiv passes against the patched synthesis; rtl passes against the patched RTL, 64 of 31,509 compare points (the L2 hash bits) on 20,000 random cycles | release-1.3, 92d68bf |
| models against flat timing | no relation better by more than 5 ps | `make model-compare` passed on the release 1.3 database (tables in the integration notes); interface logic model within 1.9 ps, Liberty with early models within 2.8 ps for hold | release-1.3, 92d68bf |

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
    make docs-1.3 RUN=  # release 1.3's pin order and model comparison tables, from its database

`make signoff` builds release 1.2's database if needed, checks its md5 against the signed-off one, runs the
functional ECO of release 1.3 into `build/cr1` and judges `build/cr1/cr1.odb` with its views, the own checks and
`signoff/trg.toml`; `make views-checks-1.3` builds the same views and own checks without the sign-off run, to run
beside `signoff run signoff/trg.toml --record` or `--release`. `make signoff-1.2`, with no arguments, builds every stage up to release 1.2's signed-off
database (after its ECO and threshold-voltage swap, `eco_swap`) and its views, and judges that database with the
own checks and `signoff/trg-1.2.toml`. `LAYOUT=final` (the routed database before its ECO) and `LAYOUT=eco`
(before the swap) judge an earlier database, for diagnosis only; neither signs off. `BUILD_DIR=` and `-D build=` name
another build folder, and `RUN=` names the run in the generated documents. Detailed routing takes
about 28 GB and 1 hour to 1 hour 10 minutes at 12 threads, and waits on a machine-wide lock
(`DROUTE_LOCK`); release 1.2's ECO routes the block again from its guides in about 1 hour 5 to 1 hour 15 minutes, and release
1.3's ECO takes 61 to 77 minutes from release 1.2's database to its GDS, 32 to 42 minutes of it the route in place
(about 31 GB, under the same lock). In the release run of release 1.3, from an empty build folder to release 1.2's
database took 3 hours 8 minutes at 12 threads and to release 1.3's GDS 4 hours 25 minutes; with the views, own checks and sign-off run the command took 5 hours 44 minutes.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks of release 1.3's configuration on the patched copy, the proofs of both RTLs, the flow
through global placement with its constraint and floorplan checks, the four-state check on both synthesized
netlists and the early sign-off run on the placed database. It passed on clean clones of the release commit c11a419 and of 54300ef, which adds the
release record and documents ("5 passed, 0 failed" each, 19 and 20 minutes at 3 threads with an empty HOME), and
on clean clones of c98f4ee, f7fcbc1 and 9361579 with the clock latency plan (5 passed, 18 to 23 minutes). With
release 1.3's steps (six, the proofs and four-state check of the patched RTL added) it passed on a clean clone of
dd143fa and of 2beef7a (the route in place): 6 passed, 0 failed, 21 minutes each at 3 threads with an empty HOME,
and on a clean clone of release 1.3's commit 92d68bf: 6 passed, 0 failed, 28 minutes at 3 threads with an empty HOME
(beside the release run's views). The commits after 92d68bf change documents and add `make docs-1.3`.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

Release 1.3 took change request CR-1 into the signed-off layout of release 1.2 as a functional ECO (plan, section
Functional ECO; review rows R9; runs/eco-cr1.rst, runs/release-1.3.rst); the ECO's time target is missed. Release
1.2 recovered release 1.1's hold padding and standard-cell power at their cause (runs/recovery-breakdown.rst, plan,
section Clock latency plan, runs/full-7.rst). Open items, and the closed ones, are listed in doc/status.rst.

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

## Release 1.3

Release 1.3 is `make signoff RUN=release-1.3` from an empty build folder in a clean clone beside the locked files at
92d68bf (release 1.2's database rebuilt with its signed-off md5, then the functional ECO of change request CR-1,
byte-equal to the record run of runs/eco-cr1.rst; 5 hours 44 minutes with the views, own checks and its sign-off run), and `signoff run signoff/trg.toml --release` at 92d68bf on
that database, which ended **SIGNOFF PASS trg: 30 passed** (not applicable: antenna, rebuilt, levels, faults), with
frozen, equiv and rtl judged, the lock compared and both goals met (59,589 placed cells, 84.41 mW). The command passed every own check and its own sign-off run ended SIGNOFF PASS trg: 30 passed. **Release 1.3 is signed off.** Its layout is release 1.2's with the ECO; a build
from the current RTL alone is release 1.2. Record: runs/release-1.3.rst.
