# CLOCK GENERATION
# The cells from a generated-clock buffer's input back to its divider flop
proc clock_generation_path {pin} {
  set found {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set step 0} {$step < 4} {incr step} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} break
    lappend found $inst
    set iterm [lindex $inputs 0]
  }
  return $found
}

# Flip-flops and latches of the kit, clock gates aside
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

# MACRO CLOCK PINS
# Registers on the same clock net as a macro clock pin, ranked for its leaf: those that drive the
# macro's inputs (through buffers at most) within 30 um first, then every other by distance.
proc macro_clock_candidates {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set clock_net [$iterm getNet]
  set macro [$iterm getInst]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set drivers {}
  foreach input [$macro getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] eq $clock_net} continue
    set net [$input getNet]
    for {set step 0} {$step < 4} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[is_register $inst]} {
        lappend drivers $inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
      set net "NULL"
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          set net [$other getNet]
        }
      }
      if {$net eq "NULL"} break
    }
  }
  set ranked {}
  foreach other [$clock_net getITerms] {
    set inst [$other getInst]
    if {$inst eq $macro || ![is_register $inst]} continue
    lassign [$other getAvgXY] ok other_x other_y
    set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
    set rank [expr {$inst in $drivers && $distance < 30.0 ? 0 : 1}]
    lappend ranked [list $rank $distance $other]
  }
  if {![llength $ranked]} {
    error "no register shares the clock net of [get_full_name $pin]"
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $ranked]] {lindex $entry 2}]
}

# After the tree, each macro clock pin gets a buffer of its own on the net that feeds the leaf
# buffer of its best candidate, so that the SRAM is clocked with that register and its 25 fF pin
# load stays off the leaf. No two macros share a leaf.
proc connect_macro_clocks {entries} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taken {}
  foreach entry $entries {
    lassign $entry iterm candidates
    foreach register $candidates {
      set leaf [$register getNet]
      if {$leaf ni $taken} break
    }
    lappend taken $leaf
    set leaf_driver [$leaf getFirstOutput]
    set parent "NULL"
    foreach input [[$leaf_driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }
    set name clkbuf_macro_[llength $taken]
    set buffer [odb::dbInst_create [ord::get_db_block] [[$leaf_driver getInst] getMaster] $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] by $name from [$parent getName], beside [[$register getInst] getName]"
  }
}

proc pins_center {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

# LATENCIES
# Mid early/late arrival of the domain's clock at the driver of a forwarded clock's port, in ps. The
# forwarded clock's own latency mixes the corners when several are loaded.
proc port_clock_latency {port domain corner} {
  sta::worst_slack_cmd max
  set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
  set times [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
  return [expr {[dict get $times $domain $corner] * 1e12}]
}

# A buffer right after the driver of a net, taking over all its loads. Plain odb edits, since
# insert_buffer refuses once parasitics are estimated.
proc buffer_after {driver master x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$driver getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load [$net getITerms] {
    if {$load ne $driver} {
      $load disconnect
      $load connect $output
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer right before one load pin, which alone moves to the buffer's output.
proc buffer_before {load master x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$load getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FORWARDED CLOCKS
# The branch from the generated-clock buffer to the forwarded-clock buffer at the port is cut into
# segments of about 40 um by BUFx8 buffers, and BUFx4 buffers are added at its start until the
# port's clock arrives with the domain's mean register arrival. Only the forwarded-clock buffer's input moves onto the new chain, so
# that the divided tree, which shares the generated-clock buffer, keeps its latency. Both sides share
# the path up to that buffer, so the mixed corner latency of a generated clock cancels.
proc balance_forwarded_clock {port domain corner} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer BUFx4_ASAP7_75t_SL
  set port_net [[$block findBTerm $port] getNet]
  set port_driver [[$port_net getFirstOutput] getInst]
  if {![string match *_ASAP7_75t_SL [[$port_driver getMaster] getName]]} {
    $port_driver swapMaster [[ord::get_db] findMaster $buffer]
  }
  set start_inst [[[[$port_driver findITerm A] getNet] getFirstOutput] getInst]

  # Segments, inserted from the start so that each new one sits between the last and the port buffer
  lassign [[$start_inst findITerm Y] getAvgXY] ok from_x from_y
  lassign [[$port_driver findITerm A] getAvgXY] ok to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set segments [expr {int(ceil($length / 40.0))}]
  set head [$port_driver findITerm A]
  for {set k 1} {$k < $segments} {incr k} {
    set fraction [expr {$k / double($segments)}]
    set x [expr {($from_x + ($to_x - $from_x) * $fraction) / double($dbu)}]
    set y [expr {($from_y + ($to_y - $from_y) * $fraction) / double($dbu)}]
    set inserted [buffer_before [$port_driver findITerm A] BUFx8_ASAP7_75t_SL $x $y ${port}_wire_$k]
    if {$k == 1} {
      set head [$inserted findITerm A]
    }
  }

  # Delay, at the start of the branch
  estimate_parasitics -placement
  set target [mean_clock_arrival $domain $corner]
  set latency [port_clock_latency $port $domain $corner]
  set before $latency
  set step 15.0
  set added 0
  while {$target - $latency > $step / 2 && $added < 40} {
    incr added
    set inserted [buffer_before $head $buffer [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
                    ${port}_delay_$added]
    set head [$inserted findITerm A]
    estimate_parasitics -placement
    set previous $latency
    set latency [port_clock_latency $port $domain $corner]
    set step [expr {max(5.0, $latency - $previous)}]
  }
  set line [format "%s: branch %.0f um in %d segments, %d delay buffers, port %.1f ps (from %.1f) against %s mean %.1f ps at %s" \
              $port $length $segments $added $latency $before $domain [mean_clock_arrival $domain $corner] $corner]
  puts $line
  set handle [open $reports/forwarded_clocks.txt a]
  puts $handle $line
  close $handle
}

# FAR DRIVERS
# The clock net repair leaves a few leaf buffers tens of um from every register they drive, at the
# end of the wire that they were inserted to drive. Such a buffer moves to the middle of its
# registers, so that the long wire carries one buffer input instead of a dozen clock pins.
proc pull_far_drivers {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match u_clocks/* [$inst getName]]} continue
    set xs {}
    set ys {}
    set registers 1
    foreach load [$net getITerms] {
      if {$load eq $driver} continue
      if {![is_register [$load getInst]]} {
        set registers 0
        break
      }
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {!$registers || ![llength $xs]} continue
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$driver getAvgXY] ok x y
    set distance [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]
    if {$distance <= $max_distance} continue
    $inst setLocation [expr {round($center_x)}] [expr {round($center_y)}]
    puts "cts: [$inst getName] moved [format %.0f $distance] um to the middle of its [llength $xs] registers"
  }
}

# GENERATION NETS
# The divider's outputs feed the reset controller and the divider's own next state as well as the
# generated-clock buffers. Hold repair on those data paths would put its buffers on the shared nets,
# inside the divided clocks' source latency, so the data loads move behind a buffer of their own and
# the nets of the generation path are made dont_touch.
proc isolate_generation_nets {sources} {
  set block [ord::get_db_block]
  set count 0
  foreach source $sources {
    set path [clock_generation_path [get_pins $source/A]]
    foreach input [[lindex $path end] getITerms] {
      if {[$input isInputSignal]} {
        lappend path [[[$input getNet] getFirstOutput] getInst]
      }
    }
    set members [concat $path [list [sta::sta_to_db_inst [get_cells $source]]]]
    foreach inst $path {
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      set net [$output getNet]
      set others {}
      foreach load [$net getITerms] {
        if {$load ne $output && [$load getInst] ni $members} {
          lappend others $load
        }
      }
      if {[llength $others]} {
        lassign [$output getAvgXY] ok x y
        set name gen_split_[incr count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        foreach load $others {
          $load disconnect
          $load connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      $net setDoNotTouch true
    }
  }
  puts "cts: $count divider output branches split off the generation nets"
}

# FAR SINKS
# The tree builder now and then clusters registers with a leaf tens of um away, typically the hash
# registers of a pipeline stage, which sit by the banks. The far registers of a leaf share one buffer
# at their middle, fed from the net that feeds the leaf buffer, so that the parent drives one long
# wire per leaf instead of one per register. A leaf buffer far from its parent is treated the same way:
# a channel's leaves fed from a buffer in the next channel ran 80 um around a bank and arrived 25 ps after
# every other leaf, and the leaf balance then padded the whole domain up to them.
proc split_far_sinks {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] ok x y
    set parent "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }
    set far {}
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      if {$load eq $driver} continue
      if {![is_register [$load getInst]] && ![string match clkbuf_leaf_* [[$load getInst] getName]]} continue
      lassign [$load getAvgXY] ok load_x load_y
      if {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu) <= $max_distance} continue
      lappend far $load
      lappend xs $load_x
      lappend ys $load_y
    }
    if {![llength $far] || $parent eq "NULL"} continue
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set name clkbuf_far_[incr count]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set own [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    foreach load $far {
      $load disconnect
      $load connect $own
    }
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $own
    $buffer setLocation [expr {round($center_x)}] [expr {round($center_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $far] registers [format %.0f [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]] um from [[$driver getInst] getName], now on $name"
  }
}

# LEAF BALANCE
# The tree builder leaves the core tree's leaves spread over about 80 ps at the slow corner. Every
# leaf net whose registers arrive more than the window ahead of the domain's latest gets buffers in
# front of its registers, sized by the delay that one buffer adds on the earliest leaf, in two
# passes. The clock block's own flops at the root stay as they are.
proc leaf_arrivals {clock corner} {
  set leaves {}
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if {[string match u_clocks/* $name]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getFirstOutput] eq "NULL"} continue
    set time [expr {[dict get $corners $corner] * 1e12}]
    if {![dict exists $leaves $net] || $time > [dict get $leaves $net]} {
      dict set leaves $net $time
    }
  }
  return $leaves
}

# A buffer fed by a clock net that takes over only its register and macro clock pins, so that the
# subtrees that branch off the same net keep their latency.
proc buffer_sinks {net master x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base $name
  for {set suffix 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr suffix} {
    set name ${base}_$suffix
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} continue
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# After global routing the new buffers are placed, their nets routed incrementally and the parasitics
# estimated from the routes; before it, from placement. The caller opens the incremental session.
proc refresh_clock_parasitics {} {
  if {[grt::have_routes]} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc balance_leaves {clock corner window} {
  global reports
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step 0.0
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set leaves [leaf_arrivals $clock $corner]
    set latest [tcl::mathfunc::max {*}[dict values $leaves]]
    set early [dict filter $leaves script {net time} {expr {$time < $latest - $window}}]
    if {![dict size $early]} break

    # One buffer on the earliest leaf shows what a buffer adds.
    if {$step == 0.0} {
      set net [lindex [lsort -stride 2 -index 1 -real $early] 0]
      set before [dict get $leaves $net]
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] ok x y
      set leaf [buffer_sinks $net BUFx16f_ASAP7_75t_SL [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                  clkbuf_skew_${clock}_[incr added]]
      refresh_clock_parasitics
      set step [expr {max(5.0, [dict get [leaf_arrivals $clock $corner] $leaf] - $before)}]
      continue
    }
    dict for {net time} $early {
      set count [expr {int(floor(($latest - $window / 2.0 - $time) / $step))}]
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] ok x y
      for {set k 0} {$k < min($count, 6)} {incr k} {
        set net [buffer_sinks $net BUFx16f_ASAP7_75t_SL [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                   clkbuf_skew_${clock}_[incr added]]
      }
    }
    refresh_clock_parasitics
  }
  set leaves [leaf_arrivals $clock $corner]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $leaves]] - [tcl::mathfunc::min {*}[dict values $leaves]]}]
  set line [format "%s: %d skew buffers of %.1f ps, leaves now within %.1f ps at %s" $clock $added $step $spread $corner]
  puts $line
  set handle [open $reports/forwarded_clocks.txt a]
  puts $handle $line
  close $handle
}

# REPORT
# Mean, least and greatest register clock arrival for each clock at each loaded corner
proc report_clock_arrivals {stage} {
  global reports corners
  set handle [open $reports/${stage}_clocks.txt w]
  puts $handle [format "%-9s %-6s %6s %8s %8s %8s %8s" clock corner sinks least mean most spread]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $corners {
      set times [lmap {pin values} $pins {expr {[dict get $values $corner] * 1e12}}]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts $handle [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] $least \
                      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
    }
  }
  foreach {port domain} {par_clk clk_half cap_clk clk_qtr} {
    foreach corner $corners {
      puts $handle [format "%-9s %-6s %6s %8s %8.1f" $port $corner port "" [port_clock_latency $port $domain $corner]]
    }
  }
  close $handle
  puts [read [open $reports/${stage}_clocks.txt]]
}

# ROOT PLACEMENT
# Cells packed into the lowest core rows, centred on x (in database units), each on the first free
# sites clear of the taps and of each other, and fixed there.
proc place_near_pin {insts center_x} {
  set block [ord::get_db_block]
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend taken [$inst getBBox]
    }
  }
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set row_index 0
  set row [lindex $rows 0]
  set site_width [[$row getSite] getWidth]
  set x [expr {$center_x - $width / 4 / $site_width * $site_width}]
  foreach inst $insts {
    set master [$inst getMaster]
    while 1 {
      set row_box [$row getBBox]
      set x [expr {[$row_box xMin] + ($x - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
      set y [$row_box yMin]
      set x_end [expr {$x + [$master getWidth]}]
      set clash 0
      foreach box $taken {
        if {$x < [$box xMax] && [$box xMin] < $x_end && $y < [$box yMax] && [$box yMin] < $y + [$master getHeight]} {
          set clash 1
          set x [$box xMax]
          break
        }
      }
      if {$clash} continue
      if {$x_end - $center_x > $width / 2} {
        incr row_index
        set row [lindex $rows $row_index]
        set x [expr {$center_x - $width / 4 / $site_width * $site_width}]
        continue
      }
      break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
    set x $x_end
  }
}

# SRAM CLOCK PLAN
# Every SRAM input pin holds its address, data and enables 50 ps past the clock edge, and the registers
# that drive those pins sit beside the macro with a clock-to-Q of about 25 ps at FF and no logic. Hung
# level with those registers, the SRAM clock pin came out 38 ps behind them at FF (median over the
# 1,135 pins that missed hold before repair) and hold repair placed 5,239 buffers on these inputs. Each
# SRAM clock buffer therefore climbs the tree from its leaf until the pin arrives the lead ahead of its
# earliest input register at the slow corner. It never climbs past a clock gate or into the clock
# generation cells. The read side is not critical: SRAM outputs reach their registers with more than
# 400 ps of setup slack at SS, and an earlier SRAM clock only adds to it.

# Registers that drive a macro's input pins through buffers and inverters at most
proc macro_input_registers {macro} {
  set found {}
  foreach input [$macro getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    for {set step 0} {$step < 6} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[is_register $inst]} {
        if {$inst ni $found} {
          lappend found $inst
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
  return $found
}

# Mid early/late arrival of a clock's rising edge at a pin at one corner, in ps
proc pin_clock_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# entries: {iterm candidates pin} as for connect_macro_clocks, with the timer's pin; lead in ps
proc plan_macro_clocks {entries lead corner} {
  global reports
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set registers [sta::sta_to_db_pin $pin] [list $clock [expr {[dict get $corners $corner] * 1e12}]]
    }
  }
  set handle [open $reports/macro_clocks.txt w]
  puts $handle [format "%-40s %-8s %5s %9s %9s %9s %6s" "macro clock pin" clock inputs earliest target arrival levels]
  foreach entry $entries {
    lassign $entry iterm candidates pin
    set macro [$iterm getInst]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set times {}
    foreach register [macro_input_registers $macro] {
      set clock_iterm [$register findITerm CLK]
      if {$clock_iterm eq "NULL" || ![dict exists $registers $clock_iterm]} continue
      lassign [dict get $registers $clock_iterm] register_clock time
      if {$register_clock eq $clock} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "no input register of [$macro getName] on $clock"
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set target [expr {$earliest - $lead}]
    set arrival [pin_clock_arrival $pin $clock $corner]
    set levels 0
    set repeater "NULL"
    while {$arrival > $target} {
      set head [expr {$repeater eq "NULL" ? $buffer : $repeater}]
      set driver [[[$head findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      # Only plain buffers are climbed: no clock gate, inverter, root buffer or generation cell
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_mux* [$inst getName]]
          || [string match clkbuf_root* [$inst getName]] || [string match u_clocks/* [$inst getName]]} break
      set parent [[$inst findITerm A] getNet]
      if {$parent eq "NULL"} break
      # A repeater beside the tree buffer whose input net is tapped drives the wire to the SRAM's own
      # buffer, so that the upper net gains one pin and no wire: hung straight on that net, the wire
      # slowed its subtree and widened clk_core's spread after the leaf balance from 44 to 63 ps.
      if {$repeater eq "NULL"} {
        set repeater [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] [$buffer getName]_tap]
        set wire [odb::dbNet_create [ord::get_db_block] [$buffer getName]_tap_net]
        $wire setSigType CLOCK
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $wire
        [$repeater findITerm Y] connect $wire
        $repeater setPlacementStatus PLACED
      }
      [$repeater findITerm A] disconnect
      [$repeater findITerm A] connect $parent
      lassign [$inst getLocation] x y
      $repeater setLocation $x $y
      estimate_parasitics -placement
      incr levels
      set arrival [pin_clock_arrival $pin $clock $corner]
    }
    set line [format "%-40s %-8s %5d %9.1f %9.1f %9.1f %6d" [get_full_name $pin] $clock [llength $times] $earliest \
                $target $arrival $levels]
    puts "cts: $line"
    puts $handle $line
  }
  close $handle
}

# INPUT DELAY CELLS
# The cells in the list go in series after the input buffer of each port, ahead of its fan-out. Ports
# that reach nothing are passed by.
proc add_input_delay_cells {ports cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach port $ports {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "$name does not enter through one input buffer"
    }
    set driver [$buffer findITerm Y]
    lassign [$driver getAvgXY] ok x y
    foreach master $cells {
      set cell [buffer_after $driver $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                  input_delay_[incr count]]
      set driver [$cell findITerm Y]
    }
  }
  puts "cts: $count input delay cells on [llength $ports] ports"
}
