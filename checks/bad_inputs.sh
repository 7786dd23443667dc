#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 1 ]]; then
  echo "bad inputs: give the build folder that holds place.odb, cts.odb, synth.v and reports/scan_chains.txt" >&2
  exit 1
fi
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source=$(realpath -m "$1")
work=$(realpath -m "${BAD_INPUTS_DIR:-$root/build/bad_inputs}")
cd "$root"

# The folder is emptied before each run, so it must neither hold nor lie inside the source build.
if [[ $work/ == "$source"/* || $source/ == "$work"/* ]]; then
  echo "bad inputs: $work and $source overlap" >&2
  exit 1
fi

# Three threads, so that the checks can run beside a flow
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export NUM_THREADS=3 CHECK_THREADS=3
openroad=(openroad -exit -no_init -threads 3)

# SOURCES
for input in place.odb cts.odb synth.v reports/scan_chains.txt; do
  if [[ ! -s $source/$input ]]; then
    echo "bad inputs: $source/$input is missing, FAIL"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/source"
cp "$source/place.odb" "$source/cts.odb" "$source/synth.v" "$source/reports/scan_chains.txt" "$work/source/"
place=$work/source/place.odb
tree=$work/source/cts.odb
failures=0

# Edit a copy of a database with the Tcl on stdin: edit NAME SOURCE OUTPUT
edit() {
  local folder=$work/$1
  mkdir -p "$folder"
  cat > "$folder/edit.tcl"
  if ! SOURCE_DB=$2 BAD_DB=$3 "${openroad[@]}" "$folder/edit.tcl" > "$folder/edit.log" 2>&1 || [[ ! -s $3 ]]; then
    tail -5 "$folder/edit.log"
    echo "$1: the bad input could not be made, FAIL"
    failures=$((failures + 1))
    return 1
  fi
  grep "^edit:" "$folder/edit.log" || true
}

# Run a check on its bad input: expect NAME REQUIRED SHOWN COMMAND...
# The check must exit with an error and print a line for each pattern in REQUIRED (one a line), so
# that a crash or a missing file does not count. Lines that match SHOWN are printed.
expect() {
  local name=$1 required=$2 shown=$3
  shift 3
  local log=$work/$name/check.log
  local status=0
  local start=$SECONDS
  "$@" > "$log" 2>&1 || status=$?
  local missing=()
  while IFS= read -r pattern; do
    grep -q -E -- "$pattern" "$log" || missing+=("$pattern")
  done <<< "$required"
  if [[ $status -eq 0 ]]; then
    echo "$name: passed on its bad input, FAIL"
    failures=$((failures + 1))
  elif [[ ${#missing[@]} -ne 0 ]]; then
    tail -5 "$log"
    echo "$name: exit $status, but no line matches ${missing[*]}, FAIL"
    failures=$((failures + 1))
  else
    echo "$name: failed on its bad input (exit $status, $((SECONDS - start)) s)"
    grep -E -- "$shown" "$log" | head -8 | sed 's/^/    /' || true
  fi
}

# FOUR-STATE
# cap_valid_reg takes its own output as D, so no reset or load ever reaches it and it keeps the X it
# powers up with.
mkdir -p "$work/four_state"
if awk '
  /^ *DFFHQNx1_ASAP7_75t_L cap_valid_reg \(/ { inside = 1 }
  inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(cap_valid)"); edited++; inside = 0 }
  { print }
  END { exit edited != 1 }
' "$work/source/synth.v" > "$work/four_state/synth.v"; then
  echo "edit: D of cap_valid_reg taken from cap_valid"
  expect four_state '^cap_valid +unknown in .*FAIL$' '^cap_valid |^four-state: divider state' \
    env CHECK_WORK="$work/four_state/work" checks/four_state.sh "$work/four_state/synth.v"
else
  echo "four_state: cap_valid_reg is not in synth.v, FAIL"
  failures=$((failures + 1))
fi

# SLVT SHARE
# Every standard cell, taps and ties included, becomes its SLVT twin. The spare cells are dont_touch, which
# forbids the swap, so the mark comes off first.
if edit slvt_share "$place" "$work/slvt_share/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "[$master getName] has no SLVT twin"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  incr swapped
}
puts "edit: $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
EOF
  expect slvt_share '^SLVT share: FAIL$' '^SLVT share: ' \
    env CHECK_DB="$work/slvt_share/place.odb" "${openroad[@]}" checks/slvt_share.tcl
fi

# SCAN FLUSH
# The middle flop of chain 8 is bypassed: the next flop's SI joins the net that feeds its SI. The
# chain is one flop shorter than the report says, and its output is inverted.
if SCAN_REPORT=$work/source/scan_chains.txt edit scan_flush "$tree" "$work/scan_flush/cts.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set chain ""
set flops {}
foreach line [split [read [open $::env(SCAN_REPORT)]] "\n"] {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
  } elseif {$chain eq "8" && [string trim $line] ne ""} {
    lappend flops [string trim $line]
  }
}
set middle [expr {[llength $flops] / 2}]
set skipped [$block findInst [lindex $flops $middle]]
set next [$block findInst [lindex $flops [expr {$middle + 1}]]]
if {$skipped eq "NULL" || $next eq "NULL"} {
  error "flop $middle of chain 8 or the one after it is not in the database"
}
set net [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $net
puts "edit: chain 8 skips flop [expr {$middle + 1}] of [llength $flops], [$skipped getName]"
write_db $::env(BAD_DB)
EOF
  expect scan_flush '^chain 8: .*FAIL$' '^chain 8: |^scan flush: [0-9]+ chains' \
    env CHECK_WORK="$work/scan_flush/work" checks/scan_flush.sh "$work/scan_flush/cts.odb" "$work/source/scan_chains.txt"
fi

# CLOCK TREE AND CLOCK PIN SLEW
# The clk_core leaf buffer with the most sinks goes to the far corner of the core as the weakest SLVT
# buffer. The check reads BUILD_DIR/STAGE.odb and writes its reports beside it; with no SPEF there,
# it estimates the wires from placement. Only typical judges the pin slew.
if edit clock_tree "$tree" "$work/clock_tree/cts.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_u_core_mux_net_regs [$inst getName]]} continue
  set sinks [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  if {$sinks > $most} {
    set chosen $inst
    set most $sinks
  }
}
if {$chosen eq ""} {
  error "no clk_core leaf buffer"
}
set core [$block getCoreArea]
set master [$chosen getMaster]
lassign [$chosen getLocation] x y
set far_x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - [$master getWidth] : [$core xMin]}]
set far_y [expr {$y - [$core yMin] < [$core yMax] - $y ? [$core yMax] - [$master getHeight] : [$core yMin]}]
$chosen setLocation $far_x $far_y
$chosen swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
puts "edit: [$chosen getName] ($most sinks, [$master getName]) from ($x, $y) to ($far_x, $far_y) as BUFx2_ASAP7_75t_SL"
write_db $::env(BAD_DB)
EOF
  expect clock_tree $'^clk_core .* over$\n^clock pin slew .*\\(over\\)$' '^clk_core |^clock pin slew|limits missed' \
    env BUILD_DIR="$work/clock_tree" MODE=func CORNER=typical STAGE=cts "${openroad[@]}" flow/check_clocks.tcl
fi

# CLOCK PAIRS
# raddr_in[0] of the fire queue RAM is wired straight to the cap_ready port, whose minimum input delay
# is 0 ps after cap_clk, so the address can change within the RAM's 50 ps hold after rclk. With no
# SPEF the check times the tree database with estimated wires and ideal clocks, under which the source
# already fails on the bank RAMs' write data, so the cap_clk to clk_qtr row itself must turn negative.
if edit clock_pairs "$tree" "$work/clock_pairs/cts.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set ram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set ram $inst
  }
}
if {$ram eq ""} {
  error "no fire queue RAM"
}
set address [$ram findITerm {raddr_in[0]}]
set old [[[$address getNet] getFirstOutput] getInst]
set port [[$block findBTerm cap_ready] getNet]
$address disconnect
$address connect $port
puts "edit: raddr_in\[0\] of [$ram getName] on net [$port getName] of cap_ready instead of the output of [$old getName]"
write_db $::env(BAD_DB)
EOF
  expect clock_pairs '^cap_clk +clk_qtr .* -[0-9]' '^cap_clk +clk_qtr |negative slack, FAIL' \
    env RUN="bad input" RUN_COMMIT="$(git rev-parse --short HEAD)" CHECK_WORK="$work/clock_pairs/work" \
    checks/clock_pairs.sh "$work/clock_pairs/cts.odb" "$work/clock_pairs/clock_pairs.rst"
fi

# FLOORPLAN
# cap_valid leaves the east edge for the same height on the west edge.
if edit floorplan "$place" "$work/floorplan/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm cap_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 $y_min [expr {$x_max - $x_min}] $y_max
$pin setPlacementStatus PLACED
puts "edit: cap_valid pin from x $x_min to x 0 at y $y_min on [$layer getName]"
write_db $::env(BAD_DB)
EOF
  expect floorplan '^cap_valid on the west edge .* out of its place$' 'out of its place|floorplan check: [0-9]+ failures' \
    env BUILD_DIR="$work/floorplan" CHECK_DB="$work/floorplan/place.odb" "${openroad[@]}" flow/check_floorplan.tcl
fi

# CONSTRAINTS
# A new output port, spare_out, on the output net of cap_valid_reg, with no output delay
if edit constraints "$place" "$work/constraints/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set net [[[$block findInst cap_valid_reg] findITerm QN] getNet]
set bterm [odb::dbBTerm_create $net spare_out]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
puts "edit: output port spare_out on net [$net getName]"
write_db $::env(BAD_DB)
EOF
  expect constraints 'unconstrained endpoints?\. spare_out$' 'spare_out$|unconstrained or unclocked items' \
    env BUILD_DIR="$work/constraints" MODE=func CHECK_DB="$work/constraints/place.odb" "${openroad[@]}" \
    flow/check_constraints.tcl

  # The same port in shift mode, where endpoints behind clock gates are excused. cap_valid_reg is not behind
  # one, so spare_out must be listed as an unconstrained endpoint, not only as a port without output delay.
  mkdir -p "$work/constraints_shift"
  expect constraints_shift $'unconstrained endpoints?\\. spare_out$\n^shift: [0-9]+ endpoints of registers behind clock gates and [0-9]+ endpoints fed only from them' \
    'spare_out$|behind clock gates|unconstrained or unclocked items' \
    env BUILD_DIR="$work/constraints_shift" MODE=shift CHECK_DB="$work/constraints/place.odb" "${openroad[@]}" \
    flow/check_constraints.tcl
fi

# SPARE REPORT
# The open-area spare group farthest from any other is deleted, so that the logic around it lies beyond the
# 15 um bound.
if edit spare_report "$place" "$work/spare_report/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] < 2} {
  error "[dict size $groups] open-area spare groups"
}
set centres [dict create]
dict for {group insts} $groups {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  dict set centres $group [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set chosen ""
set farthest 0.0
dict for {group centre} $centres {
  lassign $centre x y
  set nearest 1e9
  dict for {other position} $centres {
    if {$other eq $group} continue
    set nearest [expr {min($nearest, hypot([lindex $position 0] - $x, [lindex $position 1] - $y))}]
  }
  if {$nearest > $farthest} {
    set chosen $group
    set farthest $nearest
  }
}
# Spare cells and tie nets are dont_touch, which forbids their removal.
set nets {}
foreach purpose {gates flops} {
  set net [$block findNet spare_${chosen}_low_$purpose]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set insts [dict get $groups $chosen]
foreach inst $insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
lassign [dict get $centres $chosen] x y
puts [format "edit: the %d cells of spare group %s at (%.1f, %.1f) deleted, %.1f um from the nearest other group" \
  [llength $insts] $chosen $x $y $farthest]
write_db $::env(BAD_DB)
EOF
  expect spare_report ' bound 15 um .*FAIL$' ' bound 15 um .*FAIL$|^spare report: ' \
    env CHECK_DB="$work/spare_report/place.odb" REPORT="$work/spare_report/spares.txt" \
    openroad -python -exit -no_init -threads 1 checks/spare_report.py
fi

# CLOCK PIN ON A TIE CELL
# The clock pin of cap_valid_reg leaves its clock for a tie-low net, as a spare flop's does. The check
# must list that pin and still excuse every spare flop, no more and no fewer.
if edit clock_pin "$place" "$work/clock_pin/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set flop [$block findInst cap_valid_reg]
if {$flop eq "NULL"} {
  error "no cap_valid_reg"
}
set low ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L" && ![string match spare_* [$inst getName]]} {
    set low [[$inst findITerm L] getNet]
    if {$low ne "NULL"} break
  }
}
if {$low eq "" || $low eq "NULL"} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] clock_pin_tie]
  lassign [$flop getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block clock_pin_low]
  [$tie findITerm L] connect $low
}
set clock [$flop findITerm CLK]
set old [$clock getNet]
$clock disconnect
$clock connect $low
set spares 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_flop[0-9]+$} [$inst getName]]} {
    incr spares
  }
}
puts "edit: cap_valid_reg/CLK from [$old getName] to the tie-low net [$low getName]; $spares spare flops"
write_db $::env(BAD_DB)
EOF
  spare_flops=$(sed -n 's/^edit: .*; \([0-9][0-9]*\) spare flops$/\1/p' "$work/clock_pin/edit.log")
  if [[ ${spare_flops:-0} -eq 0 ]]; then
    spare_flops=none
  fi
  excused="^func: $spare_flops spare flop clock pins tied low, excused as unclocked$"
  expect clock_pin $'unclocked .* cap_valid_reg/CLK$\n'"$excused" \
    'cap_valid_reg/CLK$|spare flop clock pins|unconstrained or unclocked items' \
    env BUILD_DIR="$work/clock_pin" MODE=func CHECK_DB="$work/clock_pin/place.odb" "${openroad[@]}" \
    flow/check_constraints.tcl
fi

# FLOP OFF ITS CHAIN
# The first functional scan flop whose output feeds the next flop's scan input straight is bypassed: that
# SI joins the net of the flop's own SI. The check's walk along the chain then misses that flop or the rest
# of its chain, so the chains hold fewer scan flops than there are.
if edit scan_chain "$place" "$work/scan_chain/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set skipped ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  set input [[$inst findITerm SI] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set next {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] == 1} {
    set skipped $inst
    break
  }
}
if {$skipped eq ""} {
  error "no scan flop feeds the next one's SI straight"
}
set next [lindex $next 0]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $input
puts "edit: [$skipped getName] off its chain, SI of [$next getName] on [$input getName]"
write_db $::env(BAD_DB)
EOF
  expect scan_chain '^chains hold [0-9]+ of [0-9]+ scan flops$' \
    '^chains hold|^chain [0-9]|floorplan check: [0-9]+ failures' \
    env BUILD_DIR="$work/scan_chain" CHECK_DB="$work/scan_chain/place.odb" "${openroad[@]}" flow/check_floorplan.tcl
fi

# ABSTRACT
# cap_ready moves north along the east edge by twice its height: still in its place by the side rules,
# but no longer where the released abstract has it.
if edit abstract "$place" "$work/abstract/place.odb" <<'EOF'; then
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm cap_ready]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
set shift [expr {2 * ($y_max - $y_min)}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x_min [expr {$y_min + $shift}] $x_max [expr {$y_max + $shift}]
$pin setPlacementStatus PLACED
puts "edit: cap_ready pin from y $y_min to y [expr {$y_min + $shift}] on [$layer getName]"
write_db $::env(BAD_DB)
EOF
  expect abstract $'^pin cap_ready: .* against \n^abstract: [0-9]+ differences from abstract/trg-1.3.def$' \
    '^pin |^abstract: |out of its place|floorplan check: [0-9]+ failures' \
    env BUILD_DIR="$work/abstract" CHECK_DB="$work/abstract/place.odb" "${openroad[@]}" flow/check_floorplan.tcl
fi

# RESULT
if [[ $failures -ne 0 ]]; then
  echo "bad inputs: $failures checks did not fail as they must, FAIL"
  exit 1
fi
echo "bad inputs: every check failed on its bad input, pass"
