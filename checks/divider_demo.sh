#!/usr/bin/env bash
set -euo pipefail

database=${1:?database (.odb)}
netlist=${2:?netlist (.v) of the same database}
parasitics=${3:?SPEF prefix, without _slow.spef or _fast.spef}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=${CHECK_WORK:-build/checks/divider_demo}
threads=${CHECK_THREADS:-4}
margin=25                                  # ps on each side of the SDF insertion band

for input in "$database" "$netlist" "${parasitics}_slow.spef" "${parasitics}_fast.spef"; do
  if [[ ! -s $input ]]; then
    echo "divider demo: $input is missing" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# The kit's models carry RVT names and a 10 ps precision, which would round the SDF delays. Run-time
# copies take 1 ps and the other suffixes.
models=$platform/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_*.v "$models/empty.v" | sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' > "$work/cells_R.v"
for vt in L SL; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$work/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$work/cells_$vt.v"
done
cells=("$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v")

# SDF
# One session per corner, so that no corner leaks into the other
start=$SECONDS
for corner in slow fast; do
  CORNER=$corner BUILD_DIR=$work PLATFORM_DIR=$platform NUM_THREADS=$threads CHECK_DB=$database \
    CHECK_SPEF=${parasitics}_$corner.spef CHECK_SDF=$work/$corner.sdf \
    openroad -exit -no_init -threads "$threads" checks/divider_demo_sdf.tcl > "$work/sdf_$corner.log" 2>&1 \
    || { tail -5 "$work/sdf_$corner.log"; exit 1; }
  grep -q "^divider demo: wrote" "$work/sdf_$corner.log" || { echo "divider demo: no SDF at $corner" >&2; exit 1; }
done
echo "divider demo: SDF written in $((SECONDS - start)) s"

# CLOCK CONE
# The full netlist runs far too slowly in Icarus with delays, so the check simulates the cells behind
# the four clocks: divider, holds, test-mode synchronizer, reset sequencer, clock muxes and tree
# buffers, with the scan inputs of its flops cut and driven from the bench.
python3 checks/divider_demo_cone.py "$netlist" "$work" slow:max="$work/slow.sdf" fast:min="$work/fast.sdf" \
  | tee "$work/cone.log"

# SIMULATIONS
failed=0
run() {
  local name=$1
  shift
  if ! timeout 600 vvp -n "$@" > "$work/$name.log" 2>&1; then
    echo "divider demo: $name crashed or timed out"
  fi
  grep '^divider demo: FAIL at' "$work/$name.log" | head -4 || true
  grep -v '^divider demo: FAIL at' "$work/$name.log" | grep '^divider demo\|ERROR' || true
  grep -q '^divider demo: PASS$' "$work/$name.log"
}

rtl_dir=${RTL_DIR:-rtl}
rtl=("$rtl_dir/trg_sync.sv" "$rtl_dir/trg_clock_buf.sv" "$rtl_dir/trg_clock_mux.sv" "$rtl_dir/trg_clock_divider.sv"
     "$rtl_dir/trg_clocks.sv" "$rtl_dir/trg_reset_ctrl.sv")
iverilog -g2012 -s divider_demo_tb -o "$work/rtl.vvp" checks/divider_demo_tb.sv checks/divider_demo_rtl.sv \
  "${rtl[@]}" tb/cells/kit_cells.sv > "$work/rtl_build.log" 2>&1 \
  || { tail -20 "$work/rtl_build.log"; exit 1; }
iverilog -g2012 -gspecify -ginterconnect -s divider_demo_tb -o "$work/netlist.vvp" checks/divider_demo_tb.sv \
  "$work/cone.v" "${cells[@]}" > "$work/netlist_build.log" 2>&1 \
  || { grep -v 'ifnone\|Timing checks are not' "$work/netlist_build.log" | tail -20; exit 1; }

echo "divider demo: RTL"
run rtl "$work/rtl.vvp" +margin=1 +point0=1 +point1=999 || failed=$((failed + 1))
for corner in slow fast; do
  echo "divider demo: netlist at $corner"
  # shellcheck disable=SC2046
  run "$corner" "$work/netlist.vvp" +sdf="$work/cone_$corner.sdf" $(cat "$work/insertion_$corner.txt") \
    +margin=$margin || failed=$((failed + 1))
done

# BAD INPUT
# The q flop of the divider gets 600 ps from clock to output at SS, past half a period, so every edge
# of clk_qtr and cap_clk moves. The check must catch it.
awk '/\(INSTANCE i_u_clocks__u_divider__q_reg\)/ { found = 1 }
     found && /IOPATH CLK QN/ { sub(/\(IOPATH CLK QN .*/, "(IOPATH CLK QN (0.6000000) (0.6000000))"); found = 0; edited = 1 }
     { print } END { exit !edited }' "$work/cone_slow.sdf" > "$work/cone_slow_bad.sdf" \
  || { echo "divider demo: the bad SDF was not made" >&2; exit 1; }
echo "divider demo: netlist at slow with q_reg at 600 ps (bad input, must fail)"
# shellcheck disable=SC2046
if run slow_bad "$work/netlist.vvp" +sdf="$work/cone_slow_bad.sdf" $(cat "$work/insertion_slow.txt") \
     +margin=$margin; then
  echo "divider demo: the bad input passed"
  failed=$((failed + 1))
elif ! grep -q 'FAIL at .*cap_clk .* edge .* outside' "$work/slow_bad.log"; then
  echo "divider demo: the bad input failed without a moved cap_clk edge"
  failed=$((failed + 1))
fi

if [[ $failed -ne 0 ]]; then
  echo "divider demo: check FAIL ($failed)"
  exit 1
fi
echo "divider demo: check passed"
