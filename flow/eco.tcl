set round $::env(ROUND)
set rounds {setup {final slow func} hold_func {eco_setup fast func} hold_shift {eco_hold_func fast shift}}
lassign [dict get $rounds $round] input corner mode
set ::env(CORNER) $corner
source flow/setup.tcl
read_views
read_db $build/$input.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
remove_fillers

# PARASITICS
# Extracted afresh in every round, since each follows the edits of the one before. One corner and
# one mode a session, as sign-off times them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_stage_timing eco_${round}_before

# REPAIR
# Slew, capacitance and setup at the slow corner first, then hold at the fast corner in each mode, so
# that no later round removes a hold buffer that it cannot see. Core to divided paths keep 20 ps of
# hold margin beyond the constraint, because the divided trees start at the divider and their latency
# moves with the core tree's root.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$round eq "hold_func"} {
  foreach divided {clk_half clk_qtr par_clk cap_clk} {
    set_clock_uncertainty -hold 28 -from [get_clocks clk_core] -to [get_clocks $divided]
  }
  repair_timing -hold -hold_margin 5 -skip_last_gasp
} elseif {$round eq "hold_shift"} {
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
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
detailed_route -output_drc $reports/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage [expr {$round eq "hold_shift" ? "eco_route" : "eco_$round"}]
if {$markers > 0} {
  error "detailed routing leaves $markers violations"
}
