source flow/setup.tcl
source flow/clock_tools.tcl
source flow/scan.tcl
read_views
load_stage $build/place.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $clock_buffers

# RING RESET SYNCHRONIZER
# Global placement puts the ring reset synchronizer beside rst_ring_n at the middle of the south edge, over
# 100 um from every other clk_ring register in the north-west. Its leaf then arrived 65 ps after the rest,
# and the leaf balance padded the ring tree with 82 buffers. Both stages move to the middle of the clk_ring
# registers, so the asynchronous reset input takes the long wire instead of the clock.
set sync_flops [list [$block findInst {u_sync_ring_reset\/stage1_reg}] [$block findInst {u_sync_ring_reset\/stage2_reg}]]
if {"NULL" in $sync_flops} {
  error "cts: the ring reset synchronizer's flops are missing"
}
set ring_net [[[lindex $sync_flops 0] findITerm CLK] getNet]
set xs {}
set ys {}
foreach load [$ring_net getITerms] {
  if {[$load getInst] in $sync_flops || ![is_register [$load getInst]]} continue
  lassign [$load getAvgXY] ok x y
  lappend xs $x
  lappend ys $y
}
set ring_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
set ring_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
foreach flop $sync_flops offset {0 1.5} {
  $flop setLocation [expr {$ring_x + round($offset * [$block getDbUnitsPerMicron])}] $ring_y
  $flop setPlacementStatus PLACED
}
puts [format "cts: ring reset synchronizer moved to %.1f %.1f um, the middle of %d clk_ring registers" \
  [expr {$ring_x / 1000.0}] [expr {$ring_y / 1000.0}] [llength $xs]]

# TEST CONTROL NETS
# Case analysis holds scan_en and test_mode constant, so the placement repair passed them by and
# scan_en reaches every scan flop straight from its pin. Their fanout is buffered with the case
# analysis lifted; the constraints are read again after the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CLOCK GATES
# The wrappers' ICGx1 RVT gates sit between two tree levels and drive a subtree of up to 320
# registers, so they take the x4 SLVT gate, which shortens the gated branches that set the
# insertion delay.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}

# TEST MUX OUTPUTS
# An AO22x2 mux cannot drive the trunk to the tree's root: on the divided clocks it took 107 ps into
# 15 fF. Each mux gets a BUFx16f beside its output, which the tree builder then sees as the root.
foreach mux {u_clocks/u_core_mux/u_cell u_clocks/u_half_mux/u_cell u_clocks/u_qtr_mux/u_cell} {
  set output [[sta::sta_to_db_inst [get_cells $mux]] findITerm Y]
  lassign [$output getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  buffer_after $output BUFx16f_ASAP7_75t_SL [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    clkbuf_mux_[lindex [split $mux /] 1]
}

# PINS HELD OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their
# registers, and would delay the divider to the core registers' latency, which puts the divided
# trees a whole core tree late. These pins leave their nets for the build. The divider, the
# test-mode synchronizer and the forwarded-clock buffers go back to their own nets at the root, and
# each SRAM clock pin joins the leaf net of its nearest input register.
set held {}
foreach pin [get_pins {u_clocks/*/CLK u_clocks/*/*/CLK
                       u_clocks/u_par_buf/u_cell/A u_clocks/u_cap_buf/u_cell/A}] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend held [list $iterm [$iterm getNet]]
}
set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    lappend macro_pins [list [sta::sta_to_db_pin $pin] [macro_clock_candidates $pin] $pin]
  }
}
foreach entry [concat $held $macro_pins] {
  [lindex $entry 0] disconnect
}

# CLOCK TREE
# SLVT buffers, with wires estimated on M5 where the trunks run. The clock generation cells and test
# muxes stay fixed at the root for the build: the tree builder would otherwise move each mux to the
# middle of its loads and clone some, which leaves the scan clock and the divided clocks' roots on
# long unbuffered wires.
set root_cells {}
foreach cell [get_cells u_clocks/*] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend root_cells $inst
  }
}
# No dummy loads: release 1.1's 345 dummy cells drew 0.28 mW and loaded the tree, and the leaf balance
# below sets the skew.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -dont_use_dummy_load -apply_ndr half \
  -repair_clock_nets

foreach inst $root_cells {
  $inst setPlacementStatus PLACED
}
foreach entry $held {
  lassign $entry iterm net
  $iterm connect $net
}
connect_macro_clocks $macro_pins

# The core clock pin drives the divider, the synchronizer and the core mux through one strong buffer
# at the pin, so that the port's driver sees only the buffer and the clock pins see a sharp edge. The
# scan clock pin feeds the four test muxes the same way; the functional constraints hold it at 0, so
# the tree builder gives it no buffer of its own.
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_core scan_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set root_y [expr {max([$pin_box yMin], [$core_box yMin]) / double($dbu) + 1.0}]
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $clock_root_buffer \
    -location [list $root_x $root_y] -buffer_name clkbuf_root_$port -net_name ${port}_root
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF BUFFERS
# Buffers that drive only registers take the LVT BUFx16f: its internal energy is 83% of the SLVT one's,
# and the leaves carried most of release 1.1's 8.1 mW in BUFx16f SLVT at the workload. Every leaf moves
# alike, and the balance below is measured after the swap.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set swapped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $clock_root_buffer]} continue
  set leaf 1
  foreach load [$net getITerms] {
    if {$load ne $driver && ![is_register [$load getInst]]} {
      set leaf 0
      break
    }
  }
  if {$leaf && [string match clkbuf* [[$driver getInst] getName]]} {
    [$driver getInst] swapMaster $leaf_master
    incr swapped
  }
}
puts "cts: $swapped leaf buffers to $clock_leaf_buffer"
estimate_parasitics -placement

# SKEW
# Leaf buffers more than 40 um from the middle of their registers move there, registers and leaf buffers
# more than 60 um from their driver get their own, and leaves more than the window ahead of their domain's
# latest get delay at their driver. The core tree takes a 60 ps window: its leaves came out of the tree
# builder spread over 50 ps, and a 40 ps window put 391 BUFx16f on its leaves, 1.87 mW at TT, three times
# the power goal's margin, where a hold cell on a data path draws well under 1 uW. With up to 15 ps within a
# leaf, 60 ps keeps the domain inside its 80 ps skew target.
pull_far_drivers 40.0
split_far_sinks 60.0
estimate_parasitics -placement
foreach {clock window} {clk_core 60.0 clk_half 40.0 clk_qtr 40.0 clk_ring 40.0} {
  balance_leaves $clock $corners $window
}

# SRAM CLOCK PINS
# Each SRAM clock pin arrives at least the lead ahead of its earliest input register at the slow
# corner, so that the registers' clock-to-Q meets the SRAM's 50 ps input hold.
plan_macro_clocks $macro_pins $sram_clock_lead $corners

# DIVIDER OUTPUTS
isolate_generation_nets {u_clocks/u_half_buf/u_cell u_clocks/u_qtr_buf/u_cell}

# FORWARDED CLOCKS
# par_clk and cap_clk leave the divided trees at the root, so their branches get the delay that the
# trees give their port registers. Both sides share the path up to the generated-clock buffer.
foreach {port domain} {par_clk clk_half cap_clk clk_qtr} {
  balance_forwarded_clock $port $domain $corners
}

# PARSER INPUT DELAY
# The parser inputs have a hold budget of zero at the pin, against par_clk in functional mode and the mean
# scan_clk register in shift, and each fans out to the six intake entries. Each gets its delay cells once,
# at its input buffer, ahead of the fan-out.
add_input_delay_cells [get_ports {par0_valid par0_desc[*] par1_valid par1_desc[*]}] $parser_input_delay_cells
detailed_placement

# SCAN ORDER
scan_reorder

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree

# SETUP REPAIR
# This session holds the slow corner alone; hold follows in a session of the fast corner.
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing cts_setup
report_clock_arrivals cts
save_stage cts_setup
