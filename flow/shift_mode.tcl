# The timer passes no clock through a clock gate whose SE is held at 1, and would leave the registers
# behind the gates untimed in shift mode, while sign-off times them. scan_en reaches only the scan
# flops' and the gates' SE pins, so shift mode holds it at the flops' pins alone.
proc read_shift_constraints {} {
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
  set flops [get_cells -filter "ref_name =~ SDF*"]
  if {![llength $flops]} {
    error "no scan flops to hold in shift mode"
  }
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}
