# POWER ESTIMATE
# Power at TT by group of cells, for comparing layouts before sign-off: the database's parasitics (SPEF
# where given, otherwise global routes or placement), the functional constraints, and the pin activity
# of a workload simulation (ACTIVITY, a Tcl file of ::so::activity(pin) entries, from the sign-off run
# of another layout). Pins that the file does not name take the timer's propagated activity, so hold
# buffers and clock buffers that are new in this layout are estimates.
source flow/setup.tcl
read_views
read_db $::env(DB)
set_parasitics
read_analysis_parasitics
set ::clock_tree_built 1
read_constraints
namespace eval ::so {}
source $::env(ACTIVITY)

proc power_group {name master} {
  if {[string match fake* $master]} { return macros }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return fill }
  if {[string match hold* $name] || [string match input_delay* $name]} { return "hold cells" }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return registers }
  if {[regexp {^(clkbuf|clkload|clknet)} $name] || [string match ICG* $master] || [string match u_clocks/* $name]
      || [regexp {^(par_clk|cap_clk)_} $name]} { return "clock network" }
  return logic
}

array set total {}
array set cells {}
set annotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set group [power_group $name [get_property $inst ref_name]]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage all
  foreach {key value} [list internal $internal switching $switching leakage $leakage total $all] {
    set total($group,$key) [expr {[info exists total($group,$key)] ? $total($group,$key) + $value : $value}]
  }
  incr cells($group)
}
set handle [open $::env(OUT) w]
puts $handle [format "%-14s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set sum 0.0
foreach group [lsort [array names cells]] {
  puts $handle [format "%-14s %7d %10.3f %10.3f %10.3f %10.3f" $group $cells($group) \
                  [expr {$total($group,internal) * 1e3}] [expr {$total($group,switching) * 1e3}] \
                  [expr {$total($group,leakage) * 1e3}] [expr {$total($group,total) * 1e3}]]
  set sum [expr {$sum + $total($group,total)}]
}
puts $handle [format "%-14s %7s %10s %10s %10s %10.3f" all "" "" "" "" [expr {$sum * 1e3}]]
close $handle
puts [read [open $::env(OUT)]]
