source flow/setup.tcl
read_views
set ::clock_tree_built 1
load_stage $build/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
report_stage_timing eco_before

# ROUND
# Timing repair on the extracted parasitics. Unchanged cells stay locked through legalization, so
# only new and resized cells move, and only the nets whose pins changed are routed again.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5 -allow_setup_violations
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect

save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v
estimate_parasitics -placement
report_stage_timing eco_after
