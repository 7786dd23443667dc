source flow/setup.tcl
read_views
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set source [expr {$stage eq "final" ? "route" : "eco_route"}]
set corner $::env(CORNER)

# DATABASE, DEF AND NETLISTS
# The slow session writes every file; the fast one only reads them for its report. The database and
# DEF go out before extraction, which drops the router's patches.
if {$corner eq "slow"} {
  read_db $build/$source.odb
  global_connect
  save_stage $stage
  write_def $build/$stage.def
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/$stage.v
  write_verilog -include_pwr_gnd $build/${stage}_pg.v

  # ASAP7 has one extraction rule set, so every corner gets the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach name {slow typical fast} {
    file copy -force $build/$stage.spef $build/${stage}_$name.spef
  }
} else {
  read_db $build/$stage.odb
}

# SIGN-OFF TIMING
# One corner a session, read from its own SPEF.
set_parasitics
read_spef $build/${stage}_$corner.spef
set ::clock_tree_built 1
read_constraints
report_stage_timing ${stage}_$corner
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${corner}_electrical.txt
if {$corner eq "slow"} {
  report_power > $reports/${stage}_power.txt
  report_design_area
}
