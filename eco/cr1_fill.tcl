source flow/setup.tcl
read_db $build/$::env(SOURCE).odb
set block [ord::get_db_block]
set db [ord::get_db]

# START FILL
# Filler of the start goes back where no new cell sits, with its name and place; the gaps beside new
# cells are filled anew.
set rows [dict create]
set start_cells [open $build/cr1_start_cells.txt]
set start [dict create]
foreach name [split [read $start_cells] "\n"] {
  dict set start $name 1
}
close $start_cells
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set removed [open $reports/cr1_removed_fill.txt w]
set restored 0
set fill_list [open $build/cr1_fillers.txt]
foreach filler [split [string trim [read $fill_list]] "\n"] {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x_max > [lindex $span 0]} {
        set overlap 1
      }
    }
  }
  if {$overlap} {
    puts $removed "$name $master_name $x $y"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $fill_list
close $removed
filler_placement -prefix CR1_FILL_ $fill_cells
check_placement
global_connect
puts "cr1 fill: $restored start filler cells restored"
save_stage $::env(TARGET)
