# SETUP AND HOLD REPAIR
# Both corners are loaded. Core to divided paths get extra hold margin, because the divided trees
# start one flop late and their balance against clk_core moves between corners.
proc repair_clocked_timing {} {
  set core_to_divided_margin 20
  foreach divided {clk_half clk_qtr par_clk cap_clk} {
    set_clock_uncertainty -hold [expr {8 + $core_to_divided_margin}] -from [get_clocks clk_core] -to [get_clocks $divided]
  }
  repair_timing -setup -skip_last_gasp
  repair_timing -hold -hold_margin 5
}
