source flow/setup.tcl
read_views
set corner $::env(CORNER)
set input [expr {$corner eq "fast" ? "final" : "eco_hold"}]
read_db $build/$input.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
remove_fillers

# PARASITICS
# Extracted afresh, since the slow round follows edits of the fast one. One corner a session, as
# sign-off times it: the fast round repairs hold, the slow one slew, capacitance and setup.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
report_stage_timing eco_${corner}_before

# ROUND
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$corner eq "fast"} {
  set core_to_divided_margin 20
  foreach divided {clk_half clk_qtr par_clk cap_clk} {
    set_clock_uncertainty -hold [expr {8 + $core_to_divided_margin}] -from [get_clocks clk_core] -to [get_clocks $divided]
  }
  repair_timing -hold -hold_margin 5 -skip_last_gasp
} else {
  repair_design
  repair_timing -setup -skip_last_gasp
}

# Cells that the round left alone are locked through legalization, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$corner.rpt
detailed_route -output_drc $reports/eco_${corner}_drc.rpt \
  -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage [expr {$corner eq "fast" ? "eco_hold" : "eco_route"}]
if {$markers > 0} {
  error "detailed routing leaves $markers violations"
}
