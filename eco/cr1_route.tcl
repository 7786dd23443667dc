source flow/setup.tcl
set step $::env(STEP)

# CHANGED NETS
# A net is routed again when its pins differ from the start's; its wire goes, every other wire stays.
if {$step eq "prepare"} {
  read_db $build/cr1_place.odb
  set block [ord::get_db_block]
  set start [dict create]
  set handle [open $build/cr1_start_nets.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set start [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set changed {}
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_nets
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    set name [$net getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [lsort $pins]} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set handle [open $build/cr1_changed_nets.txt w]
  puts $handle [join $changed "\n"]
  close $handle
  puts "cr1 route: [llength $changed] of $signal_nets signal nets changed ([format %.2f [expr {100.0 * [llength $changed] / $signal_nets}]]%)"
  write_def $build/cr1_unrouted.def
  save_stage cr1_unrouted
  exit
}

# SCRATCH ROUTE
# Read from the DEF in which every unchanged net is special, so that the router neither rips up nor
# moves its wires; it routes the changed nets around them.
if {$step eq "scratch"} {
  set scratch [expr {[info exists ::env(SCRATCH)] ? $::env(SCRATCH) : "cr1_scratch"}]
  set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 64}]
  read_views
  read_def $build/$scratch.def
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -verbose
  detailed_route -output_drc $reports/${scratch}_drc.rpt -droute_end_iter $iterations -verbose 1
  set markers [drt::detailed_route_num_drvs]
  write_def $build/${scratch}_routed.def
  set handle [open $build/${scratch}_markers.txt w]
  puts $handle $markers
  close $handle
  puts "cr1 route: $markers violations after detailed routing in $scratch"
  exit
}

# SPLICED DATABASE
# The patched DEF with the changed nets' new wiring, read afresh
if {$step eq "splice"} {
  read_views
  read_def $build/cr1_spliced.def
  global_connect
  check_placement -verbose
  save_stage eco_route
  exit
}
error "unknown step $step"
