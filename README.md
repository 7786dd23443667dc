# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 55,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the routed database of the release run
release-1.0: cell density coloured by unit, the eight banks in four mirrored pairs along the north
edge with their pin edges in red, the fire queue RAM in the south-east, and the clock trunks.

The design is **not signed off**. Release 1.0 was built with `make signoff` from a clean checkout
(runs/release-1.0.rst) and judged by `signoff run signoff/trg.toml --release`, which fails, because
items stand open in `signoff/pending`: setup at SS and hold at FF in func mode, 26 slew pins, the
clk_core tree (insertion, skew and 8 clock pins over the slew bar), and sign-off's rtl check, which
cannot pair 727 registers by name (a `tool:` row; the own lockstep check stands in and passes).

## Targets and results

Figures name the run record in `runs/` and the commit they were measured on. The release run
release-1.0 is the RTL of commit 0348290 with the flow of commit bc6079e; its checkout was at commit
d6f9443 from the views on, and its sign-off runs were made there.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); 1,000 with every packet firing; storm run 0 lost par_clk edges, RTL and both netlists; 0 lost edges in 160 M cycles at depth 6 | release-1.0, d6f9443; intake-depth |
| size | about 50,000 cells (corrected to about 57,000 at depth 6) | 56,629 cells after synthesis, 9,868 scan flops | release-1.0, bc6079e |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | core 231.174 x 144.450 um, die 233.334 x 146.610 um (34,209.1 um2); 56.1% from synthesis, 58.7% after the scan swap and port buffers, 63% routed | release-1.0, bc6079e |
| setup, SS | met in both modes | func -57.8 ps (clk_core to clk_core), shift met | release-1.0, d6f9443 |
| hold, FF and SS | met in both modes | func -1.7 ps at FF, shift +0.7 ps at FF | release-1.0, d6f9443 |
| DRC, LVS, routing | clean | 0 router markers, LVS pass; DRC in runs/release-1.0.rst | release-1.0, d6f9443 |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 387.6 ps (missed), clk_half 368.1 ps, clk_qtr 236.5 ps | release-1.0, d6f9443 |
| skew | 80 ps per domain | routed, SS: clk_core 115.4 ps (missed), clk_half 31.6 ps, clk_qtr 4.2 ps, clk_ring 29.7 ps | release-1.0, d6f9443 |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 106.2 ps at SS on 8 of 9,892 pins (missed) | release-1.0, d6f9443 |
| SLVT share | at most 25% of instances | 2.25% | release-1.0, d6f9443 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.6% of branches | release-1.0, d6f9443 |
| mutants | 26 of 30, 14 of 20 in control | 86.7% of all, 100% in control | release-1.0, d6f9443 |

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
placed database. It passed on a clean clone at commit f5af4d4 ("5 passed, 0 failed") in 39 minutes at
4 threads, beside two sign-off runs; alone at 8 threads it took 22 minutes at commit 3e25d31.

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
- release 1.0 (runs/release-1.0.rst): a routed GDS of the closure RTL in the locked outline with 0
  router markers, and LVS, DRC, equivalence, gatesim, IR drop, power, crossings, structure and the
  constraint checks passing; input buffers on every port; the own checks four-state, SLVT share, scan
  flush, divider demonstration and RTL lockstep pass
- every own check has been seen to fail on a bad input (runs/own-checks-bad.rst, runs/divider-demo.rst,
  runs/rtl-lockstep.rst)
- hand-off views, pin order, the Liberty models against flat timing, and the clock pair table, from the
  release run's database

Open (each with its figure in `signoff/pending`):
- setup -57.8 ps at SS and hold -1.7 ps at FF in func mode; hold in shift mode -16.6 ps at FF behind
  pipeline 1's L1 clock gate, which the flow's shift session could not see (it now leaves scan_en free,
  not yet run). The ECO's edit rounds on the release database reach +9.3 ps setup and +10.0 ps hold
  with 100 cells; run again with scan_en free, the shift round adds 993 hold cells, and that route
  had not finished at the end of the session, so no ECO database exists (runs/eco-2.rst)
- 27 slew pins and one output over its capacitance limit
- clk_core insertion 387.6 ps against 350 ps, skew 115.4 ps against 80 ps and 8 clock pins over the
  60 ps slew bar, after five attempts (runs cts-1, cts-2, full-2, cts-3, full-3 and grt-bypass); the
  cause is the gate tree's long wires to pipeline 1's L3 and L4 clock gates in the bank channels
- par_ready can drop for a single par_clk edge after a burst of same-bank descriptors; none was seen in
  160 M cycles at depth 6, and no depth excludes it under random hashing (R5-1)
- the Liberty models carry no arcs for the parser and capture ports (R6-8)
- sign-off's rtl check, which cannot pair 727 registers by name (a `tool:` row); the own lockstep check
  stands in

## Release 1.0

Release 1.0 is commit d6f9443 for everything the release run built and judged: `make signoff` from a
clean checkout (RTL of 0348290, flow of bc6079e), `signoff run signoff/trg.toml --record` (SIGNOFF
OPEN, 23 checks pass) and `signoff run signoff/trg.toml --release`, which ends SIGNOFF FAIL with 24 checks passing and
slack, clocks, electrical and rtl failing, since the release bars allow no open item. **Release 1.0 is not signed off.** Its views are built
by `make views` from its database; none of them is committed.
