#!/usr/bin/env bash
set -euo pipefail

if [[ $# -eq 0 ]]; then
  echo "four-state: no netlist given" >&2
  exit 1
fi
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=${CHECK_WORK:-build/checks/four_state}
mkdir -p "$work"

# CELL MODELS
# The kit's models carry RVT names only. The netlist also uses LVT and SLVT cells, so run-time copies
# take the other suffixes, and the primitives they share stay in the RVT copy.
#
# Flop outputs get 10 ps of delay in these copies. With none, a flop behind a deeper branch of the
# clock tree, or behind a clock gate, sees its neighbour's new value on the same edge.
models=$platform/verilog/stdcell
sources=$(ls "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v")
cat $sources | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$work/cells_R.v"
for vt in L SL; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$work/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$work/cells_$vt.v"
done

# The kit's SRAM model ORs a write into the old word, so a run-time copy writes the word instead. Its
# specify block goes too, since Icarus can't parse the path delay.
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
  "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v"; then
  echo "four-state: the SRAM model's write was not corrected" >&2
  exit 1
fi

# SIMULATION
# The SRAMs read X while ce is low, which is expected: rd_out is data, not control.
failed=0
for netlist in "$@"; do
  name=$(basename "$netlist" .v)
  echo "four-state: $netlist"
  if [[ ! -s $netlist ]]; then
    echo "four-state: $netlist is missing, FAIL"
    failed=$((failed + 1))
    continue
  fi

  start=$SECONDS
  if ! iverilog -g2012 -s four_state_tb -o "$work/$name.vvp" checks/four_state_tb.sv "$netlist" \
       "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" "$work/fakeram_256x128.v" \
       models/fakeregfile_64x64.v > "$work/${name}_build.log" 2>&1; then
    grep -v ': sorry: ifnone' "$work/${name}_build.log" | tail -20
    echo "four-state: $name does not compile, FAIL"
    failed=$((failed + 1))
    continue
  fi
  for state in 0 1 2 3; do
    if ! vvp -n "$work/$name.vvp" +divider=$state > "$work/${name}_${state}_run.log" 2>&1; then
      failed=$((failed + 1))
    fi
    if ! grep -q "^four-state: divider state $state" "$work/${name}_${state}_run.log"; then
      echo "four-state: $name, divider state $state gave no result, FAIL"
      failed=$((failed + 1))
    fi
    grep -v '^warning: ce_in' "$work/${name}_${state}_run.log" | grep -v '^VCD\|^four_state_tb.sv' || true
  done
  echo "four-state: $name took $((SECONDS - start)) s"
done

test "$failed" -eq 0
