source flow/setup.tcl
source flow/clock_tools.tcl
read_views
read_db $build/cts.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment M2-M7 0.25
# The banks block M1 to M4, so over them M6 is the only horizontal layer. Derated by a quarter, it
# turned the gate-tree nets between the bank channels round under the banks at twice their length
# (pipeline 1's index gates 80 ps late, clk_core up to 410.9 ps against 330.9 with 5% on M6 and M7).
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# The constraints come before the router, which finds the clock nets through them and routes those
# first on the clock layers. Without them it found no clock net and routed the leaves on M2 and M3.
set ::clock_tree_built 1
read_constraints

# GLOBAL ROUTE
# Without -allow_congestion the router stops the stage on any overflow, and the congestion table in
# the log and the report file show where.
pin_access
# Resistance-aware layer assignment keeps the long clock and timing-critical nets on the upper layers:
# on the tree of run full-4 alone it gave clk_core 315.2 ps at the latest register and a TNS of -90 ps
# before repair, against 410.9 ps and -24,748 ps without it.
global_route -congestion_report_file $reports/congestion.rpt -resistance_aware -verbose
estimate_parasitics -global_routing
report_clock_arrivals grt_tree
report_stage_timing global_route_tree
save_stage grt_tree

# REPAIR
# Slew, capacitance and setup at the slow corner alone; hold follows in a session of each corner, as
# after the tree. The margins cover what run full-2 lost between global route and extraction (16 ps
# of setup). With 10% slew and capacitance margins, run full-3 still read 27 pins over the slew limit
# after extraction (worst 346.5 ps, 8% over), so the margins are 20%. The resizer reroutes the nets
# that it changes on its own, so the incremental session opens only for the legalization after it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_last_gasp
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

save_stage grt_setup
