source flow/setup.tcl

# DATABASE AND PARASITICS
read_views
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# PORTS
# Drivers and loads of the timing model, and no clocks or case analysis, so that every arc of the
# clock muxes gets a delay and the clock nets get their real slews.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

write_sdf -corner $::env(CORNER) -divider . -digits 4 -no_timestamp $::env(CHECK_SDF)
puts "divider demo: wrote $::env(CHECK_SDF)"
