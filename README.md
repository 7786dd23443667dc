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
release record and documents ("5 passed, 0 failed" each, 19 and 20 minutes at 3 threads with an empty HOME), and
on clean clones of c98f4ee and f7fcbc1 with the clock latency plan (5 passed, 18 and 20 minutes).

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

Release 1.1 (commit c11a419) is the signed-off design. Release 1.2, the same block with its hold padding and
standard-cell power recovered at their cause, is in progress:

- The breakdown of release 1.1 (runs/recovery-breakdown.rst) put 64% of its 8,230 hold cells on the SRAM inputs
  and 21% on the parser inputs. The clock latency plan (plan, section Clock latency plan; review rows R8) clocks
  each SRAM 45 ps ahead of its input registers, puts two delay cells ahead of each parser input's fan-out and
  takes LVT buffers for the clock leaves (trials in runs/recovery-trials.rst).
- Run full-7, the first full run of that flow (runs/full-7.rst), places 58,924 cells with 1,529 hold cells and
  draws 84.33 mW at the workload, so both goals of the job (62,000 cells, 85.0 mW) are met; setup is +21.4 ps at
  SS and hold +8.9 ps at FF, and every own check passes. Its `signoff run --record` ended SIGNOFF FAIL with 27
  checks passing and the goals check failing only on the two pending rows, which then left the list; its
  figures are in runs/signoff.csv.
- `signoff run --release` on full-7's database ended SIGNOFF PASS trg: 29 passed (lock compared, both goals
  and the record check passing), as a rehearsal.
- Open: the release run (a clean `make signoff` from an empty build folder and `signoff run --release`), the
  views, model comparison, pin order and layout picture from the release database, and the README's release
  section and targets table from it. Until then the table below is release 1.1's.

The full list of what is closed and open is in doc/status.rst.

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
