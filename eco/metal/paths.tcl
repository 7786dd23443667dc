# Setup slack of the worst path through each listed net, one corner and mode a session
source flow/setup.tcl
source flow/shift_mode.tcl
read_views
read_db $::env(DB)
set_parasitics
read_spef $::env(SPEF)
set ::clock_tree_built 1
if {$::env(MODE) eq "shift"} {
  read_shift_constraints
} else {
  read_constraints
}
set handle [open $::env(OUT) a]
foreach name [split [string trim [read [open $::env(NETS)]]] "\n"] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} { error "paths: no net $name" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "paths: net $name has [llength $driver] drivers" }
  set path [find_timing_paths -through $driver -path_delay max -group_path_count 1 -corner $::env(CORNER)]
  if {![llength $path]} { error "paths: no timed path through $name" }
  set line [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $::env(LABEL) $::env(CORNER) $::env(MODE) $name \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $handle $line
  puts "paths: $line"
}
close $handle
