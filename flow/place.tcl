source flow/setup.tcl
source flow/scan.tcl
read_views
load_stage $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CHECK
# Each macro is fixed, inside the core, on the manufacturing grid and clear of every other.
set core [$block getCoreArea]
set grid [expr {round(0.001 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# CONSTRAINT CHECK
sta::redirect_file_begin $reports/check_setup_place.txt
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end

source flow/clock_tools.tcl

# CLOCK GENERATION CELLS
# The divider's output inverters take SLVT like the rest of the clock and grow to x3, and the
# generated-clock buffers grow to BUFx12 to drive the test mux and the forwarded branch together.
foreach source {u_clocks/u_half_buf/u_cell u_clocks/u_qtr_buf/u_cell} {
  foreach inst [clock_generation_path [get_pins $source/A]] {
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set master INVx3_ASAP7_75t_L
    }
    if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL slvt]} {
      $inst swapMaster [[ord::get_db] findMaster $slvt]
    }
  }
  [sta::sta_to_db_inst [get_cells $source]] swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
}

# CLOCK ROOT
# The clock generation cells and the test muxes are fixed in the rows just above the clk_core pin,
# where the clock plan puts the root. Left to the placer they drifted 90 um east toward the reset
# controller, and every tree then started with that trunk. The forwarded-clock buffers stay free, so
# that they are placed beside their ports at the end of their branches.
set root_cells {}
foreach cell [get_cells {u_clocks/*_reg* u_clocks/u_divider/* u_clocks/u_test_sync/* u_clocks/*/u_cell u_clocks/*/u_inv}] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ni $root_cells && ![string match *u_par_buf* [$inst getName]] && ![string match *u_cap_buf* [$inst getName]]} {
    lappend root_cells $inst
  }
}
foreach source {u_clocks/u_half_buf/u_cell u_clocks/u_qtr_buf/u_cell} {
  foreach inst [clock_generation_path [get_pins $source/A]] {
    if {$inst ni $root_cells} {
      lappend root_cells $inst
    }
  }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
place_near_pin $root_cells [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# GLOBAL PLACEMENT
# Timing-driven at a target density a little above the cells' share of the free rows.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set density [expr {min(0.85, max(0.55, $cell_area / $free_area + 0.15))}]
puts [format "placement: cells %.0f um2 in %.0f um2 of rows, density %.2f" $cell_area $free_area $density]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# SPARE CELLS AND SCAN CHAINS
# The spare gates go in on the global placement's cell positions, the chains are stitched, and the spare
# flops follow under the same prefix, so that no chain takes them; all are legalized below.
source flow/spares.tcl
set spare_groups [spare_plan]
spare_insert_gates $spare_groups
scan_stitch
spare_insert_flops $spare_groups
global_connect
spare_protect

# SUPPLY CHECK
# Every supply pin sits on its net; the grid check follows legalization.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# buffer_ports passes by every input under case analysis, and the functional constraints hold the scan
# inputs at 0, so each scan input gets its buffer here, in the row beside its pin, and feeds its chain
# through it. scan_clk gets its root buffer with the clock tree.
buffer_ports
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {max([$pin_box yMin], [$core_box yMin]) / double($dbu) + 1.0}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name input_scan_in_$chain -net_name scan_in_${chain}_buffered
}
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Sizing and buffering on placement wires, so that the placed figures count them; hold waits for the
# clock tree.
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# The grid check needs every cell on a row, so it follows legalization.
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement

report_stage_timing place
report_design_area
save_stage place
