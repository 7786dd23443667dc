# Metal-only change on spare cells: each added gate of the change goes onto the nearest fitting unused spare,
# and only net connections change. No cell is moved, resized, added or removed.
source flow/setup.tcl
source flow/clock_tools.tcl
read_views
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record_file $reports/metal_map.txt
set record [open $record_file w]

proc record {line} {
  global record
  puts $record $line
  puts "metal map: $line"
}

proc fail {message} {
  error "metal map: $message"
}

# CHANGE
# One statement a line:
#   gate LABEL KIND PIN=REF ...   an added gate on a spare of KIND (inv, nand2, and2, flop, nor2_slvt, ...)
#   connect INST/PIN REF          a pin of an existing cell moves onto the net REF
#   disconnect INST/PIN           an output pin leaves its net
# REF is net:NAME (an existing net), pin:INST/PIN (the net on that pin in the start database) or new:NAME (a
# net that the change creates). Names are the timer's.
set gates {}
set connects {}
set disconnects {}
set handle [open $::env(CHANGE)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      if {[llength $words] < 4} { fail "line $number: a gate needs a label, a kind and its pins" }
      set pins {}
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin ref]} { fail "line $number: unparsed pin $word" }
        dict set pins $pin $ref
      }
      lappend gates [list [lindex $words 1] [lindex $words 2] $pins]
    }
    connect {
      if {[llength $words] != 3} { fail "line $number: connect takes a pin and a net" }
      lappend connects [lrange $words 1 2]
    }
    disconnect {
      if {[llength $words] != 2} { fail "line $number: disconnect takes one pin" }
      lappend disconnects [lindex $words 1]
    }
    default { fail "line $number: unknown statement [lindex $words 0]" }
  }
}
close $handle
if {![llength $gates] && ![llength $connects] && ![llength $disconnects]} {
  fail "the change $::env(CHANGE) is empty"
}

proc db_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { fail "no pin $name" }
  return [sta::sta_to_db_pin $pin]
}

# A reference resolves against the start database, before any edit.
set new_nets {}
set sta_names {}
proc resolve {ref} {
  global new_nets sta_names
  if {[regexp {^net:(.+)$} $ref -> name]} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { fail "no net $name" }
  } elseif {[regexp {^pin:(.+)$} $ref -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "no pin $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} { fail "pin $name is on no net" }
  } elseif {[regexp {^new:(.+)$} $ref -> name]} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { fail "new net $name exists already" }
    dict set new_nets $name 1
    return "new:$name"
  } else {
    fail "unparsed reference $ref"
  }
  set db_net [sta::sta_to_db_net $net]
  dict set sta_names $db_net [get_full_name $net]
  return $db_net
}

# SPARES
# A spare is unused while every input sits on its group's tie net and its output is open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([gc][0-9]+)_(.+)$} [$inst getName] -> group label]} continue
  if {[string match tie_* $label]} continue
  set kind [regsub {^flop[0-9]+$} $label flop]
  set tie [$block findNet spare_${group}_low_[expr {$kind eq "flop" ? "flops" : "gates"}]]
  set unused [expr {$tie ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set unused 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set unused 0 }
  }
  if {!$unused} continue
  set box [$inst getBBox]
  lappend spares [list $inst $kind $tie [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
record "[llength $spares] unused spares in the start database"

# ANCHORS
# A gate goes to the spare nearest the centroid of the pins that it will connect: the driver of each net
# on its inputs, the loads of the net on its output, and the gates and pins that the change puts on its new
# nets.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [list $x $y]
}

proc port_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_anchors {net direction} {
  set points {}
  if {$direction eq "input"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [list [pin_xy $driver]] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { return [list [port_xy $bterm]] }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend points [pin_xy $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend points [port_xy $bterm] }
  }
  return $points
}

set resolved {}
foreach gate $gates {
  lassign $gate label kind pins
  dict for {pin ref} $pins {
    dict set resolved $label $pin [resolve $ref]
  }
}
set moves {}
foreach entry $connects {
  lassign $entry name ref
  lappend moves [list [db_pin $name] [resolve $ref] $name]
}
set breaks {}
foreach name $disconnects {
  set iterm [db_pin $name]
  if {[$iterm isInputSignal]} { fail "$name is an input: move it onto a net with connect instead of leaving it open" }
  if {[$iterm getNet] eq "NULL"} { fail "$name is on no net" }
  lappend breaks [list $iterm $name]
}

# MAPPING
# Gates are mapped in rounds: a gate whose pins are all on new nets waits until a gate on them is mapped.
set mapped {}
set taken {}
set pending $gates
while {[llength $pending]} {
  set waiting {}
  foreach gate $pending {
    lassign $gate label kind pins
    set points {}
    dict for {pin net} [dict get $resolved $label] {
      set direction [expr {$pin in {Y QN} ? "output" : "input"}]
      if {![string match new:* $net]} {
        lappend points {*}[net_anchors $net $direction]
        continue
      }
      foreach other [dict keys $mapped] {
        if {$net in [dict values [dict get $resolved $other]]} {
          lappend points [lrange [dict get $mapped $other] 1 2]
        }
      }
      foreach move $moves {
        if {[lindex $move 1] eq $net} { lappend points [pin_xy [lindex $move 0]] }
      }
    }
    if {![llength $points]} {
      lappend waiting $gate
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set best ""
    foreach spare $spares {
      lassign $spare inst spare_kind tie x y
      if {$spare_kind ne $kind || $inst in $taken} continue
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $spare $distance] }
    }
    if {$best eq ""} { fail "no unused spare of kind $kind for gate $label" }
    lassign $best spare distance
    set inst [lindex $spare 0]
    lappend taken $inst
    dict set mapped $label [list $inst [lindex $spare 3] [lindex $spare 4] [lindex $spare 2] $kind]
    record [format "gate %s: %s on %s (%s), %.1f um from the centroid of %d pins at (%.2f, %.2f)" $label $kind \
      [$inst getName] [[$inst getMaster] getName] [expr {$distance / $dbu}] [llength $points] \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  }
  if {[llength $waiting] == [llength $pending]} {
    fail "gates [join [lmap gate $waiting {lindex $gate 0}] {, }] connect only to each other's new nets"
  }
  set pending $waiting
}

# PINS OF EACH GATE
# A gate drives its output and takes every input; a flop takes D and drives QN, and keeps SI and SE on its
# tie net, so it is not on a scan chain. Its clock is chosen below unless the change names one.
foreach gate $gates {
  lassign $gate label kind pins
  set inst [lindex [dict get $mapped $label] 0]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] }
    if {[$iterm isOutputSignal]} { lappend outputs [[$iterm getMTerm] getName] }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $inputs && $pin ni $outputs} { fail "gate $label: [[$inst getMaster] getName] has no signal pin $pin" }
  }
  if {$kind eq "flop"} {
    foreach pin {SI SE} {
      if {[dict exists $pins $pin]} { fail "gate $label: spare flops are not stitched, so $pin stays tied" }
    }
    set required {D QN}
  } else {
    set required [concat $inputs $outputs]
  }
  foreach pin $required {
    if {![dict exists $pins $pin]} { fail "gate $label: pin $pin is not connected by the change" }
  }
}

# CLOCKS OF SPARE FLOPS
# A flop takes an ungated clk_core leaf net within 30 um whose latest sink arrival at SS lies nearest the mean
# clock arrival of the registers that it exchanges data with (those ahead of its D and behind its QN), so
# that its paths see their neighbours' skew; a micron of distance to the leaf's driver counts as a
# picosecond. With no such register, the nearest leaf. Arrivals come from the start's slow SPEF.
proc register_clock_arrivals {cells} {
  set times {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      if {![catch {pin_clock_arrival $pin clk_core slow} time]} { lappend times $time }
    }
  }
  return $times
}

# A leaf behind a clock gate clocks only while its gate is open.
proc gated {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set flops {}
dict for {label entry} $mapped {
  if {[lindex $entry 4] eq "flop" && ![dict exists [dict get $resolved $label] CLK]} { lappend flops $label }
}
if {[llength $flops]} {
  if {![info exists ::env(START_SPEF)]} { fail "START_SPEF is needed to choose the clock of a spare flop" }
  set_parasitics
  read_spef $::env(START_SPEF)
  set ::clock_tree_built 1
  read_constraints
  set leaves [leaf_arrivals clk_core slow]
  foreach label $flops {
    lassign [dict get $mapped $label] inst x y
    set times {}
    foreach {pin direction} {D input QN output} {
      set net [dict get $resolved $label $pin]
      if {[string match new:* $net]} continue
      set sta_net [get_nets [dict get $sta_names $net]]
      if {$direction eq "input"} {
        set cells [get_fanin -to [get_pins -of_objects $sta_net -filter "direction == output"] -startpoints_only -only_cells -flat]
      } else {
        set cells [get_fanout -from [get_pins -of_objects $sta_net -filter "direction == output"] -endpoints_only -only_cells -flat]
      }
      lappend times {*}[register_clock_arrivals $cells]
    }
    set best ""
    dict for {net time} $leaves {
      lassign [pin_xy [$net getFirstOutput]] leaf_x leaf_y
      set distance [expr {hypot($leaf_x - $x, $leaf_y - $y) / $dbu}]
      if {$distance > 30.0 || [gated $net]} continue
      set cost $distance
      if {[llength $times]} {
        set cost [expr {$cost + abs($time - [tcl::mathop::+ {*}$times] / [llength $times])}]
      }
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $time $distance] }
    }
    if {$best eq ""} { fail "gate $label: no ungated clk_core leaf net within 30 um of [$inst getName]" }
    lassign $best net cost time distance
    dict set resolved $label CLK $net
    if {[llength $times]} {
      set target [format "the mean of %d data registers' arrivals, %.1f ps" [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    } else {
      set target "no data register, so the nearest leaf"
    }
    record [format "flop %s: clock from leaf net %s (latest sink %.1f ps at SS, driver %.1f um away) against %s" \
      $label [$net getName] $time $distance $target]
  }
}
foreach label [dict keys $mapped] {
  if {[lindex [dict get $mapped $label] 4] eq "flop"} {
    set inst [lindex [dict get $mapped $label] 0]
    record "flop $label: [$inst getName] is not on a scan chain; SI and SE stay on [[[$inst findITerm SI] getNet] getName]"
  }
}

# EDITS
# The touched nets' pins are listed before and after, and a net whose pins differ is routed again.
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
  return [lsort $pins]
}

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![dict exists $touched $net]} { dict set touched $net [pin_list $net] }
}

foreach name [dict keys $new_nets] {
  set net [odb::dbNet_create $block $name]
  dict set touched $net {}
  dict for {label pins} $resolved {
    dict for {pin ref} $pins {
      if {$ref eq "new:$name"} { dict set resolved $label $pin $net }
    }
  }
  set moves [lmap move $moves {expr {[lindex $move 1] eq "new:$name" ? [lreplace $move 1 1 $net] : $move}}]
}

# Spare gates, their tie nets and some start cells are dont_touch, which odb enforces on every connection;
# the flag comes off for the edit and goes back on, so that no later repair sizes a used spare.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  touch $old
  touch $net
  set flags [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if {$other ne "NULL"} { lappend flags $other [$other isDoNotTouch] }
  }
  foreach {object flag} $flags { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  if {$net ne "NULL"} { $iterm connect $net }
  foreach {object flag} $flags { $object setDoNotTouch $flag }
}

foreach entry $breaks {
  lassign $entry iterm name
  move_pin $iterm NULL
  record "break $name"
}
foreach move $moves {
  lassign $move iterm net name
  move_pin $iterm $net
  record "connect $name to [$net getName]"
}
dict for {label pins} $resolved {
  set inst [lindex [dict get $mapped $label] 0]
  dict for {pin net} $pins {
    move_pin [$inst findITerm $pin] $net
    record "connect [$inst getName]/$pin to [$net getName]"
  }
}

# CHANGED NETS
# A changed net loses its wire; the route puts it back whole.
set changed {}
dict for {net before} $touched {
  if {[pin_list $net] eq $before} continue
  lappend changed $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  record "net [$net getName]: [llength [pin_list $net]] pins, [llength $before] before"
}
if {![llength $changed]} { fail "the change leaves every net's pins as they were" }
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { incr signal_nets }
}
record [format "%d of %d signal nets changed (%.3f%%)" [llength $changed] $signal_nets \
  [expr {100.0 * [llength $changed] / $signal_nets}]]
close $record

set handle [open $build/metal_changed_nets.txt w]
puts $handle [join [lsort [lmap net $changed {$net getName}]] "\n"]
close $handle
write_def $build/metal_patched.def
save_stage metal_patched
