# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]

# The divided clocks start on SLVT buffers behind the divider flops, never on a flop output, which
# the tree builder can't take as a clock root.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clocks/u_half_buf/u_cell/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clocks/u_qtr_buf/u_cell/Y]

# Forwarded clocks on the output ports, so that port budgets count from those pins
create_generated_clock -name par_clk -source [get_pins u_clocks/u_half_buf/u_cell/Y] -divide_by 1 \
  [get_ports par_clk]
create_generated_clock -name cap_clk -source [get_pins u_clocks/u_qtr_buf/u_cell/Y] -divide_by 1 \
  [get_ports cap_clk]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# Setup takes 3% of the period within a clock and the faster clock's 3% on a crossing. The periods are
# listed here because a generated clock reports no period until its master has been traced.
set clock_periods {clk_core 1000 clk_half 2000 clk_qtr 4000 par_clk 2000 cap_clk 4000 clk_ring 10000 scan_clk 10000}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach name $clock_names {
  set_clock_uncertainty -setup [expr {0.03 * [dict get $clock_periods $name]}] [get_clocks $name]
  set_clock_uncertainty -hold 8 [get_clocks $name]
}
foreach launch $clock_names {
  foreach capture $clock_names {
    set period [expr {min([dict get $clock_periods $launch], [dict get $clock_periods $capture])}]
    # In shift mode the tester's clock captures everything that moves, and its own 3% is the stricter bar.
    if {$capture eq "scan_clk"} {
      set period [dict get $clock_periods scan_clk]
    }
    set_clock_uncertainty -setup [expr {0.03 * $period}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 8 -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
