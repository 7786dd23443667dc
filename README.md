# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 55,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is made by `flow/layout_picture.py` from the GDS of run full-2 (the frozen RTL of commit
12f40bb, before any ECO): the eight banks in four mirrored pairs along the north edge, the fire queue
RAM in the south-east.

The design is **not signed off**. The recorded sign-off run (runs/signoff-2.rst) ends SIGNOFF FAIL with
24 checks passing; see the status below and `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` and the commit of the RTL they were measured on. Runs full-2
and signoff-2 are of the frozen RTL, with the flow of commit 55b99de.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run); 1,000 with every packet firing; storm run 0 lost par_clk edges in 24 windows (RTL), one lost edge from seed 2 on the synthesized netlist | signoff-2, 12f40bb |
| size | about 50,000 cells (corrected to about 55,000) | 54,508 cells at depth 4, 49,115 logic cells, 9,242 registers | signoff-2, 12f40bb |
| outline | 1.6:1 at 56% starting utilization | core 231.174 x 144.450 um (33,393 um2), die 233.334 x 146.610 um (34,209 um2), 55.9% | full-2, 12f40bb |
| setup, SS | met in both modes | func -70.9 ps (133 endpoints), shift +200.8 ps | signoff-2, 12f40bb |
| hold, FF and SS | met in both modes | func -68.1 ps at FF, shift -80.4 ps at SS; no ECO | signoff-2, 12f40bb |
| DRC, LVS, routing | clean | 0 markers judged, LVS and routing pass, signals on M2 to M7 | signoff-2, 12f40bb |
| static IR drop | 3% per rail | 2.70% (18.9 mV) | signoff-2, 12f40bb |
| power | (figure) | 94.4 mW at the workload, 60.8 mW of it the macros | signoff-2, 12f40bb |
| insertion delay | 350 ps clk_core, 420 ps divided | routed, SS: clk_core 412.2 ps (missed), clk_half 340.8 ps, clk_qtr 237.6 ps; after the tree 351.4 ps on clk_core | full-2, 12f40bb |
| skew | 80 ps per domain | routed, SS: clk_core 116.7 ps (missed), clk_half 24.8 ps, clk_qtr 3.8 ps, clk_ring 19.6 ps | full-2, 12f40bb |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 101.6 ps at TT on 7 of 9,242 pins (missed) | signoff-2, 12f40bb |
| SLVT share | at most 25% of instances | passes on the routed database | full-2, 12f40bb |
| coverage | 90% of lines and branches | 99.4% lines, 99.6% branches | signoff-2, 12f40bb |
| mutants | 26 of 30, 14 of 20 in control | 86.7% of all, 100% in control | signoff-2, 12f40bb |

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
| `checks/` | the project's own checks: four-state simulation, SLVT share, clock pair table, scan flush, clock tree |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, review table, models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

    make synth          # netlist at build/trg/synth.v; INTAKE_DEPTH=4 by default
    make place          # floorplan, scan swap and stitching, grid, placement, own checks
    make cts route final views eco
    make bench          # sign-off's lock, design and bench checks
    make proofs         # the staging bound by k-induction
    make model          # Murphi models (outside CI)
    make signoff        # everything to GDS, the views, the own checks and the full sign-off run (hours)

`make signoff` builds the routed database and its views and judges it with the own checks and the
sign-off command, which is what run signoff-2 did. `LAYOUT=eco` (and `-D stage=eco` for a direct
sign-off run) judges the ECO's database instead, once the ECO converges. `BUILD_DIR=` and `-D build=`
name another build folder.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench,
coverage and mutant checks, the proofs, the flow through global placement with its constraint and
floorplan checks, the four-state check on the synthesized netlist and the early sign-off run on the
placed database.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

The RTL is frozen at commit 12f40bb (see the plan, section RTL freeze).

Closed:
- specification, interface, integration notes, review table (rows DR, R2, W, R3 and R4), Murphi models
- full-size RTL of every unit of the plan, with the credit-based staging hold (review row R3-1) and the
  divider's reset hold (R3-2); bench of twelve runs with the reference model; coverage and mutants above
  their bars; the staging bound proved
- constraints for both modes; the flow to GDS on the designed floorplan with the clock root at the pin
- a routed GDS of the frozen RTL with 0 router and DRC markers, LVS, IR drop and power passing, and the
  full sign-off run and the own checks on it (runs/full-2.rst, runs/signoff-2.rst)

Open (each with its figure in `signoff/pending` or `doc/design_review.rst`):
- setup -70.9 ps at SS and hold in both modes at FF and SS; 157 slew violations; no repair has run
  after routing, because the ECO's incremental detailed route did not converge (run full-2)
- gatesim: a storm window from seed 2 loses one par_clk edge on the synthesized netlist, and the
  clocks run on the routed netlist sees a cap_clk edge skipped; neither is analysed yet
- clk_core insertion 412.2 ps against 350 ps, skew 116.7 ps against 80 ps and 7 clock pins over the
  60 ps slew bar on the routed tree, after three attempts (runs cts-1, cts-2, full-2)
- review findings not fixed in this RTL: W-3 (sweep starvation), W-4 (SWEEP_INTERVAL bound not
  enforced); the rate of lost par_clk edges from bank conflicts at depth 4 (R3-4)
