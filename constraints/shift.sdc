create_clock -name scan_clk -period 10000 [get_ports scan_clk]

source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Shift mode: every domain takes scan_clk through its clock mux and the scan flops take SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The low select leg of each clock mux blocks its functional clock, which the timer does not infer
# from the AO22 function, so the functional leg is cut by hand.
set_disable_timing -from A1 -to Y [get_cells {u_clocks/u_core_mux/u_cell u_clocks/u_half_mux/u_cell
                                               u_clocks/u_qtr_mux/u_cell u_clocks/u_ring_mux/u_cell}]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and strobes every data port on scan_clk.
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {rst_core_n rst_ring_n scan_in[*] par0_valid par0_desc[*] par1_valid par1_desc[*]
                            cap_ready ring_in_valid ring_in_data[*]}]
set data_outputs [get_ports {scan_out[*] par0_ready par1_ready cap_valid cap_data[*] ring_out_valid
                             ring_out_data[*]}]
set_input_delay {*}$scan_clock -max 3000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 3000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs
