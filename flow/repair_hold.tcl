source flow/setup.tcl
source flow/shift_mode.tcl
read_views
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# Three sessions in turn: functional hold at the fast corner, shift hold at the fast corner, then
# functional hold at the slow corner, which also keeps setup.
switch -- "$mode $::env(CORNER)" {
  "func fast"  { set input ${stage}_setup; set output ${stage}_hold }
  "shift fast" { set input ${stage}_hold; set output ${stage}_hold_shift }
  "func slow"  { set input ${stage}_hold_shift; set output $stage }
  default      { error "no hold session for mode $mode at corner $::env(CORNER)" }
}
read_db $build/$input.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set routed [grt::have_routes]
estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} else {
  # 177 shift hold misses at FF in run release-1.0 lay behind the clock gates, into l1_key_reg of
  # pipeline 1 behind its L1 gate, which the session did not see with scan_en held everywhere.
  read_shift_constraints
}

# HOLD REPAIR
# One corner is loaded, because with several the timer gives a generated clock the slowest corner's
# source latency at the fast one and asks for padding that sign-off never needs. The fast corner goes
# first, then the slow one, where the gap between the core and divided trees is widest in ps and
# where setup is kept. In shift mode every domain runs on scan_clk, and the session repairs the chain
# hops, the macro inputs and the output ports that functional timing does not see in that clock set.
# Core to divided paths take the same margin as every other: on release 1.1 their hold slack at FF
# moved no more between stages than other classes' (at most -2.2 ps from the tree to global route and
# -5.4 ps from global route to extraction, over the 206 crossing endpoints under 80 ps), and the 20 ps
# that they had on top padded paths that never needed it.
# Margins, from the change of every endpoint's FF hold slack between stages on release 1.1
# (runs/recovery-breakdown.rst): the tree's 5 ps covers the move to global route (1st percentile
# -4.5 ps on the scan chain hops, which are most of the endpoints near zero); after global routing the
# margin is 15 ps, the ECO's 13 ps plus the move to extraction (5th percentile -2.9 ps), so that few
# endpoints are left to the ECO; the new buffers are legalized and routed incrementally.
if {$routed} {
  repair_timing -hold -hold_margin 15 -skip_last_gasp
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  repair_timing -hold -hold_margin 5 -skip_last_gasp
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

report_stage_timing ${stage}_hold_${mode}_$::env(CORNER)
save_stage $output
