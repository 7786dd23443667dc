source flow/setup.tcl
read_views
read_db $build/$::env(STAGE).odb
set_parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# INSERTION AND SKEW PER DOMAIN
# Latency at every register clock pin, midway between early and late. In shift mode every domain
# runs on scan_clk, so its registers are grouped by the functional domain found in func mode.
set limits {clk_core {350 80} clk_half {420 80} clk_qtr {420 80} clk_ring {1000 80}}
set domain_file $reports/clock_domains_$corner.txt
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set groups {}
if {$mode eq "func"} {
  set handle [open $domain_file w]
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      puts $handle "[sta::get_full_name $pin] $clock"
      dict lappend groups $clock [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  close $handle
} else {
  set domains {}
  foreach line [split [read [open $domain_file]] "\n"] {
    if {[llength $line] == 2} {
      dict set domains {*}$line
    }
  }
  dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      if {[dict exists $domains $name]} {
        dict lappend groups [dict get $domains $name] [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
}

set failures 0
set handle [open $reports/clocks_${mode}_$corner.txt w]
puts $handle [format "%-10s %8s %10s %8s %8s" domain sinks insertion skew verdict]
dict for {domain times} $groups {
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  lassign [dict get $limits $domain] insertion_limit skew_limit
  set verdict [expr {$insertion > $insertion_limit || $skew > $skew_limit ? "over" : "ok"}]
  if {$verdict eq "over"} {
    incr failures
  }
  puts $handle [format "%-10s %8d %8.1f ps %5.1f ps %8s" $domain [llength $times] $insertion $skew $verdict]
}
close $handle
puts "$mode $corner"
puts [read [open $reports/clocks_${mode}_$corner.txt]]
if {$failures} {
  error "$mode $corner: $failures domains over their insertion or skew limit"
}
