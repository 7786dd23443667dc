source flow/setup.tcl
read_views
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner $::env(CORNER)
set views $build/views
file mkdir $views
read_db $build/$stage.odb
set_parasitics
read_spef $build/${stage}_$corner.spef
set ::clock_tree_built 1

# The shift mode's constraints go out from a session of their own.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
  write_sdc -no_timestamp $views/trg_shift.sdc
  exit
}

# CONSTRAINTS FOR THE MODEL
# A copy of the functional constraints without the port driving cells: the timing model would
# otherwise count the driving cell of the clock port into every arc, and the top would read the
# block's hold about 25 ps better than flat timing does.
set copies $build/views_sdc
file mkdir $copies
foreach name {clocks func} {
  set text [read [open constraints/$name.sdc]]
  set handle [open $copies/$name.sdc w]
  puts $handle [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $handle
}
read_sdc $copies/func.sdc

# One corner is loaded in this session, so its Liberty holds that corner's arcs alone.
write_timing_model -library_name trg_$corner -cell_name trg $views/trg_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/trg.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/trg.v
  write_sdc -no_timestamp $views/trg_func.sdc
}
