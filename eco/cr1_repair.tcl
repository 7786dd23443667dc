source flow/setup.tcl
source flow/shift_mode.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $build/$::env(SOURCE).odb
set block [ord::get_db_block]
set_parasitics
if {$mode eq "shift"} {
  read_shift_constraints
} else {
  read_constraints
}
set_dont_use $dont_use_cells

# FREE CELLS
# Repair may size and buffer only the cells and nets that the ECO added. Every start cell and start
# net is fixed, also where the patch gave a start net one new load.
proc read_names {file} {
  set names [dict create]
  set handle [open $file]
  foreach name [split [read $handle] "\n"] {
    dict set names $name 1
  }
  close $handle
  return $names
}
set start_cells [read_names $build/cr1_start_cells.txt]
set start_nets [dict create]
set handle [open $build/cr1_start_nets.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set start_nets [lindex $line 0] 1
}
close $handle
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $start_cells [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $start_nets [$net getName]]
}

estimate_parasitics -placement
set through [get_pins -quiet cr1_*/Y]
proc report_patch {tag} {
  global reports through corner mode
  report_checks -path_delay max -through $through -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/cr1_${tag}_${mode}_${corner}_setup.txt
  report_checks -path_delay min -through $through -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/cr1_${tag}_${mode}_${corner}_hold.txt
  set control [get_cells u_regs/clear_on_read_reg]
  foreach delay {max min} {
    report_checks -path_delay $delay -from $control -format full_clock_expanded -digits 1 \
      > $reports/cr1_${tag}_${mode}_${corner}_control_from_$delay.txt
    report_checks -path_delay $delay -to $control -format full_clock_expanded -digits 1 \
      > $reports/cr1_${tag}_${mode}_${corner}_control_to_$delay.txt
  }
  puts "cr1 $tag $mode $corner: worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cr1_${tag}_${mode}_${corner}_electrical.txt
}
report_patch before

# REPAIR
# Slew, capacitance and setup at SS in the functional mode, then hold at FF in each mode with the
# flow's ECO margin of 13 ps
if {$corner eq "slow"} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 20 -skip_last_gasp
} else {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 13 -skip_last_gasp
}

# New cells are legalized with the start cells locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_patch after

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
save_stage $::env(TARGET)
