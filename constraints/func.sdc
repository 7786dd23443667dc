source [file join [file dirname [info script]] clocks.sdc]

# MODE
# Functional mode: the clock muxes pass the functional clocks and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan clock and the scan inputs low outside shift.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl

# PARSER PORTS
set parser_inputs [get_ports {par0_valid par0_desc[*] par1_valid par1_desc[*]}]
set parser_outputs [get_ports {par0_ready par1_ready}]
set_input_delay -clock par_clk -max 800 $parser_inputs
set_input_delay -clock par_clk -min 0 $parser_inputs
set_output_delay -clock par_clk -max 900 $parser_outputs
set_output_delay -clock par_clk -min 0 $parser_outputs

# CAPTURE PORT
set_input_delay -clock cap_clk -max 2000 [get_ports cap_ready]
set_input_delay -clock cap_clk -min 0 [get_ports cap_ready]
set_output_delay -clock cap_clk -max 2200 [get_ports {cap_valid cap_data[*]}]
set_output_delay -clock cap_clk -min 0 [get_ports {cap_valid cap_data[*]}]

# REGISTER RING
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RING TO CORE CROSSINGS
# The ring node and the core exchange a four-phase handshake through two-flop synchronizers, and the
# request and response words stay stable while it runs. One core period bounds their skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Hold is meaningless between asynchronous clocks; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# Both resets are asynchronous at the pins and enter through two-flop synchronizers. One period of
# the receiving clock bounds the wire to the first stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]

# An asynchronous pin has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# SCAN OUTPUTS
# The chain ends carry no data in functional mode; the core clock bounds them loosely, and shift
# mode times them against scan_clk.
set scan_out_clock [at_mean_arrival clk_core]
set_output_delay {*}$scan_out_clock -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_out_clock -min 0 [get_ports {scan_out[*]}]
