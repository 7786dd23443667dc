set side $::env(COMPARE_SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set output $::env(COMPARE_OUT)

# DESIGN
# flat: the routed database on the views' SPEF in openroad; model: the corner's Liberty model under
# a wrapper in sta; ilm: the interface logic model under the same wrapper in sta, with the block's
# clock definitions applied inside the instance. Every side gets the same ports, drivers, loads, clocks
# at the pins, derates and external delays.
if {$side eq "flat"} {
  source flow/setup.tcl
  read_views
  read_db $::env(CHECK_DB)
  set_parasitics
  read_spef $views/trg_$corner.spef
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  }
  read_sdc constraints/clocks.sdc
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in[*]}]
  } else {
    set_case_analysis 1 [get_ports test_mode]
    set scan_enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $scan_enable_pins
    set_disable_timing -from A1 -to Y [get_cells {u_clocks/u_core_mux/u_cell u_clocks/u_half_mux/u_cell
                                                  u_clocks/u_qtr_mux/u_cell u_clocks/u_ring_mux/u_cell}]
  }
  set block ""
} elseif {$side eq "model"} {
  set tags {slow SS typical TT fast FF}
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_[dict get $tags $corner]_nldm_220122.lib.gz
  read_liberty $views/trg_$corner.lib

  # The early model carries the early clock-to-output delays and the hold arcs, as a top reads it
  read_liberty -min $views/trg_${corner}_early.lib
  read_verilog $::env(WRAPPER)
  link_design trg_wrapper

  # The models hold functional mode only. In shift mode scan_clk alone is defined, as every domain of
  # the block runs on it, so that no functional arc is read as a shift relation.
  if {$mode eq "func"} {
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_generated_clock -name par_clk -source [get_ports clk_core] -divide_by 2 [get_ports par_clk]
    create_generated_clock -name cap_clk -source [get_ports clk_core] -divide_by 4 [get_ports cap_clk]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  } else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  set block ""
} else {
  set ::env(ILM_DIR) $::env(ILM_VIEWS)
  set ::env(ILM_TOP) $::env(WRAPPER)
  set ::env(ILM_TOP_SPEF) $::env(WRAPPER_SPEF)
  set ::env(ILM_TOP_MODULE) trg_wrapper
  set ::env(ILM_INSTANCE) u_block
  source flow/ilm_read.tcl
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]

  # The block's derates, which the Liberty model carries in its arcs and flat timing reads from the
  # block's clock constraints
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }
  set block u_block/
}

# NO MARGIN
# Uncertainty is the top's to add, so every side times without it.
foreach launch [all_clocks] {
  set_clock_uncertainty 0 $launch
  foreach capture [all_clocks] {
    set_clock_uncertainty 0 -from $launch -to $capture
  }
}

# PORT RELATIONS
# Every external delay is zero, counted from the clock edge at its pin.
if {$mode eq "func"} {
  set groups {
    par0_valid   in  par_clk
    par0_desc*   in  par_clk
    par0_ready   out par_clk
    par1_valid   in  par_clk
    par1_desc*   in  par_clk
    par1_ready   out par_clk
    cap_ready    in  cap_clk
    cap_valid    out cap_clk
    cap_data*    out cap_clk
    ring_in_valid  in  clk_ring
    ring_in_data*  in  clk_ring
    ring_out_valid out clk_ring
    ring_out_data* out clk_ring
    rst_core_n   in  clk_core
    rst_ring_n   in  clk_ring
    scan_out*    out clk_core
  }
} else {
  set groups {
    par0_valid   in  scan_clk
    par0_desc*   in  scan_clk
    par0_ready   out scan_clk
    par1_valid   in  scan_clk
    par1_desc*   in  scan_clk
    par1_ready   out scan_clk
    cap_ready    in  scan_clk
    cap_valid    out scan_clk
    cap_data*    out scan_clk
    ring_in_valid  in  scan_clk
    ring_in_data*  in  scan_clk
    ring_out_valid out scan_clk
    ring_out_data* out scan_clk
    rst_core_n   in  scan_clk
    rst_ring_n   in  scan_clk
    scan_in*     in  scan_clk
    scan_out*    out scan_clk
  }
}
foreach {pattern direction clock} $groups {
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock [get_ports $pattern]
  } else {
    set_output_delay 0 -clock $clock [get_ports $pattern]
  }
}

# EXCEPTIONS
# The block's own, on the ring crossing and the asynchronous resets in functional mode, and on the
# parser and capture outputs and the reset synchronizers in shift mode
set reset_ports [get_ports {rst_core_n rst_ring_n}]
if {$mode eq "func"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
  set_false_path -hold -from $reset_ports
} else {
  set_false_path -to [get_ports {par0_ready par1_ready cap_valid cap_data[*]}]
  if {$side eq "model"} {
    set reset_stages {}
  } else {
    set reset_stages [get_pins [list ${block}u_reset_ctrl/u_rst_sync/stage1_reg/D ${block}u_sync_ring_reset/stage1_reg/D]]
  }
  if {[llength $reset_stages]} {
    set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to $reset_stages
    set_false_path -hold -from $reset_ports -to $reset_stages
  }
}

# WORST SLACK PER GROUP
# A dash is a relation without a timed path on that side.
proc worst {direction pattern delay} {
  set ports [get_ports $pattern]
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set slack {}
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set handle [open $output w]
foreach {pattern direction clock} $groups {
  puts $handle "$pattern $direction $clock [worst $direction $pattern max] [worst $direction $pattern min]"
}
close $handle

# SCAN ENABLE
# Case analysis holds the scan flops' SE pins high through shift, so the path from scan_en is timed
# nowhere. They are released here and scan_en is timed against scan_clk like the other inputs.
if {$mode eq "shift"} {
  if {$side eq "flat"} {
    unset_case_analysis $scan_enable_pins
  } elseif {$side eq "ilm"} {
    unset_case_analysis $trg_scan_enable_pins
  }
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set handle [open $output a]
  puts $handle "scan_en in scan_clk [worst in scan_en max] [worst in scan_en min]"
  close $handle
}

# CLOCK MUX SELECTS
# Case analysis holds test_mode in both modes, so its path to the four mux selects is timed nowhere.
# Released here, it is measured from the pin to the latest and the earliest select input.
if {$side eq "flat" && $mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay 0 -clock clk_core [get_ports test_mode]
  sta::worst_slack_cmd max
  set late {}
  set early {}
  foreach pin [get_pins {u_clocks/u_*_mux/u_cell/A2 u_clocks/u_*_mux/u_cell/B2}] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      foreach {extreme list} {max late min early} {
        set paths [$vertex path_iterator $edge $extreme]
        while {[$paths has_next]} {
          lappend $list [sta::time_sta_ui [[$paths next] arrival]]
        }
        $paths finish
      }
    }
  }
  if {[llength $late] == 0} {
    error "model compare: no arrival of test_mode at the clock mux selects"
  }
  set handle [open $output a]
  puts $handle [format "test_mode select - %.1f %.1f" [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
  close $handle
}
