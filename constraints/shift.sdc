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
# The tester drives and strobes the data ports on scan_clk.
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [get_ports {rst_core_n rst_ring_n scan_in[*] par0_valid par0_desc[*] par1_valid par1_desc[*]
                            cap_ready ring_in_valid ring_in_data[*]}]
set data_outputs [get_ports {scan_out[*] par0_ready par1_ready cap_valid cap_data[*] ring_out_valid
                             ring_out_data[*]}]
set_input_delay {*}$scan_clock -max 3000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 3000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# PARSER AND CAPTURE OUTPUTS
# These ports have no defined behaviour in test mode, and par_clk and cap_clk stop low in shift, so no
# clock outside samples the outputs. They are cut here and keep the scan_clk delays above only as a
# nominal budget. The inputs stay timed, because the intake registers load straight from them.
set_false_path -to [get_ports {par0_ready par1_ready cap_valid cap_data[*]}]

# RESETS
set reset_pins [get_ports {rst_core_n rst_ring_n}]
set reset_stages [get_pins {u_reset_ctrl/u_rst_sync/stage1_reg/D u_sync_ring_reset/stage1_reg/D}]

# Both resets are asynchronous at the pins in every mode and enter through two-flop synchronizers. One
# scan_clk period bounds the wire to the first stage, and the pin has no hold relation to that clock.
set_max_delay 10000 -ignore_clock_latency -from $reset_pins -to $reset_stages
set_false_path -hold -from $reset_pins -to $reset_stages

# RING TO CORE CROSSINGS
set ring_launch [get_pins {u_ring_node/hs_req_reg/CLK u_ring_node/hs_write_reg/CLK u_ring_node/hs_addr_reg[*]/CLK
                           u_ring_node/hs_wdata_reg[*]/CLK}]
set core_capture [get_pins {u_sync_req/stage1_reg/D u_ring_bridge/req_write_reg/D u_ring_bridge/req_addr_reg[*]/D
                            u_ring_bridge/req_wdata_reg[*]/D}]
set core_launch [get_pins {u_reset_ctrl/core_ready_reg/CLK u_ring_bridge/hs_ack_reg/CLK
                           u_ring_bridge/hs_status_reg[*]/CLK u_ring_bridge/hs_rdata_reg[*]/CLK}]
set ring_capture [get_pins {u_sync_core_ready/stage1_reg/D u_sync_ack/stage1_reg/D u_ring_node/answer_status_reg[*]/D
                            u_ring_node/answer_data_reg[*]/D}]

# The ring node and the core exchange a four-phase handshake through two-flop synchronizers, and the
# request and response words stay stable while it runs. Hold is meaningless on it, as between the
# asynchronous clocks of functional mode, because the synchronizers take any arrival. In shift the scan
# registers among them take SI and the first synchronizer stages are off the chains, so no D capture is
# shifted out. Only the D pins are cut, so a chain hop between these registers stays timed.
set_false_path -hold -from $ring_launch -to $core_capture
set_false_path -hold -from $core_launch -to $ring_capture
