source flow/setup.tcl
source flow/shift_mode.tcl
read_views
set stage $::env(STAGE)
read_db $build/$stage.odb
set_parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $build/${stage}_[expr {$corner eq "typical" ? "slow" : $corner}].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_shift_constraints
} else {
  read_sdc constraints/$mode.sdc
}

# INSERTION AND SKEW PER DOMAIN
# Latency at every register clock pin, midway between early and late. In shift mode every domain
# runs on scan_clk, so its registers are grouped by the functional domain found in func mode. The
# divider and the test-mode synchronizer run on the raw clk_core ahead of the tree, since the
# divided trees start at the divider, so they are listed apart and left out of clk_core's skew.
set limits {clk_core {350 80} clk_half {420 80} clk_qtr {420 80} clk_ring {1000 80}}
set generation {u_clocks/*}
set domain_file $reports/clock_domains_$corner.txt
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set groups {}
set domains {}
if {$mode eq "func"} {
  set handle [open $domain_file w]
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      puts $handle "[sta::get_full_name $pin] $clock"
      dict set domains [sta::get_full_name $pin] $clock
    }
  }
  close $handle
} else {
  foreach line [split [read [open $domain_file]] "\n"] {
    if {[llength $line] == 2} {
      dict set domains {*}$line
    }
  }
}
set generation_times {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    if {![dict exists $domains $name]} continue
    set time [expr {[dict get $corners $corner] * 1e12}]
    set group [dict get $domains $name]
    foreach pattern $generation {
      if {[string match $pattern $name]} {
        set group generation
      }
    }
    if {$group eq "generation"} {
      lappend generation_times $time
    } else {
      dict lappend groups $group $time
    }
  }
}

# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at the typical corner; the other corners are
# reported only.
set slew_limit 60.0
set slews {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} continue
  lappend slews [list [get_property $pin slew_max] [sta::get_full_name $pin]]
}
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew slow_pin
set over_slew [llength [lmap entry $slews {expr {[lindex $entry 0] > $slew_limit ? 1 : [continue]}}]]

set failures 0
set handle [open $reports/clocks_${mode}_$corner.txt w]
puts $handle [format "%-10s %6s %10s %10s %8s" domain sinks insertion skew verdict]
dict for {domain times} $groups {
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  lassign [dict get $limits $domain] insertion_limit skew_limit
  set over [expr {$insertion > $insertion_limit || $skew > $skew_limit}]
  set verdict [expr {$over ? "over" : "ok"}]
  incr failures $over
  puts $handle [format "%-10s %6d %7.1f ps %7.1f ps %8s" $domain [llength $times] $insertion $skew $verdict]
}
if {[llength $generation_times]} {
  puts $handle [format "%-10s %6d %7.1f ps" generation [llength $generation_times] [tcl::mathfunc::max {*}$generation_times]]
}
set over [expr {$corner eq "typical" && $over_slew > 0}]
incr failures $over
puts $handle [format "clock pin slew %.1f ps at %s, %d of %d pins over %.0f ps%s" $slew $slow_pin $over_slew \
                [llength $slews] $slew_limit [expr {$over ? " (over)" : ""}]]
close $handle
puts "$mode $corner"
puts [read [open $reports/clocks_${mode}_$corner.txt]]
if {$failures} {
  error "$mode $corner: $failures limits missed"
}
