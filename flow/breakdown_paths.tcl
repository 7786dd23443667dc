# HOLD BREAKDOWN: PATHS
# Every endpoint whose worst hold slack (DELAY=min, the default) or setup slack (DELAY=max) at the
# session's corner lies under LIMIT ps, with its launch
# and capture clocks, the early arrival of the launch clock and the late arrival of the capture clock
# at the registers' clock pins, and the clock gate and tree root above each clock pin. Written as a
# table for flow/breakdown.py. DB names the database; with SPEF its parasitics are read, otherwise
# they are estimated from global routes where the database has them, else from placement.
source flow/setup.tcl
source flow/shift_mode.tcl
source flow/clock_tools.tcl
read_views
read_db $::env(DB)
set block [ord::get_db_block]
set_parasitics
set mode $::env(MODE)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 60}]
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "min"}]
if {$delay ni {min max}} {
  error "DELAY must be min or max, not $delay"
}
# Hold compares the early launch with the late capture; setup the late launch with the early capture.
set launch_side [expr {$delay eq "min" ? "min" : "max"}]
set capture_side [expr {$delay eq "min" ? "max" : "min"}]
read_analysis_parasitics
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} elseif {$mode eq "shift"} {
  read_shift_constraints
} else {
  error "MODE must be func or shift, not $mode"
}

# The clock pin of a register, clock gate or macro
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  return "NULL"
}

# Walking up the clock net through buffers, inverters and gates: the first clock gate (or 'free')
# and the clock generation cell or port that the branch hangs from.
array set branch_of {}
proc clock_branch {iterm} {
  global branch_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {none none}
  }
  set key [$net getName]
  if {[info exists branch_of($key)]} {
    return $branch_of($key)
  }
  set gate free
  set root port
  for {set step 0} {$step < 40} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_clocks/* [$inst getName]]} {
      set root [$inst getName]
      break
    }
    if {[string match ICG* $master] && $gate eq "free"} {
      set gate [$inst getName]
    }
    set input "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set input $other
      }
    }
    if {$input eq "NULL"} {
      set root [$inst getName]
      break
    }
    set net [$input getNet]
  }
  set branch_of($key) [list $gate $root]
  return [list $gate $root]
}

# Early or late arrival of a clock's rising edge at a clock pin, in ps
proc clock_arrival_at {pin clock side} {
  if {$pin eq "NULL"} {
    return NA
  }
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock} {
      lappend found [expr {$time * 1e12}]
    }
  }
  if {![llength $found]} {
    return NA
  }
  return [format %.1f [tcl::mathfunc::$side {*}$found]]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    return macro
  }
  if {[is_register $inst]} {
    return register
  }
  return other
}

sta::worst_slack_cmd $delay
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $limit]
set handle [open $::env(OUT) w]
puts $handle [join {endpoint end_kind capture_clock startpoint start_kind launch_clock slack_ps
  launch_arrival_ps capture_arrival_ps launch_gate launch_root capture_gate capture_root} \t]
set count 0
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
  set row [list [get_full_name $end_pin] [pin_kind $end_pin] $capture [get_full_name $start_pin] [pin_kind $start_pin] \
             $launch [format %.1f [get_property $end slack]]]
  set launch_pin NULL
  set capture_pin NULL
  if {[pin_kind $start_pin] ne "port"} {
    set launch_pin [clock_pin_of [$start_pin instance]]
  }
  if {[pin_kind $end_pin] ne "port"} {
    set capture_pin [clock_pin_of [$end_pin instance]]
  }
  lappend row [clock_arrival_at $launch_pin $launch $launch_side] [clock_arrival_at $capture_pin $capture $capture_side]
  foreach pin [list $launch_pin $capture_pin] {
    if {$pin eq "NULL"} {
      lappend row none none
    } else {
      lappend row {*}[clock_branch [sta::sta_to_db_pin $pin]]
    }
  }
  puts $handle [join $row \t]
  incr count
}
close $handle
puts "breakdown: $count endpoints under $limit ps of $delay-delay slack in mode $mode at $::env(CORNER), worst [format %.1f [worst_slack -$delay]] ps"
