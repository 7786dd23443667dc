# Esbjerg-TRG

Esbjerg-TRG is the flow-keyed trigger engine of a 100G network analyzer. It takes two parser descriptor streams,
hashes each 5-tuple with CRC-32C into one of 4,096 flow entries held in eight 256x128 single-port banks, runs a
read-modify-write of the flow's state through two lookup pipelines at one descriptor per clk_core cycle, advances
the flow's trigger program, and sends fire records through a 64x64 two-clock queue to the capture controller.
Configuration and counters ride the chip's register ring. The block is one flat level, `trg`, in ASAP7 at 1.0 GHz:
about 60,000 cells plus nine SRAM macros, in a 233.334 x 146.610 um outline.

![routed layout](doc/layout.png)

The picture is drawn by `flow/layout_picture.py` from release 1.4's database (run release-1.4, stages of 47d7683): cell density coloured by unit, the eight banks
in four mirrored pairs along the north edge and the fire queue RAM in the south-east, each with the edge of its pins
marked and named, the clock trunks, and the spare cell groups.

## Releases

| release | what it is | commit | state | rebuild |
|---|---|---|---|---|
| 1.0 | first layout of the frozen RTL | d6f9443 | not signed off (slack, clocks, electrical, rtl) | `make signoff` at d6f9443 |
| 1.1 | timing and hold closed | c11a419 | signed off, SIGNOFF PASS trg: 29 passed | `make signoff` at c11a419 |
| 1.2 | hold padding and power recovered at their cause | 572cfea (stages of 33d9684) | signed off, SIGNOFF PASS trg: 29 passed | `make signoff-1.2` at 92d68bf |
| 1.3 | change request CR-1 (counter interval reads) as a functional ECO on release 1.2's layout | 92d68bf | signed off, SIGNOFF PASS trg: 30 passed | `make signoff` at 92d68bf |
| 1.4 | respin base: release 1.3's function built from RTL with the delayed program enable, release 1.3's abstract, spare cells, shift hand-off at the scan flops | daaf80c (stages of 47d7683) | signed off, SIGNOFF PASS trg: 30 passed | `make signoff` at daaf80c |

An older release is rebuilt in a clean clone at its commit, with `build` linked to an empty folder, for example
`git clone . ../trg-1.3 && cd ../trg-1.3 && git checkout 92d68bf && make signoff RUN=release-1.3` (5 hours 44
minutes at 12 threads). Their own make rules and ECO scripts stay at those commits: CR-1 is in the RTL now and its
patch no longer applies. The lock holds the locked limits alone, which no release has changed.

**Release 1.4 is the signed-off release** (runs/release-1.4.rst). It is release 1.3's function built from the
tree's RTL by the flow, in release 1.3's abstract, with 1,041 spare cells for metal-only changes, the program
enable that reaches L6 one cycle after an enabling PROG_CTRL write, and shift hand-off constraints that hold
scan_en at the scan flops' SE pins. A clean clone at 47d7683 built it from an empty build folder in 4 hours 33
minutes at 12 threads, and `signoff run --release` on that database at daaf80c ended SIGNOFF PASS trg: 30 passed, with 60,774
placed cells and 83.76 mW. Release 1.3 (runs/release-1.3.rst) stays signed off as it was.

The metal-only change flow on the spares (`eco/metal`, plan, section Metal-only changes) is outside the build and
CI. It ran at 88ef771 on a copy of run record-1.4's database (runs/metal-eco-trial.rst): one counter gate rebuilt
from two spares, 5 nets rerouted, no cell moved, 6 min 7 s from the start database to the GDS, and sign-off's
frozen, equiv, rtl, slack, routing, drc and lvs checks passed. `make metal-trial` runs it on the tree's database.

## Targets and results

Release 1.4's figures come from run release-1.4 (stages of 47d7683, own checks at dbc2bc3, release sign-off at daaf80c), release
1.3's from its release run at 92d68bf. The detail is in runs/release-1.4.rst and runs/release-1.3.rst.

| target | requirement | release 1.3 | release 1.4 |
|---|---|---|---|
| throughput | 1,000 descriptors per 1,000 clk_core cycles | 1,000; storm run 0 lost edges | 1,000; storm run 0 lost edges |
| size | about 57,000 cells at depth 6; placed cells at most 62,000 | 57,798 synthesized, 59,589 placed | 56,749 synthesized, 60,774 placed (1,041 spares) |
| outline | 1.6:1 at 56% starting utilization, die at most 34,210 um2 | 233.334 x 146.610 um, 61.7% routed | release 1.3's abstract (frozen: ports, pins, pin order and outline kept), 62.1% routed |
| setup, SS | met in both modes | func +26.1 ps, shift +111.2 ps | func +10.5 ps, shift +150.9 ps |
| hold, FF | met in both modes | +8.9 ps | +10.4 ps |
| slew, capacitance | Liberty and 320 ps | 0 pins over | 0 pins over |
| DRC, LVS, routing | clean | pass | pass |
| insertion, skew | 350 ps clk_core, 420 ps divided; 80 ps per domain | clk_core 305.1 ps, 49.5 ps skew (own check) | clk_core 330.2 ps, 70.1 ps skew; clk_half 364.8 ps (func, SS, own check) |
| clock pin slew | 60 ps | 44.0 ps at TT | 35.3 ps at TT |
| scan | every chain shifts | 10 chains flush | 10 chains flush (scan flush check), 138 spare flops off the chains |
| SLVT share | at most 25% of instances | 1.98% | 0.86% (523 of 60,774; 21 cells swapped on the one path under 5 ps) |
| IR drop, power | 3% per rail; at most 85.0 mW at the workload | 2.60%; 84.41 mW | 2.62%; 83.76 mW |
| spares | every logic cell within 15 um (45 um in the bank channels) of each type | none | 1,041 in 73 groups, every supply pin on its net; worst 14.73 um open, 42.53 um in the channels; 131 um2, 2.4 uW at TT |
| coverage, mutants | 90% of lines and branches; sign-off's bars | 99.5%, 99.6%; 28 of 30 | 99.5%, 99.6%; 28 of 30, control 20 of 20 |
| RTL against netlist | sign-off equiv and rtl | pass (patched design) | pass (the tree's RTL) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `trg` |
| `tb/` | self-checking top-level bench and the transaction-level reference model |
| `models/` | simulation model of the fire queue register file |
| `model/` | Murphi models of the bank protocol and the lookup pipeline |
| `formal/` | proofs of the fire staging bound, the update history and the counter reads |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | our own Tcl flow on Yosys and OpenROAD, one script per stage, spare cells included |
| `abstract/` | release 1.3's die, rows, pins and macros as a DEF (generated), the abstract that release 1.4 keeps |
| `eco/metal/` | the metal-only change flow on spare cells |
| `checks/` | own checks: four-state, SLVT share, clock pairs, scan flush, clock tree, divider demonstration, RTL lockstep, spare report |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | plan and interface specification, integration notes, review table, status, models, generated tables |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` and `make proofs` also need the Debian package `rumur`.

## Use

    make synth place cts grt route final   # netlist, floorplan in release 1.3's abstract, spares, scan, tree, route
    make eco eco-swap     # repair on the routed database and route again; threshold-voltage swap, no new wires
    make views            # GDS, LEF, netlist, SDC of both modes; Liberty, early Liberty and SPEF at SS, TT, FF;
                          # the interface logic model
    make docs RUN=        # pin order and model comparison tables from the signed-off database
    make bench proofs     # sign-off's lock, design and bench checks; the proofs and the bank protocol model
    make own-checks       # four-state, SLVT share, clock pairs, scan flush, clock tree, divider, lockstep, spares
    make check-bad-inputs # each own check on an edited copy, each must fail
    make signoff          # everything to GDS, the views, the own checks and the full sign-off run (hours)
    make metal-trial      # the metal-only change trial on a copy of the signed-off database, and its checks

`make signoff` judges `build/trg/eco_swap.odb` (the routed database after its ECO and threshold-voltage swap) with
`signoff/trg.toml`; `LAYOUT=final` or `LAYOUT=eco` judges an earlier stage for diagnosis only. `make views-checks`
builds the views and own checks alone, to run beside `signoff run signoff/trg.toml --record` or `--release`.
Detailed routing takes about 28 GB and 1 hour 20 minutes to 1 hour 45 minutes at 12 threads and waits on a machine-wide lock
(`DROUTE_LOCK`); the ECO stage routes the block again from its guides in about as long. `build/` is meant to be a
link to a folder under `/var/cache`; a clean checkout makes a plain folder.

Test command, which CI runs: `bash .ci/run`. It calls `make ci`: sign-off's lock, design, bench, coverage and
mutant checks, the proofs, the flow through global placement with its constraint and floorplan checks, the
four-state check on the synthesized netlist and the early sign-off run on the placed database. It passed on a
clean clone of f0d0fa2 (5 passed, 0 failed, 24 minutes at 3 threads with an empty HOME); the later commits change
documents only. Release 1.4's sign-off ran the bench of daaf80c; the starve run's port check
(runs/starve-ports.rst) came after it and has not run in sign-off's gatesim.

## Status

Release 1.4 is signed off. The open items, and the closed ones, are listed in doc/status.rst; each release's record
is in runs/.
