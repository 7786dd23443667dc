source flow/setup.tcl
set step $::env(STEP)

# WINDOW ROUTE
# The scratch DEF holds the window alone: its cells, the supply wiring cut at its edge and every other net's
# wiring as special wiring, so that the router routes the changed nets around them and touches nothing else.
if {$step eq "window"} {
  set window $::env(WINDOW)
  read_views
  read_def $build/$window.def
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -verbose
  detailed_route -output_drc $reports/${window}_drc.rpt -droute_end_iter 20 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  write_def $build/${window}_routed.def
  puts "metal route: $markers markers after detailed routing in $window"
  if {$markers > 0} {
    error "metal route: the window route leaves $markers markers"
  }
  exit
}

# MARKERS IN THE WINDOW
# The router's own check on the whole database, over the window and a micron around it; window.py compares
# the spliced database's markers with the start's.
if {$step eq "check"} {
  read_db $::env(CHECK_DB)
  lassign [split [string trim [read [open $::env(WINDOW_BOX)]]]] x1 y1 x2 y2
  set grow 1000
  drt::check_drc -box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]] \
    -output_file $::env(MARKERS)
  puts "metal route: checked $::env(CHECK_DB) over the window"
  exit
}
error "unknown step $step"
