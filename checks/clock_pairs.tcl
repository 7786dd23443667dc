source flow/setup.tcl
source flow/shift_mode.tcl
set database $::env(CHECK_DB)
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(CLOCK_PAIRS_OUT)

# TIMING SESSION
# One mode and one corner a session, read from the corner's own SPEF. A placed database has no clock
# tree and no SPEF yet, so its wires are estimated and its clocks stay ideal.
read_db $database
set_parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
  set ::clock_tree_built 0
}
if {$mode eq "shift"} {
  read_shift_constraints
} else {
  read_sdc constraints/$mode.sdc
}

# WORST SLACK PER PAIR
# A pair without a timed path (false path, or no crossing) is written as a dash.
proc worst_slack_between {launch capture delay} {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
               -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set handle [open $output w]
foreach launch $clocks {
  foreach capture $clocks {
    set setup [worst_slack_between $launch $capture max]
    set hold [worst_slack_between $launch $capture min]
    if {$setup ne "-" || $hold ne "-"} {
      puts $handle "$launch $capture $setup $hold"
    }
  }
}
close $handle
