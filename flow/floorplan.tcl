source flow/setup.tcl
source flow/scan.tcl
read_views
read_verilog $build/synth.v
link_design trg
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The outline is that of the frozen RTL's netlist at 56% utilization and 1.6:1 (54,517 cells), and the
# sign-off limits hold the die to it, so later netlists are placed in the same core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width 231.174
set core_height 144.450
set row_height 0.270

# The margin leaves room for the pins outside the rows.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# LIBRARY CELL SWAPS
# Scan flops replace the plain ones here, and the divider flops move to SLVT with the rest of the
# clock generation.
scan_swap
foreach inst [get_cells -hier u_clocks/u_divider/*] {
  set odb_inst [sta::sta_to_db_inst $inst]
  set master [[$odb_inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL slvt]} {
    $odb_inst swapMaster [[ord::get_db] findMaster $slvt]
  }
}

# MACROS
# Eight banks in one row along the north edge, as four pairs whose pin edges face a shared channel.
# The left bank of a pair is mirrored, since every fakeram pin sits on its west edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instance_number {inst} {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  return [scan $number %d]
}
set banks {}
set queue_ram {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeregfile_64x64 { lappend queue_ram $inst }
  }
}
set banks [lsort -command {apply {{a b} {expr {[instance_number $a] - [instance_number $b]}}}} $banks]
if {[llength $banks] != 8 || [llength $queue_ram] != 1} {
  error "expected eight fakeram_256x128 and one fakeregfile_64x64, found [llength $banks] and [llength $queue_ram]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel 12.0
set pair_width [expr {2 * $bank_width + $channel}]
set row_left [expr {$core_right - 4 * $pair_width}]
set bank_bottom [expr {$core_top - $bank_height}]
if {$row_left < $core_left + 10.0} {
  error "the bank row ([expr {4 * $pair_width}] um) does not fit the core width ($core_width um)"
}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x [expr {$row_left + $pair * $pair_width}]
    set orientation MY
  } else {
    set x [expr {$row_left + $pair * $pair_width + $bank_width + $channel}]
    set orientation R0
  }
  # place_macro puts the pins on the M4 tracks and may round up past the core edge; one track
  # down keeps them there.
  place_macro -macro_name [$inst getName] -location [list $x $bank_bottom] -orientation $orientation
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    lassign [$inst getLocation] placed_x placed_y
    $inst setPlacementStatus PLACED
    $inst setLocation $placed_x [expr {$placed_y - round(0.048 * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# The fire queue RAM sits at the east end of the south band, pins facing west toward the capture
# logic. A gap to the east edge keeps the capture pins reachable on M4.
set queue_master [[lindex $queue_ram 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set east_gap 10.0
set queue_x [expr {$core_right - $east_gap - $queue_width}]
set queue_y [expr {$core_bottom + ($bank_bottom - $core_bottom - $queue_height) / 2}]
set queue_y [expr {$core_bottom + floor(($queue_y - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [[lindex $queue_ram 0] getName] -location [list $queue_x $queue_y] -orientation R0

# ROWS AND TAPS
# Rows stop 2 um short of every macro. Taps stand every 25 um, inside the 30 um rule.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# Each interface sits on the edge that faces its logic: parser 0 west upper half, parser 1 west
# lower half, par_clk between them, capture east lower half, ring at the west end of the north
# edge, clocks and resets mid-south with the test ports beside them.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
set middle_y [expr {$die_height / 2}]
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" [expr {$middle_y + 2}] [expr {$die_height - 2}]] \
  -pin_names [concat par0_valid par0_ready [port_names par0_desc*]]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle_y - 1}] [expr {$middle_y + 1}]] \
  -pin_names par_clk
set_io_pin_constraint -group -order -region [format "left:%.3f-%.3f" 2 [expr {$middle_y - 2}]] \
  -pin_names [concat par1_valid par1_ready [port_names par1_desc*]]
set_io_pin_constraint -group -order -region [format "right:%.3f-%.3f" 2 [expr {$middle_y - 2}]] \
  -pin_names [concat cap_clk cap_valid cap_ready [port_names cap_data*]]
set_io_pin_constraint -group -order -region [format "top:%.3f-%.3f" 2 [expr {$row_left - 2}]] \
  -pin_names [concat ring_in_valid [port_names ring_in_data*] \
                ring_out_valid [port_names ring_out_data*]]
set_io_pin_constraint -group -order -region [format "bottom:%.3f-%.3f" [expr {$middle_x - 8}] [expr {$middle_x + 8}]] \
  -pin_names {clk_core rst_core_n clk_ring rst_ring_n scan_clk}
set_io_pin_constraint -group -order -region [format "bottom:%.3f-%.3f" [expr {$middle_x + 10}] [expr {$middle_x + 30}]] \
  -pin_names [concat test_mode scan_en [port_names scan_in*] \
                [port_names scan_out*]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Pin order for the parser and capture hand-off, from north to south
set handle [open $reports/pin_order.txt w]
set placed {}
foreach edge_ports {par0_* par_clk par1_* cap_*} {
  foreach bterm [$block getBTerms] {
    if {![string match $edge_ports [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend placed [list [$bterm getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
puts $handle [format "%-20s %-6s %10s %10s" pin edge x_um y_um]
foreach pin [lsort -real -decreasing -index 2 $placed] {
  lassign $pin name x y
  puts $handle [format "%-20s %-6s %10.3f %10.3f" $name [expr {$x < $middle_x ? "west" : "east"}] $x $y]
}
close $handle

# TIE CELLS
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

source flow/pdn.tcl

# FLOORPLAN REPORT
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set handle [open $reports/floorplan.txt w]
puts $handle [format "synthesized cell area   %10.1f um2" $cell_area]
puts $handle [format "macro area              %10.1f um2" $macro_area]
puts $handle [format "cell area after swaps   %10.1f um2 (scan flops, taps, ties)" $scan_area]
puts $handle [format "core                    %10.3f x %.3f um (%.1f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $handle [format "die                     %10.3f x %.3f um" $die_width $die_height]
puts $handle [format "starting utilization    %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "bank row                %10.3f to %.3f um, bottom %.3f um" $row_left $core_right $bank_bottom]
puts $handle [format "fire queue RAM          %10.3f %.3f um" $queue_x $queue_y]
close $handle
puts [read [open $reports/floorplan.txt]]

save_stage floorplan
