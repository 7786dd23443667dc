# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 55,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the final database of run full-5: cell
density coloured by unit, the eight banks in four mirrored pairs along the north edge with their pin
edges in red, the fire queue RAM in the south-east, and the clock trunks.

The design is **not signed off**. Run full-4 (flow of commit 29821ca, runs/full-4.rst) was the first
layout of this block with setup, hold, slew and every clock tree target met in both modes after its
ECO, but a second run of its tree stage left six scan inputs unconnected, which the scan flush check
found. Run full-5 (commit 9e3e4d2, runs/full-5.rst) repeats the flow from a clean checkout with that
fixed: its chains flush, its clock trees meet every target, and before its ECO it misses setup by 27.1
ps on three endpoints, shift hold by 4.0 ps on one and the slew limit on two scan-input pins. Its ECO
has not run yet, and `signoff run signoff/trg.toml --record` on its final database ends SIGNOFF OPEN
(24 checks pass; rtl, slack and electrical open). Sign-off's rtl check cannot pair 725 registers by name (a `tool:` row; the own
lockstep check stands in and passes), so no run of this RTL can end SIGNOFF PASS while that row stands.

## Targets and results

Figures name the run record in `runs/` and the commit they were measured on. Run full-5 (commit
9e3e4d2, RTL of 0348290) is the latest routed database, judged before its ECO; its sign-off figures are
in `runs/signoff.csv`. Run full-4 (flow of 29821ca) gives the figures after the ECO, on a database whose
scan chains are broken.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); 1,000 with every packet firing; storm run 0 lost par_clk edges, RTL and both netlists; 0 lost edges in 160 M cycles at depth 6 | full-5, 9e3e4d2; intake-depth |
| size | about 50,000 cells (corrected to about 57,000 at depth 6) | 56,629 cells after synthesis, 9,868 scan flops | full-5, 9e3e4d2 |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | core 231.174 x 144.450 um, die 233.334 x 146.610 um (34,209.1 um2); 56.1% from synthesis, 59% placed, 62.8% routed | full-5, 9e3e4d2 |
| setup, SS | met in both modes | func -27.1 ps on 3 endpoints (missed), shift +120.8 ps; after the ECO of full-4: func +5.7 ps, shift +130.6 ps | full-5, 9e3e4d2; full-4, 29821ca |
| hold, FF and SS | met in both modes | func +4.3 ps, shift -4.0 ps on 1 endpoint at FF (missed); after the ECO of full-4: +9.8 ps in both | full-5, 9e3e4d2; full-4, 29821ca |
| slew | 320 ps (Liberty) | 2 scan-input SI pins at up to 445.8 ps (missed); none after the ECO of full-4 | full-5, 9e3e4d2; full-4, 29821ca |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | full-5, 9e3e4d2 |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 292.5 ps, clk_half 361.1 ps, clk_qtr 229.5 ps | full-5, 9e3e4d2 |
| skew | 80 ps per domain | routed, SS: clk_core 39.6 ps, clk_half 30.2 ps, clk_qtr 4.3 ps, clk_ring 20.3 ps | full-5, 9e3e4d2 |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 46.1 ps at TT (sign-off), 50.3 ps at SS | full-5, 9e3e4d2 |
| scan | every chain shifts | 10 chains flush (scan flush check) | full-5, 9e3e4d2 |
| SLVT share | at most 25% of instances | 2.3% | full-5, 9e3e4d2 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches | release-1.0, d6f9443 |
| mutants | 26 of 30, 14 of 20 in control | 86.7% of all, 100% in control | full-5, 9e3e4d2 |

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
    make views          # GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes
    make pin-order model-compare
    make bench          # sign-off's lock, design and bench checks
    make proofs         # the staging bound by k-induction and the bank protocol model
    make own-checks     # four-state, SLVT share, clock pairs, scan flush, clock tree, divider demonstration, RTL lockstep
    make check-bad-inputs  # every own check above but the divider demonstration on an edited copy, each must fail
    make signoff        # everything to GDS, the views, the own checks and the full sign-off run (hours)

`make signoff` builds the routed database and its views and judges it with the own checks and the
sign-off command. `LAYOUT=eco` judges the ECO's database instead. `BUILD_DIR=` and `-D build=` name
another build folder, and `RUN=` names the run in the generated documents. Detailed routing takes
about 28 GB and 1 hour at 12 threads (full-4), and waits on a machine-wide lock (`DROUTE_LOCK`); the
ECO routes the block again from its guides in about as long.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks, the proofs, the flow through global placement with its constraint and
floorplan checks, the four-state check on the synthesized netlist and the early sign-off run on the
placed database. It passed on a clean clone at commit c834cd6 ("5 passed, 0 failed") in 18 minutes
at 8 threads with an empty HOME.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

The RTL was frozen at commit 12f40bb. The changes since, each with its reason, are listed in the plan,
section RTL freeze: the forced sweep visit (review row W-3), SWEEP_INTERVAL saturation (W-4), clock
gates of their own for the L3 and L4 bank bits (R6-3), and intake depth 6 (R3-4, R6-2).

Closed:
- specification, interface, integration notes, review table (rows DR, R2, W, R3 to R6), Murphi models
- RTL of every unit of the plan; bench of twelve entries (thirteen runs) with the reference model,
  coverage and mutants above their bars; the staging bound and the bank protocol proved
- gatesim on both netlists, the storm run's lost edge (depth 6) and the clocks run's pause after scan
  shift (the reset sequencer is scanned; specified, and accepted by the bench)
- sweep starvation (W-3) and the SWEEP_INTERVAL bound (W-4)
- constraints for both modes with the shift-mode exceptions on named registers
- clock trees: on the routed database of full-4 every domain meets its insertion and skew target in
  both modes at every corner, and every clock pin its slew bar. The five earlier attempts had all been
  limited by the global router taking the clock nets between the bank channels round under the banks
  (runs/grt-layers.rst); M6 and M7 are now derated by 5% and layers are assigned by resistance
- setup, hold, slew and capacitance in both modes at every corner on the ECO database of full-4 (55
  ECO cells, the block routed again from its guides, 0 router markers), with DRC, LVS, equivalence,
  gatesim, IR drop, power, crossings and the constraint checks passing
- shift-mode timing behind the clock gates: the flow's, the ECO's and the own checks' shift sessions
  hold scan_en at the scan flops only, since the timer passes no clock through a gate whose SE is held
- every own check has been seen to fail on a bad input (runs/own-checks-bad.rst, runs/divider-demo.rst,
  runs/rtl-lockstep.rst); rerun on commit 1d2d45f with the new shift-mode sessions, every one failed as required
- the Liberty models against flat timing from the release run's database; the pin order from full-4's
  ECO database; the clock pair table from full-5's final database (it fails on the misses below)

Open (each with its figure in `signoff/pending` where sign-off judges it):
- the ECO of run full-5, not run for lack of time in the session: its final database misses setup by 27.1 ps at SS (3 endpoints), shift hold by
  4.0 ps at FF (1) and the slew limit on two scan-input SI pins (`signoff/pending`); the same ECO
  closed these classes on full-4, whose scan chains are broken, so no valid database has them met yet
- par_ready can drop for a single par_clk edge after a burst of same-bank descriptors; none was seen in
  160 M cycles at depth 6, and no depth excludes it under random hashing (R5-1)
- the Liberty models carry no arcs for the parser and capture ports (R6-8)
- sign-off's rtl check, which cannot pair 725 registers by name (a `tool:` row, tried again with
  sign-off 1.6d on run full-4); the own lockstep check stands in. Its stimulus still misses two of
  twelve gate changes in the window-expiry compare (runs/rtl-lockstep.rst)

## Release 1.0

Release 1.0 is commit d6f9443 for everything the release run built and judged: `make signoff` from a
clean checkout (RTL of 0348290, flow of bc6079e), `signoff run signoff/trg.toml --record` (SIGNOFF
OPEN, 23 checks pass) and `signoff run signoff/trg.toml --release`, which ends SIGNOFF FAIL with 24 checks passing and
slack, clocks, electrical and rtl failing, since the release bars allow no open item. **Release 1.0 is not signed off.** Its views are built
by `make views` from its database; none of them is committed.
