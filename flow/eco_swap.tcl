# Threshold-voltage swap on the routed ECO database: the last slew and setup misses, with no new
# routing. An LVT cell and its SLVT twin share footprint and pins, so the wires stay as they are, and the
# extracted parasitics of the ECO database stay valid.
#
# ROUND=fast  FF, functional mode: the driver of each pin over its slew or capacitance limit.
# ROUND=loads SS, functional mode: the same, then the RVT loads of the nets still over at FF.
# ROUND=slow  SS, functional mode: the cells of every path under the setup margin, from the saved database
#             of the loads round.
# ROUND=check FF, functional mode: hold and the electrical limits must be met; writes eco_swap.odb, its
#             DEF, netlists and SPEF.
# ROUND=shift FF, shift mode: hold must be met (a session of its own, since the two modes' constraints
#             cannot be read into one).
# ROUND=check_slow  SS, functional mode: setup and the electrical limits must be met.
#
# Every figure of slack comes from a session that read its database afresh. After swaps to RVT the timer's
# worst slack in the same session read -905.7 ps on release 1.2's database, which read +21.4 ps loaded again,
# so the load swaps end their session and the setup passes start from the saved database.
set round $::env(ROUND)
set ::env(CORNER) [dict get {fast fast loads slow slow slow check fast shift fast check_slow slow} $round]
source flow/setup.tcl
source flow/shift_mode.tcl
read_views

# The SLVT twin of an LVT cell (an instance of the timer), or "" if there is none or the cell belongs
# to the clock generation.
proc slvt_twin {cell} {
  if {[string match "u_clocks/*" [get_full_name $cell]]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} {
    return ""
  }
  return [lindex $twin 0]
}

proc swap_cell {cell reason} {
  global log_file
  set twin [slvt_twin $cell]
  if {$twin eq ""} {
    return 0
  }
  set from [get_property $cell ref_name]
  replace_cell $cell $twin
  set handle [open $log_file a]
  puts $handle "[get_full_name $cell] $from [get_property $twin name] $reason"
  close $handle
  return 1
}

# Pins over a slew or capacitance limit, read from the timer's own report. Every line that carries a
# verdict must parse.
proc electrical_violators {} {
  global reports
  set file $reports/eco_swap_electrical_scan.txt
  report_check_types -max_slew -max_capacitance -violators -digits 2 > $file
  set pins {}
  foreach line [split [read [open $file]] "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "eco_swap: unparsed report line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The instance of a pin of the timer, or "" for a port.
proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc repair_electrical {} {
  set swapped 0
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "eco_swap: no pin or port $name"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      incr swapped [swap_cell [get_cells -of_objects $driver] "electrical $name"]
    }
  }
  set left [llength [electrical_violators]]
  puts "eco_swap: $swapped drivers swapped for slew or capacitance, $left pins still over"
  return $left
}


set input [dict get {fast eco loads eco_swap_fast slow eco_swap_loads check eco_swap_slow shift eco_swap check_slow eco_swap} $round]
read_db $build/$input.odb
set_parasitics
read_spef $build/eco_$::env(CORNER).spef
set ::clock_tree_built 1
if {$round eq "shift"} {
  read_shift_constraints
  report_stage_timing eco_swap_check_shift
  set hold [worst_slack -min]
  puts [format "eco_swap: hold at FF %.1f ps in shift mode" $hold]
  if {$hold < 0} {
    error "eco_swap: the swaps leave shift hold missed at FF"
  }
  exit
}
read_constraints
if {$round eq "check_slow"} {
  report_stage_timing eco_swap_check_slow
  set setup [worst_slack -max]
  set over [llength [electrical_violators]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_swap_slow_electrical.txt
  puts [format "eco_swap: setup at SS %.1f ps, %d pins over their slew or capacitance limit" $setup $over]
  if {$setup < 0 || $over} {
    error "eco_swap: setup missed or pins over their limits at SS"
  }
  exit
}

set log_file $build/reports/eco_swap_cells.txt
if {$round eq "fast"} {
  close [open $log_file w]
}

set left 0
if {$round in {fast loads}} {
  set left [repair_electrical]
}

# LOADS OF LONG NETS
# Where a pin stays over its slew limit at FF with an SLVT driver, the net's wire sets the slew, and
# each load's pin capacitance adds to it. FF pin capacitance is the highest of the three corners. The
# loads round swaps those nets' LVT loads with 25 ps of setup slack or more at SS to their RVT twins,
# whose input pins are about 4% smaller (OAI22x1 A2: 1.335 against 1.394 fF at FF).
set left_file $build/reports/eco_swap_fast_left.txt
if {$round eq "fast"} {
  set handle [open $left_file w]
  foreach name [electrical_violators] {
    puts $handle $name
  }
  close $handle
} elseif {$round eq "loads"} {
  set loads 0
  foreach name [split [string trim [read [open $left_file]]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {![llength $twin] || ![llength $output] || [get_property [lindex $output 0] slack_max] < 25.0} {
        continue
      }
      set from [get_property $cell ref_name]
      replace_cell $cell [lindex $twin 0]
      set handle [open $log_file a]
      puts $handle "[get_full_name $cell] $from [get_property [lindex $twin 0] name] load of $name"
      close $handle
      incr loads
    }
  }
  puts "eco_swap: $loads loads of long nets swapped to RVT"
}

# SETUP
# The cells of each path under the margin go to SLVT, the worst paths first, until none is left or no
# cell on them has a twin. The margin covers the difference between this timer and sign-off's.
if {$round eq "slow"} {
  set margin 5.0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $paths]} {
      break
    }
    set swapped 0
    foreach path $paths {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set cell [pin_cell [get_property $point pin]]
        if {$cell ne ""} {
          incr swapped [swap_cell $cell [format "setup %.1f" $slack]]
        }
      }
    }
    puts [format "eco_swap: setup pass %d, %d paths under %.1f ps, %d cells swapped" \
      $pass [llength $paths] $margin $swapped]
    if {!$swapped} {
      break
    }
  }
  puts "eco_swap: setup passes done; the check rounds read the saved database"
}

if {$round ne "check"} {
  save_stage eco_swap_$round
  if {$left} {
    puts "eco_swap: $left misses left in round $round"
  }
  exit
}

# HOLD CHECK AND OUTPUT
report_stage_timing eco_swap_check_func
set hold_func [worst_slack -min]
puts [format "eco_swap: hold at FF %.1f ps in functional mode" $hold_func]
set over [llength [electrical_violators]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_swap_fast_electrical.txt
puts "eco_swap: $over pins over their slew or capacitance limit at FF"
set swaps [llength [split [string trim [read [open $log_file]]] "\n"]]
puts "eco_swap: $swaps cells swapped in all"

save_stage eco_swap
write_def $build/eco_swap.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/eco_swap.v
write_verilog -include_pwr_gnd $build/eco_swap_pg.v
foreach name {"" _slow _typical _fast} {
  file copy -force $build/eco$name.spef $build/eco_swap$name.spef
}
if {$hold_func < 0 || $over} {
  error "eco_swap: hold missed or pins over their limits at FF"
}
