# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 55,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from the routed database of run full-3 (before any
ECO): cell density coloured by unit, the eight banks in four mirrored pairs along the north edge with
their pin edges in red, the fire queue RAM in the south-east, and the clock trunks.

The design is **not signed off**. The sign-off run of run full-3 (runs/signoff-3.rst) ends SIGNOFF FAIL:
every check passes but slack, clocks and electrical, which stand open in `signoff/pending`; gatesim,
whose only failing item asks to drop a pending row that no longer fails (the row is now gone); and
rtl, which could not pair 727 registers by name under its new reading of the RTL and is listed as a
`tool:` row in `signoff/pending`. No own check stands in for it yet: equiv and every bench run on both
netlists pass. The own clock-tree and clock-pair checks fail.

## Targets and results

Figures name the run record in `runs/` and the commit they were measured on. Run full-3 is the RTL of
commit 0348290 with the flow of commit b506703; its sign-off run (signoff-3) was made at commit 8ecb062.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); 1,000 with every packet firing; storm run 0 lost par_clk edges, RTL and both netlists; 0 lost edges in 160 M cycles at depth 6 | signoff-3, intake-depth |
| size | about 50,000 cells (corrected to about 57,000 at depth 6) | 56,629 cells after synthesis, 9,878 registers | full-3, 0348290 |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | core 231.174 x 144.450 um, die 233.334 x 146.610 um (34,209.1 um2); 56.1% from synthesis, 56.8% after the scan swap, 63% routed | full-3, 0348290 |
| setup, SS | met in both modes | func -55.6 ps (74 endpoints), shift met | signoff-3 |
| hold, FF and SS | met in both modes | func -10.2 ps at FF (4 endpoints), shift -32.4 ps at FF (197 endpoints) | signoff-3 |
| DRC, LVS, routing | clean | routing and LVS pass, 0 router markers; DRC see signoff-3 | signoff-3 |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 406.6 ps (missed), clk_half 369.7 ps, clk_qtr 239.8 ps | full-3 |
| skew | 80 ps per domain | routed, SS: clk_core 133.4 ps (missed), clk_half 31.8 ps, clk_qtr 4.0 ps, clk_ring 31.3 ps | full-3 |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 147.8 ps at TT on 23 of 9,883 pins (missed) | signoff-3 |
| SLVT share | at most 25% of instances | 2.26% | full-3 |
| coverage | 90% of lines and branches | passes (figures in signoff-3) | signoff-3 |
| mutants | 26 of 30, 14 of 20 in control | see signoff-3 | signoff-3 |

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
    make eco            # repair on the routed database, routed incrementally
    make views          # GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes
    make pin-order model-compare
    make bench          # sign-off's lock, design and bench checks
    make proofs         # the staging bound by k-induction and the bank protocol model
    make own-checks     # four-state, SLVT share, clock pairs, scan flush, clock tree, divider demonstration
    make signoff        # everything to GDS, the views, the own checks and the full sign-off run (hours)

`make signoff` builds the routed database and its views and judges it with the own checks and the
sign-off command. `LAYOUT=eco` judges the ECO's database instead. `BUILD_DIR=` and `-D build=` name
another build folder, and `RUN=` names the run in the generated documents. Detailed routing takes
about 25 GB and two hours at 8 threads, and waits on a machine-wide lock (`DROUTE_LOCK`).

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks, the proofs, the flow through global placement with its constraint and
floorplan checks, the four-state check on the synthesized netlist and the early sign-off run on the
placed database. It passed on a clean clone at commit 3e25d31 in 22 minutes.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

The RTL was frozen at commit 12f40bb. The changes since, each with its reason, are listed in the plan,
section RTL freeze: the forced sweep visit (review row W-3), SWEEP_INTERVAL saturation (W-4), clock
gates of their own for the L3 and L4 bank bits (R6-3), and intake depth 6 (R3-4, R6-2).

Closed:
- specification, interface, integration notes, review table (rows DR, R2, W, R3 to R6), Murphi models
- RTL of every unit of the plan; bench of twelve entries (thirteen runs) with the reference model,
  coverage and mutants above their bars; the staging bound and the bank protocol proved
- gatesim on both netlists: the storm run's lost edge (depth 6) and the clocks run's pause after scan
  shift (the reset sequencer is scanned; specified, and accepted by the bench) are resolved
- sweep starvation (W-3) and the SWEEP_INTERVAL bound (W-4)
- constraints for both modes with the shift-mode exceptions on named registers
- a routed GDS of the closure RTL in the locked outline with 0 router markers, and LVS, equivalence,
  IR drop, power, crossings, structure and the constraint checks passing (runs/full-3.rst,
  runs/signoff-3.rst); the own checks four-state, SLVT share, scan flush and divider demonstration pass
- hand-off views, pin order, the Liberty models against flat timing, and the clock pair table

Open (each with its figure in `signoff/pending`):
- setup -55.6 ps at SS and hold -10.2 ps at FF in func mode, hold in shift mode at FF (-32.4 ps); the
  ECO stage, which repairs on the routed database, has not yet routed clean (runs/eco-1.rst)
- 27 slew violations and 11 scan ports without an input buffer
- clk_core insertion 406.6 ps against 350 ps, skew 133.4 ps against 80 ps and 23 clock pins over the
  60 ps slew bar, after four attempts (runs cts-1, cts-2, full-2, cts-3 and full-3); the cause is the
  tree that the tree builder gives the clock gates together with the macros
- par_ready can drop for a single par_clk edge after a burst of same-bank descriptors; none was seen in
  160 M cycles at depth 6, and no depth excludes it under random hashing (R5-1)
- the Liberty models carry no arcs for the parser and capture ports (R6-8)
- sign-off's rtl check (a `tool:` row, see above), with no own stand-in check yet
- release 1.0 has not been made: `make signoff` from a clean checkout and the release run take longer
  than the closure runs left; the views, analyses and documents are built from run full-3
