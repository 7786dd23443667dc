source flow/setup.tcl
read_views
set ::clock_tree_built 1
load_stage $build/route.odb
global_connect

# The database and DEF go out before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# PARASITICS AND SIGN-OFF TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef -corner $corner $build/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
report_stage_timing final
report_power > $reports/final_power.txt
report_design_area
