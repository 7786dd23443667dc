#!/usr/bin/env bash
set -euo pipefail

design=${1:?netlist (.v) or database (.odb)}
report=${2:?scan chain report}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=${CHECK_WORK:-build/checks/scan_flush}
threads=${CHECK_THREADS:-4}

for input in "$design" "$report"; do
  if [[ ! -s $input ]]; then
    echo "scan flush: $input is missing" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# NETLIST
# Taps and fillers have no function and no model.
if [[ $design == *.odb ]]; then
  cat > "$work/write_netlist.tcl" <<EOF
read_db $design
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
EOF
  openroad -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; exit 1; }
  netlist=$work/netlist.v
else
  netlist=$design
fi

# CHAIN LENGTHS
# One line per scan_out bit, in hex for the bench's readmemh.
for chain in $(seq 0 9); do
  length=$(awk -v port="scan_out[$chain]" '
    $1 == "chain" && $NF == port { for (i = 2; i < NF; i++) if ($i == "length") print $(i + 1) }
  ' "$report")
  if [[ -z $length ]]; then
    echo "scan flush: $report has no chain ending at scan_out[$chain]" >&2
    exit 1
  fi
  printf '%x\n' "$length"
done > "$work/chains.hex"

# CELL MODELS
# Yosys builds models from the Liberty functions of every Vt. The SRAM model of the kit ORs a write
# into the old word, so a run-time copy writes the word instead.
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    libraries+="read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$group; "
  done
done
yosys -q -p "$libraries write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { tail -5 "$work/cells.log"; exit 1; }
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"

# BUILD AND RUN
# The shift takes well under a second, so the model is compiled without optimization, which halves
# the build.
start=$SECONDS
verilator --binary --timing -j "$threads" --top-module scan_flush_tb -Mdir "$work/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  checks/scan_flush_tb.sv "$netlist" "$work/cells.v" "$work/fakeram_256x128.v" models/fakeregfile_64x64.v \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
echo "scan flush: built in $((SECONDS - start)) s"

"$work/obj/Vscan_flush_tb" +chains="$work/chains.hex" | tee "$work/run.log"
