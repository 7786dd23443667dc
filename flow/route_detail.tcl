source flow/setup.tcl
read_views
read_db $build/grt.odb
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/antennas.txt
puts "route: $markers violations after detailed routing"
save_stage droute

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage route
if {$markers > 0} {
  error "detailed routing leaves $markers violations"
}
