#!/usr/bin/env bash
set -euo pipefail

bad=0
if [[ ${1:-} == --bad ]]; then
  bad=1
  shift
fi
design=${1:?netlist (.v) or database (.odb)}
shift
seeds=("$@")
if [[ ${#seeds[@]} -eq 0 ]]; then
  seeds=(1 2 3)
fi
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
work=${CHECK_WORK:-build/checks/rtl_lockstep}
cycles=${LOCKSTEP_CYCLES:-1000000}
jobs=${LOCKSTEP_JOBS:-3}
depth=${INTAKE_DEPTH:-6}
# RTL_DIR names a patched copy of the RTL, such as a functional ECO's
rtl_dir=${RTL_DIR:-rtl}

for input in "$design" checks/rtl_lockstep_tb.sv models/fakeregfile_64x64.v "$rtl_dir/trg.sv"; do
  if [[ ! -s $input ]]; then
    echo "rtl lockstep: $input is missing, FAIL" >&2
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
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/design.v
EOF
  openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { tail -5 "$work/write_netlist.log"; echo "rtl lockstep: no netlist from $design, FAIL"; exit 1; }
  source_netlist=$work/design.v
else
  source_netlist=$design
fi

# The netlist's top takes another name so that it can sit beside the RTL
sed -E 's/^module trg\b/module trg_netlist/' "$source_netlist" > "$work/netlist.v"
if ! grep -q '^module trg_netlist\b' "$work/netlist.v"; then
  echo "rtl lockstep: $design has no module trg, FAIL" >&2
  exit 1
fi

# BROKEN COPY
# One AND2 becomes an OR2: the first met on a walk back from ring_out_data[16], the low bit of read data,
# through gates and flop D pins.
if [[ $bad -eq 1 ]]; then
  python3 - "$work/netlist.v" <<'EOF' || { echo "rtl lockstep: no gate to break, FAIL"; exit 1; }
import re, sys
path = sys.argv[1]
text = open(path).read()
driver = {}
for kind, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body))
    for output in ('Y', 'QN', 'Q'):
        if output in pins:
            follow = ['D'] if output != 'Y' else [pin for pin in pins if pin != 'Y']
            driver[pins[output]] = (kind, name, [pins[pin] for pin in follow if pin in pins])
for target, source in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+);', text, re.M):
    driver.setdefault(target, ('assign', None, [source]))
queue = ['ring_out_data[16]']
seen = set(queue)
while queue:
    kind, name, sources = driver.get(queue.pop(0), ('', None, []))
    if re.match(r'AND2x\d+_ASAP7', kind):
        broken = kind.replace('AND2', 'OR2', 1)
        pattern = r'^(\s*)' + re.escape(kind) + r'(\s+' + re.escape(name) + r'\s)'
        text = re.sub(pattern, lambda match: match.group(1) + broken + match.group(2), text, count=1, flags=re.M)
        open(path, 'w').write(text)
        print(f'rtl lockstep: broken copy, {name} changed from {kind} to {broken}')
        sys.exit(0)
    for net in sources:
        if net not in seen:
            seen.add(net)
            queue.append(net)
sys.exit(1)
EOF
fi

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
  || { tail -5 "$work/cells.log"; echo "rtl lockstep: no cell models, FAIL"; exit 1; }
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$platform/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v"; then
  echo "rtl lockstep: the SRAM model's write was not corrected, FAIL" >&2
  exit 1
fi

# BUILD
# Every flop and memory without a reset starts random (x-initial), and each explicit X of the models
# becomes a random value, so that state which no reset sets differs between the two copies.
start=$SECONDS
verilator --binary --timing -j "$jobs" --top-module rtl_lockstep_tb -GINTAKE_DEPTH="$depth" -Mdir "$work/obj" \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
  checks/rtl_lockstep_tb.sv "$rtl_dir"/*.sv "$work/netlist.v" "$work/cells.v" "$work/fakeram_256x128.v" \
  models/fakeregfile_64x64.v > "$work/build.log" 2>&1 || {
  grep -m 20 '%Error' "$work/build.log" || tail -20 "$work/build.log"
  echo "rtl lockstep: does not compile, FAIL"
  exit 1
}
echo "rtl lockstep: $design built in $((SECONDS - start)) s"

# RUN
# One simulation a seed, at most $jobs at a time. A seed takes about 35 s for 1,000,000 cycles, so an hour
# means a hung run.
start=$SECONDS
for seed in "${seeds[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n || true
  done
  timeout 3600 "$work/obj/Vrtl_lockstep_tb" +seed="$seed" +cycles="$cycles" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 > "$work/seed_$seed.log" 2>&1 &
done
wait || true

failed=0
total_cycles=0
total_comparisons=0
total_descriptors=0
total_records=0
for seed in "${seeds[@]}"; do
  log=$work/seed_$seed.log
  grep '^rtl lockstep\|^seed' "$log" || true
  if ! grep -q "^seed $seed: PASS" "$log"; then
    failed=$((failed + 1))
    if ! grep -q '^rtl lockstep: FAIL' "$log"; then
      tail -5 "$log"
      echo "rtl lockstep: seed $seed gave no result, FAIL"
    fi
    continue
  fi
  pattern="^seed $seed: ([0-9]+) cycles, ([0-9]+) output comparisons, ([0-9]+) descriptors in, ([0-9]+) fire records"
  if ! read -r run_cycles comparisons descriptors records < <(sed -nE "s/$pattern.*/\1 \2 \3 \4/p" "$log"); then
    echo "rtl lockstep: seed $seed gave no summary, FAIL"
    failed=$((failed + 1))
    continue
  fi
  total_cycles=$((total_cycles + run_cycles))
  total_comparisons=$((total_comparisons + comparisons))
  total_descriptors=$((total_descriptors + descriptors))
  total_records=$((total_records + records))
done
echo "rtl lockstep: ${#seeds[@]} seeds ran in $((SECONDS - start)) s"

# The broken copy must fail on a mismatch, not on a run that gave no result
if [[ $bad -eq 1 ]]; then
  if grep -q '^rtl lockstep: FAIL at .* RTL .* netlist ' "$work"/seed_*.log; then
    echo "rtl lockstep: broken netlist rejected as expected"
    exit 0
  fi
  echo "rtl lockstep: broken netlist not rejected, FAIL"
  exit 1
fi

if [[ $failed -ne 0 ]]; then
  echo "rtl lockstep: FAIL, $failed of ${#seeds[@]} seeds"
  exit 1
fi
echo "rtl lockstep: PASS, $total_cycles cycles, $total_comparisons output comparisons," \
  "$total_descriptors descriptors in, $total_records fire records out"
