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

# ROUTE IN PLACE
# The router does not apply corner spacing and end-of-line rules between its wires and special wiring, so
# the scratch session's wiring is not kept: it gives the guides. The patched database with the changed nets
# unrouted and every start wire in place is routed in single steps. The first step is incremental (ripup
# mode 3): it routes the open nets and rips up a routed net only where it must. Each later step rips up
# only the nets in markers (mode 0), until none is left. Every net's guides are the gcells of its wiring in
# the spliced DEF. A pin that the router finds without an access point (DRT-1231) puts its net on the pin
# list, whose nets lose their wires too; the make rule adds each new one and starts again.
if {$step eq "repair"} {
  read_db $build/cr1_unrouted.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { dict set before [$net getName] [[$net getWire] length] }
  }
  set handle [open $build/cr1_changed_nets.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set handle [open $::env(PINS)]
  foreach pin [split [string trim [read $handle]] "\n"] {
    if {$pin eq "" || [string index $pin 0] eq "#"} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "cr1 route: no pin $pin on a net" }
    lappend names [[$iterm getNet] getName]
    puts "cr1 route: pin $pin without access point, net [[$iterm getNet] getName] routed again"
  }
  close $handle
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "cr1 route: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
  }
  puts "cr1 route: $destroyed wires removed before the route in place"
  read_guides $build/cr1_wiring.guide
  detailed_route -output_drc $reports/cr1_inplace_drc.rpt -verbose 1 -single_step_dr
  # step_dr: size offset maze_end_iter drc_cost marker_cost fixed_shape_cost marker_decay ripup_mode follow_guide
  drt::step_dr 7 0 3 8 0 8 0.8 3 1
  set markers [drt::detailed_route_num_drvs]
  puts "cr1 route: step 0 (incremental): $markers markers"
  set offsets {-2 -5 0 -1 -3 -4 -6 -2 -5 0 -1 -3 -4 -6 0 -3}
  set step 0
  foreach offset $offsets {
    if {$markers == 0} break
    incr step
    drt::step_dr 7 $offset 8 8 [expr {32 * min($step, 4)}] 8 0.8 0 1
    set markers [drt::detailed_route_num_drvs]
    puts "cr1 route: step $step (markers only, offset $offset): $markers markers"
  }
  drt::step_end
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set now [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] length]}]
    if {![dict exists $before $name] || [dict get $before $name] != $now} { incr moved }
  }
  puts "cr1 route: $moved nets with a wire other than in the patched database before the route"
  set handle [open $build/cr1_inplace_markers.txt w]
  puts $handle $markers
  close $handle
  save_stage eco_route
  exit
}
error "unknown step $step"
