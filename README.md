# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 51,000 cells plus nine
SRAM macros.

![routed layout](doc/layout.png)

The picture is made by `flow/layout_picture.py` from the GDS of run route-1 (commit de65297): the
eight banks in four mirrored pairs along the north edge, the fire queue RAM in the south-east.

The design is **not signed off**. See the status below and `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` and the commit of the design they were measured on.

| target | requirement | measured | run, commit |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000 (workload run), 1,000 with every packet firing once the fire queue is full | bench, 2e3d774 |
| size | about 50,000 cells (corrected to about 55,000) | 51,469 cells at depth 4 first; 55,081 after the counter change | synth-depth, place-2 |
| outline | 1.6:1 at 56% starting utilization | core 229.01 x 143.10 um, die 231.17 x 145.26 um, 55.8% | place-1, ee04fe1 |
| setup, SS, func, placed | within 5% of the period | -23.5 ps before repair | place-1, ee04fe1 |
| setup and hold after the tree | met at SS and FF | SS -16.7 ps, FF hold +1.8 ps | cts-1, de65297 |
| setup and hold, routed, sign-off | met in both modes at SS and FF | SS setup -106 ps, FF hold -53 ps (func), shift hold -107 ps; ECO not run | signoff-1, de65297 |
| setup, SS, func, placed, current RTL | within 5% of the period | +19.8 ps with repair, 55,081 cells | place-2, f36d4ef |
| DRC, LVS, routing | clean | 0 markers, LVS and routing pass | signoff-1, de65297 |
| power | (figure) | 87.1 mW at the workload, 60.8 mW of it the macros | signoff-1, de65297 |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 387.9 ps (missed), clk_half 412.6 ps, clk_qtr 367.1 ps at SS | cts-1, de65297 |
| skew | 80 ps per domain | 40.3 ps clk_core, 12.6 ps clk_half, 8.7 ps clk_qtr at SS | cts-1, de65297 |
| clock pin slew | 60 ps (sign-off's ASAP7 bar) | 38.9 ps worst at SS | cts-1, de65297 |
| SLVT share | at most 25% of instances | 2.8% after the tree | own check on cts-1, de65297 |
| routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, none on M8 or M9 | signoff-1, de65297 |
| static IR drop | 3% per rail | 2.24% (15.7 mV) | signoff-1, de65297 |
| coverage | 90% of lines and branches | 98.2% lines, 98.8% branches | bench, 97b0823 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | bench, 2e3d774 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `trg` |
| `tb/` | self-checking top-level bench and the transaction-level reference model |
| `models/` | simulation model of the fire queue register file |
| `model/` | Murphi models of the bank protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | our own Tcl flow on Yosys and OpenROAD, one script per stage |
| `checks/` | the project's own checks: four-state simulation, SLVT share, clock pair table, scan flush |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, review table, models |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

    make synth          # netlist at build/trg/synth.v; INTAKE_DEPTH=4 by default
    make place          # floorplan, scan swap and stitching, grid, placement, own checks
    make cts route final views eco
    make bench          # sign-off's lock, design and bench checks
    make model          # Murphi models (outside CI)
    make signoff        # everything to GDS, the own checks and the full sign-off run (hours)

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench and
mutant checks, the flow through global placement with its constraint and floorplan checks, and the
early sign-off run on the placed database.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout makes a plain folder.

## Status

Closed:
- specification, interface, integration notes, review table, Murphi models
- full-size RTL of every unit of the plan; bench of eleven runs with the reference model, coverage and
  mutants above their bars
- constraints for both modes; the flow through placement on the designed floorplan in CI

Open (each with its figure in `signoff/pending` or `doc/design_review.rst`):
- the first full sign-off run (runs/signoff-1.rst) ends SIGNOFF FAIL on slack, clocks, electrical, sdc
  and the items fixed after it; the routed layout is of commit de65297, before the reset controller
  and counter changes, and the ECO stage has not run on it
- clk_core insertion delay 387.9 ps against 350 ps
- the own checks have not run on the routed database
- review findings not fixed in this RTL: R3-1 (fire-storm hold can drop par_ready at intake depth 4),
  R3-2 (divider unknown in four-state simulation without a test-mode power-up), W-3 (sweep starvation),
  W-4 (SWEEP_INTERVAL bound not enforced)
- RTL freeze is not declared yet
