source flow/setup.tcl
read_views
set ::clock_tree_built 1
load_stage $build/final.odb
set corner $::env(CORNER)
file mkdir $build/views
read_spef $build/final_[expr {$corner eq "typical" ? "slow" : $corner}].spef

# One corner is loaded in this session, so its Liberty holds that corner's arcs alone.
write_timing_model -corner $corner $build/views/trg_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/trg.lef
  write_verilog $build/views/trg.v
  write_sdc -no_timestamp $build/views/trg_func.sdc
}
