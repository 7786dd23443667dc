# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser
descriptor streams, hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight
256x128 single-port banks, runs a read-modify-write of the flow's state through two lookup pipelines
at one descriptor per clk_core cycle, advances the flow's trigger program, and sends fire records
through a 64x64 two-clock queue to the capture controller. Configuration and counters ride the chip's
register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz: about 51,500 cells plus nine
SRAM macros.

![placed layout](doc/layout.png)

The design is **not signed off**. The RTL, bench, constraints and flow through global placement are
in place; clock trees, routing, the GDS and the full sign-off run are open (see below).

## Targets and results

| target | requirement | measured | run, commit |
|---|---|---|---|
| clock | 1.0 GHz clk_core, 500 MHz clk_half, 250 MHz clk_qtr, 100 MHz clk_ring and scan_clk | constraints in place | `constraints/` |
| setup slack, SS, func, placed | within 5% of the period (-50 ps) | -23.5 ps before repair, intake depth 4 | runs/place-1.rst, ee04fe1 |
| throughput | 1,000 descriptors per 1,000 cycles | bench workload run, see runs/ | runs/bench.rst |
| size | about 50,000 cells | 51,469 cells at intake depth 4 | runs/synth-depth.rst |
| outline | 1.6:1 at 56% starting utilization | 229.01 x 143.10 um core (die 231.17 x 145.26 um) at 55.8% | runs/place-1.rst, ee04fe1 |
| setup and hold, every mode, SS and FF | met with OCV | open | |
| insertion delay | 350 ps clk_core, 420 ps divided | open | |
| skew | 80 ps per domain | open | |
| SLVT share | at most 25% of instances | open | |
| static IR drop | 3% per rail | open | |
| routing layers | signals M1 to M7, M8 and M9 for power | in the flow settings | `flow/` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `trg` |
| `tb/` | self-checking top-level bench and the transaction-level reference model |
| `models/` | simulation model of the fire queue register file |
| `model/` | Murphi models of the bank protocol and the lookup pipeline (`make model`) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | our own Tcl flow on Yosys and OpenROAD, one script per stage |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with
read_slang, OpenROAD, Verilator, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

    make synth          # netlist at build/trg/synth.v; INTAKE_DEPTH=4 by default
    make place          # floorplan, scan swap and stitching, grid, global placement, own checks
    make bench          # sign-off's design and bench checks
    make signoff        # everything to GDS, then the full sign-off run (hours)

Test command (what CI runs): `bash .ci/run`, which calls `make ci`: sign-off's lock, design, bench
and mutant checks, the flow through global placement with its constraint and floorplan checks, and
the early sign-off run on the placed database.

`build/` is meant to be a link to a folder under `/var/cache`; a clean checkout creates a plain
folder.

## Status

Closed:
- specification, interface, integration notes and review table (`doc/`)
- full-size RTL of every unit of the plan
- constraints for both modes; flow through global placement on the designed floorplan

Open (each also in `signoff/pending`):
- clock tree, routing, GDS and the full sign-off run
- the project's own scripts for insertion delay and skew, SLVT share, clock pair table
