source flow/setup.tcl
read_views
read_db $build/cts.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# Without -allow_congestion the router stops the stage on any overflow, and the congestion table in
# the log and the report file show where.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# SETUP REPAIR
# This session holds the slow corner alone; the remaining hold misses on extracted parasitics are
# the ECO's.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
repair_design
repair_timing -setup -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so the check finds nothing; a
# kit with rules gets its repair here.
if {[check_antennas -report_file $reports/antennas_global_route.txt] > 0} {
  repair_antennas -iterations 5
}

save_stage grt
