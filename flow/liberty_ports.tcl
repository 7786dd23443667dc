source flow/setup.tcl
read_views
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner $::env(CORNER)
set views $build/views
set output_dir $build/liberty_ports
file mkdir $output_dir
read_db $build/$stage.odb
set_parasitics
read_spef $views/trg_$corner.spef
set ::clock_tree_built 1

# CONSTRAINTS AS FOR THE MODEL
# Copies without any port driving cell, as the views use, so that every value counts from an ideal
# edge at the pin.
foreach name {clocks func} {
  set text [read [open constraints/$name.sdc]]
  set handle [open $output_dir/$name.sdc w]
  puts $handle [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $handle
}
read_sdc $output_dir/func.sdc

# Uncertainty is the top's to add, and zero port delays leave every relation to the clock edges.
foreach launch [all_clocks] {
  set_clock_uncertainty 0 $launch
  foreach capture [all_clocks] {
    set_clock_uncertainty 0 -from $launch -to $capture
  }
}
set groups {
  par_clk {par0_valid par0_desc[*] par1_valid par1_desc[*]} {par0_ready par1_ready}
  cap_clk {cap_ready} {cap_valid cap_data[*]}
}
set forwarded {}
foreach {clock inputs outputs} $groups {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  foreach port [get_ports [concat $inputs $outputs]] {
    dict set forwarded [get_name $port] $clock
  }
}
# The ring inputs count from the clk_ring pin here, like their arcs, and not from a reference register.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay 0 -clock clk_ring $ring_inputs
set ring_names {}
foreach port $ring_inputs {
  lappend ring_names [get_name $port]
}
set data_inputs [concat [get_ports {par0_valid par0_desc[*] par1_valid par1_desc[*] cap_ready}] $ring_inputs]
set data_outputs [get_ports {par0_ready par1_ready cap_valid cap_data[*]}]
set other_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]
set clock_pins [get_ports {clk_core clk_ring}]

# SWEEP POINTS
set clock_slews {4 16 64}
set data_slews {4 16 64}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set nominal_load 10

# Every clock that reaches these ports starts on a rising edge of one clock pin. Both edges of a
# divided clock come from rising edges of clk_core.
set related {clk_core clk_core clk_half clk_core clk_qtr clk_core par_clk clk_core cap_clk clk_core clk_ring clk_ring}
set both_edges {clk_half clk_qtr par_clk cap_clk}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc port_vertex {port} {
  return [lindex [[sta::get_port_pin $port] vertices] 0]
}

# Tag fields after the index: corner, transition and extreme, clock, clock edge
proc launch_edge {path} {
  global related both_edges
  set fields [split [$path tag]]
  set clock [lindex $fields 3]
  set edge [lindex $fields 4]
  if {![dict exists $related $clock]} {
    error "liberty ports: path tag '[$path tag]' has no clock of a clock pin"
  }
  if {$edge eq "v" && [lsearch -exact $both_edges $clock] < 0} {
    error "liberty ports: path tag '[$path tag]' starts on a falling edge of $clock"
  }
  set waveform [sta::Clock_waveform [sta::find_clock $clock]]
  set time [ps [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
  return [list [dict get $related $clock] $time]
}

# Latest or earliest arrival at a port, counted from the clock pin edge that starts it
proc port_arrival {port transition extreme} {
  set name [get_name $port]
  set vertex [port_vertex $port]
  set paths [$vertex path_iterator $transition $extreme]
  set arrival {}
  set pin {}
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [launch_edge $path] clock_pin time
    if {$pin ne "" && $pin ne $clock_pin} {
      $paths finish
      error "liberty ports: $name is reached from $pin and from $clock_pin"
    }
    set pin $clock_pin
    set value [expr {[ps [$path arrival]] - $time}]
    if {$arrival eq "" || ($extreme eq "max" && $value > $arrival) || ($extreme eq "min" && $value < $arrival)} {
      set arrival $value
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "liberty ports: no $transition $extreme arrival at $name"
  }
  return [list $pin $arrival [ps [$vertex slew $transition $extreme]]]
}

# The capture offset is a whole number of clk_core periods, and what is left is the reconvergence
# credit.
proc credit {offset} {
  set credit [expr {$offset - 1000.0 * round($offset / 1000.0)}]
  if {$credit < -0.01 || $credit > 200} {
    error "liberty ports: capture offset $offset ps leaves no credit in range"
  }
  return $credit
}

# Clock pin whose rising edge captures the check
proc capture_pin {end} {
  global related both_edges
  if {[$end is_unconstrained] || [$end is_path_delay]} {
    error "liberty ports: path to [get_full_name [$end pin]] is not a clocked check"
  }
  set clock [get_name [$end target_clk]]
  set edge [[$end target_clk_edge] transition]
  if {![dict exists $related $clock]} {
    error "liberty ports: [get_full_name [$end pin]] is captured by $clock"
  }
  if {$edge ne "^" && [lsearch -exact $both_edges $clock] < 0} {
    error "liberty ports: [get_full_name [$end pin]] is captured on a falling edge of $clock"
  }
  return [dict get $related $clock]
}

set records {}
proc record {args} {
  global records
  lappend records [join $args " "]
}

proc value {number} {
  return [format %.3f $number]
}

# CLOCK AND DATA OUTPUTS
# The main library holds late arrivals, and the early library early ones. At the top one library alone
# reads the capture latency of a forwarded clock late for setup too, so an output captured by that clock
# gets the clock's late-to-early spread in the main library, less the reconvergence credit that flat
# timing gives. The early value gets the hold credit.
set_input_transition 0 $data_inputs
set load_index 0
foreach load $loads {
  # The reduced port nets keep the load that they were first timed with, so the parasitics are read
  # again after every change of load.
  set_load $load [all_outputs]
  read_spef $views/trg_$corner.spef
  set clock_index 0
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_pins
    # The insertion of a generated clock stays as first found, so every point is searched afresh.
    # Vertex arrivals are read without a path search, so the timing is brought up to date first.
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set forwarded_late {}
    foreach name {par_clk cap_clk} {
      foreach transition {rise fall} {
        lassign [port_arrival [get_ports $name] $transition max] pin late late_slew
        lassign [port_arrival [get_ports $name] $transition min] pin early early_slew
        record main $name $pin rising_edge $transition $clock_index $load_index [value $late] [value $late_slew]
        record early $name $pin rising_edge $transition $clock_index $load_index [value $early] [value $early_slew]
        dict set forwarded_late $name $transition $late
      }
    }

    foreach port $data_outputs {
      set name [get_name $port]
      set spread_late [dict get $forwarded_late [dict get $forwarded $name] rise]
      set vertex [port_vertex $port]
      foreach transition {rise fall} {
        set late {}
        set early {}
        foreach end [find_timing_paths -${transition}_to $port -path_delay min_max] {
          lassign [launch_edge [$end path]] pin time
          set arrival [expr {[ps [$end data_arrival_time]] - $time}]
          set capture [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          set required [ps [$end data_required_time]]
          if {[$end min_max] eq "max"} {
            set delay [expr {$arrival - $capture - [credit [expr {$required + $margin - $capture}]] + $spread_late}]
            if {$late eq "" || $delay > $late} {
              set late $delay
            }
          } else {
            set delay [expr {$arrival - $capture + [credit [expr {$capture + $margin - $required}]] + $spread_late}]
            if {$early eq "" || $delay < $early} {
              set early $delay
            }
          }
        }
        if {$late eq "" || $early eq ""} {
          error "liberty ports: no setup and hold path to $transition $name"
        }
        record main $name $pin rising_edge $transition $clock_index $load_index [value $late] \
          [value [ps [$vertex slew $transition max]]]
        record early $name $pin rising_edge $transition $clock_index $load_index [value $early] \
          [value [ps [$vertex slew $transition min]]]
      }
    }

    # The ring and scan outputs keep the timing model's own arcs in the main library where it wrote any.
    foreach port $other_outputs {
      foreach transition {rise fall} {
        lassign [port_arrival $port $transition max] pin late late_slew
        lassign [port_arrival $port $transition min] pin early early_slew
        record main [get_name $port] $pin rising_edge $transition $clock_index $load_index [value $late] \
          [value $late_slew]
        record early [get_name $port] $pin rising_edge $transition $clock_index $load_index [value $early] \
          [value $early_slew]
      }
    }
    incr clock_index
  }
  incr load_index
}
puts "liberty ports: outputs measured at $corner"

# DATA INPUTS
# Setup is the late data path and the register's setup against the early clock path, hold the late clock
# path and the hold against the early data path, both less the reconvergence credit. One library
# alone launches the input from the late forwarded clock for hold too, so the main library's hold
# gets that clock's late-to-early spread.
set_load $nominal_load [all_outputs]
read_spef $views/trg_$corner.spef

# Descriptor bits that the block leaves unconnected get no arcs, and the Liberty file must say so.
set unloaded {}
foreach port $data_inputs {
  set edges [[port_vertex $port] out_edge_iterator]
  if {![$edges has_next]} {
    lappend unloaded [get_name $port]
  }
  $edges finish
}
puts "liberty ports: unconnected inputs $unloaded"

set clock_index 0
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_pins
  set data_index 0
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    sta::arrivals_invalid
    foreach port $data_inputs {
      set name [get_name $port]
      if {[lsearch -exact $unloaded $name] >= 0} {
        continue
      }
      foreach transition {rise fall} {
        set setup {}
        set hold {}
        set launch_late {}
        set launch_early {}
        set clock_pin {}
        foreach end [find_timing_paths -${transition}_from $port -path_delay min_max] {
          # The ring crossing's own set_max_delay has no form as a check arc, and its relation stays as
          # flat timing reports it.
          if {[$end is_path_delay] && [lsearch -exact $ring_names $name] >= 0} {
            continue
          }
          set pin [capture_pin $end]
          if {$clock_pin ne "" && $pin ne $clock_pin} {
            error "liberty ports: $name is captured from $clock_pin and from $pin"
          }
          set clock_pin $pin
          set time [lindex [launch_edge [$end path]] 1]
          set start [expr {[get_property [lindex [get_property $end points] 0] arrival] - $time}]
          set data [expr {[ps [$end data_arrival_time]] - $time - $start}]
          set capture [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          set required [ps [$end data_required_time]]
          if {[$end min_max] eq "max"} {
            set value [expr {$data + $margin - $capture - [credit [expr {$required + $margin - $capture}]]}]
            if {$setup eq "" || $value > $setup} {
              set setup $value
            }
            set launch_late $start
          } else {
            set value [expr {$capture - [credit [expr {$capture + $margin - $required}]] + $margin - $data}]
            if {$hold eq "" || $value > $hold} {
              set hold $value
            }
            set launch_early $start
          }
        }
        if {$setup eq "" || $hold eq ""} {
          error "liberty ports: no setup and hold path from $transition $name"
        }
        set spread [expr {$launch_late - $launch_early}]
        foreach library {main early} {
          record $library $name $clock_pin setup_rising $transition $clock_index $data_index [value $setup]
        }
        record main $name $clock_pin hold_rising $transition $clock_index $data_index [value [expr {$hold + $spread}]]
        record early $name $clock_pin hold_rising $transition $clock_index $data_index [value $hold]
      }
    }
    incr data_index
  }
  incr clock_index
}
puts "liberty ports: inputs measured at $corner"

# MEASUREMENTS
set handle [open $output_dir/trg_$corner.txt w]
puts $handle "corner $corner"
puts $handle "index clock $clock_slews"
puts $handle "index data $data_slews"
puts $handle "index load $loads"
foreach name $unloaded {
  puts $handle "unconnected $name"
}
foreach line $records {
  puts $handle "arc $line"
}
puts $handle "end [llength $records]"
close $handle
puts "liberty ports: [llength $records] arcs written to $output_dir/trg_$corner.txt"
