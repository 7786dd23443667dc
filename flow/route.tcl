source flow/setup.tcl
read_views
set ::clock_tree_built 1
load_stage $build/cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
set overflow [grt::get_global_route_overflow]
if {$overflow > 0} {
  error "global route leaves $overflow overflow"
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# ANTENNAS
# The ASAP7 technology has no antenna rules, so the repair finds nothing; it stays for a kit that has.
repair_antennas
check_antennas -report_file $reports/antennas.txt

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers violations after detailed routing"

# FILL
filler_placement $fill_cells
global_connect
check_placement

save_stage route
if {$markers > 0} {
  error "detailed routing leaves $markers violations"
}
