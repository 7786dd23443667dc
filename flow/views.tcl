source flow/setup.tcl
read_views
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner $::env(CORNER)
set views $build/views
file mkdir $views
read_db $build/$stage.odb

# HAND-OFF CONSTRAINTS
# Each mode's SDC goes out from a session of its own, on the typical corner's parasitics, so that the
# reference registers that the port delays name are those of the routed tree. Shift mode holds scan_en
# at the scan flops' SE pins, as the flow's own sessions do, so that a top times the registers behind the
# clock gates.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set_parasitics
  read_spef $views/trg_typical.spef
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    source flow/shift_mode.tcl
    read_shift_constraints
  } else {
    read_sdc constraints/$mode.sdc
  }
  write_sdc -no_timestamp $views/trg_$mode.sdc
  exit
}

# ABSTRACT AND NETLIST
# Written before extraction, which drops the router's patches from the database.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/trg.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/trg.v
}

# PARASITICS
# ASAP7 has one extraction rule set, so each corner's SPEF holds the same values under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/trg_$corner.spef
set_parasitics
read_spef $views/trg_$corner.spef
set ::clock_tree_built 1

# CONSTRAINTS FOR THE MODEL
# The functional constraints without any port driving cell. The timing model would otherwise count
# the clock port's driver into every arc, and a data port's driver into that port's arcs, and the top,
# which adds its own drivers, would read the block's hold about 25 ps better than flat timing does.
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
