set round $::env(ROUND)
set rounds {func_fast {final fast func} func_slow {eco_func_fast_edit slow func} shift {eco_func_slow_edit fast shift}}
if {$round ne "route"} {
  lassign [dict get $rounds $round] input corner mode
  set ::env(CORNER) $corner
}
source flow/setup.tcl
source flow/shift_mode.tcl
read_views

# DETAILED ROUTE
# After the three edit rounds every signal and clock net loses its wire and keeps its guide, and the
# block is routed again from the guides. Kept wires with only the changed nets rerouted left 619
# markers after four passes in run full-4 (M1 and M2 spacing at kept wires, which the router does not
# take up), and stopped eco-1 on pins without access (DRT-1231).
if {$round eq "route"} {
  read_db $build/eco_shift_edit.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set cells {}
  foreach line [split [string trim [read [open $build/eco_cells.txt]]] "\n"] {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
        [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  set rerouted 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "$unguided nets have no global route guide"
  }
  puts "eco: [llength $changed] cells changed, $rerouted nets routed again from their guides"
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drt::detailed_route_num_drvs]

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  save_stage eco_route
  if {$markers > 0} {
    error "detailed routing leaves $markers violations"
  }
  exit
}

read_db $build/$input.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PARASITICS
# Every round reads the extracted parasitics of the routed database, and the resizer estimates the nets
# that a round changes.
read_spef $build/final.spef
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_shift_constraints
} else {
  read_sdc constraints/$mode.sdc
}
report_stage_timing eco_${round}_before

# CELLS BEFORE THE EDITS
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
if {$round eq "func_fast"} {
  set handle [open $build/eco_cells.txt w]
  foreach inst [$block getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  close $handle
}

# REPAIR
# One corner a session, as sign-off times them: with both loaded, a generated clock takes the slow
# corner's source latency at the fast one as well and hold repair pads paths that sign-off passes.
# The fast round goes first, so that the slow round's setup repair sees its hold buffers. The setup
# margin of 10 ps covers the move of every net when the block is routed again. Hold takes 13 ps: on
# run full-5 a fakeram data input repaired to +10.0 ps came out of the new route at -0.0 ps. On that
# database a hold margin of 12, 13 and 15 ps gives 74, 145 and 815 cells in the first round.
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  # Slew, capacitance and fanout at both corners: on full-6 eleven pins of one 48-load net read 324.6
  # ps at FF and 309.9 ps at SS against 320 ps, under the slow round's margin.
  # The functional constraints hold the scan inputs at 0, and the timer checks no slew on a constant
  # net, so the nets from the scan input buffers to their chains' first flops are repaired with that
  # case analysis lifted. On full-5 two of them, across the die since the scan reorder, stayed at 456
  # and 418 ps through the slow round.
  set scan_inputs [get_ports {scan_in[*]}]
  unset_case_analysis $scan_inputs
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $scan_inputs
}
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 10 -skip_last_gasp
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 13 -skip_last_gasp
report_stage_timing eco_${round}_after

# Cells that the round left alone are locked through legalization, so that only new and resized
# cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
puts "eco: [dict size $changed] cells added or resized"
save_stage eco_${round}_edit
