set round $::env(ROUND)
set rounds {func {final {slow fast} func} shift {eco_func fast shift}}
lassign [dict get $rounds $round] input round_corners mode
set ::env(CORNER) [expr {[llength $round_corners] == 1 ? $round_corners : ""}]
source flow/setup.tcl
read_views
read_db $build/$input.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
remove_fillers

# PARASITICS
# Extracted afresh in each round, since the second follows the edits of the first. ASAP7 has one rule
# set, so both corners take the same SPEF, and the timer takes the extraction only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_$round.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_$round.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_stage_timing eco_${round}_before

# REPAIR
# The functional round loads both corners, so that slew, capacitance and setup are repaired at the
# slow one and hold at the fast one without a hold buffer that breaks setup. With both loaded, a
# divided clock takes the slow corner's latency up to its divider at the fast one as well, which asks
# for more hold padding on core to divided paths than sign-off does, so no further margin is added
# there. The shift round repairs hold alone, at the fast corner.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$round eq "func"} {
  repair_design
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin 5 -skip_last_gasp
} else {
  repair_timing -hold -hold_margin 5 -skip_last_gasp
}
report_stage_timing eco_${round}_after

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

save_stage [expr {$round eq "shift" ? "eco_route" : "eco_$round"}]
if {$markers > 0} {
  error "detailed routing leaves $markers violations"
}
