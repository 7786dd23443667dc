# SPARE CELLS
# Groups of unused gates and flops for later metal-only changes (plan, section Spare cells). The gates go in
# after global placement and the flops after scan stitching, all under the prefix spare_, and the detailed
# placer legalizes them with the rest. Every input, scan input and clock pin is tied low through the group's
# own tie cells, and every output stays open. Gates, tie cells and tie nets are dont_touch, so that no repair
# sizes, buffers or removes them; the flops stay free for the tree builder, which stops on a dont_touch
# instance, and no repair touches them since they time nothing.

set spare_prefix spare_
# Gates of an open-area group, in the logic's threshold voltage
set spare_open_gates {inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1}
# Added where a group's registers are mostly counters and registers or pipeline loops: the gates that a path
# already swapped to SLVT needs
set spare_slvt_gates {nand2_slvt NAND2x1 nor2_slvt NOR2x1 aoi21_slvt AOI21x1 oai21_slvt OAI21x1}
# Gates of a bank channel's group
set spare_channel_gates {inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1}
# Flops of an open-area group: the scan swap's master
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_flop_count 2
# The insertion radius; the final layout is judged against 15 um
# (checks/spare_report.py), and the radius leaves 1.5 um for legalization and repair.
set spare_radius 13.5

# A spare is unused while every input is on a spare tie net and every output is open. The checks excuse a
# spare only in that state, so a spare that a change has taken is judged like any other cell.
proc spare_unused {inst} {
  global spare_prefix
  if {![string match ${spare_prefix}* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${spare_prefix}*_low_* [$net getName]]} {
        return 0
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

proc spare_master {name vt} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$vt"
  }
  return $master
}

# Bank channels: between the two banks of a pair, from the banks' bottom edge to their top, in um
proc spare_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list $inst [[$inst getBBox] xMin]]
    }
  }
  set banks [lsort -integer -index 1 $banks]
  if {[llength $banks] != 8} {
    error "spares: [llength $banks] banks, not 8"
  }
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [[lindex $banks [expr {2 * $pair}] 0] getBBox]
    set right [[lindex $banks [expr {2 * $pair + 1}] 0] getBBox]
    lappend channels [list $pair [expr {[$left xMax] / double($dbu)}] [expr {[$right xMin] / double($dbu)}] \
      [expr {[$left yMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
  }
  return $channels
}

proc spare_channel_of {x y channels} {
  foreach channel $channels {
    lassign $channel number x0 x1 y0 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $number
    }
  }
  return -1
}

# The groups from the placed cells: writes the cell and channel tables and runs flow/spare_plan.py.
proc spare_plan {} {
  global build spare_radius spare_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set folder $build/spares
  file mkdir $folder
  set channels [spare_channels]
  set handle [open $folder/channels.tsv w]
  foreach channel $channels {
    lassign $channel number x0 x1 y0 y1
    puts $handle [format "%d\t%.3f\t%.3f\t%.3f\t%.3f" $number $x0 $x1 $y0 $y1]
  }
  close $handle
  # Global placement leaves some cells off the rows (over a macro's halo, between two banks), where no group
  # can stand; the detailed placer moves them onto rows nearby, so they are left out of the plan.
  set row_spans [dict create]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }
  set row_base [[$block getCoreArea] yMin]
  set off_rows 0
  set handle [open $folder/cells.tsv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_y [expr {$row_base + (($cy - $row_base) / $row_height) * $row_height}]
    set on_row 0
    if {[dict exists $row_spans $row_y]} {
      foreach span [dict get $row_spans $row_y] {
        if {$cx >= [lindex $span 0] && $cx < [lindex $span 1]} {
          set on_row 1
          break
        }
      }
    }
    if {!$on_row} {
      incr off_rows
      continue
    }
    set x [expr {$cx / double($dbu)}]
    set y [expr {$cy / double($dbu)}]
    set name [string map {\\/ / \\. . \\\[ \[ \\\] \]} [$inst getName]]
    puts $handle [format "%s\t%.3f\t%.3f\t%d\t%d" $name $x $y [$master isSequential] [spare_channel_of $x $y $channels]]
  }
  close $handle
  puts "spares: $off_rows cells off the rows left out of the plan"
  exec python3 flow/spare_plan.py --cells $folder/cells.tsv --channels $folder/channels.tsv \
    --radius $spare_radius --output $folder/groups.tsv >@ stdout
  set groups {}
  foreach line [split [string trim [read [open $folder/groups.tsv]]] "\n"] {
    lappend groups [split $line "\t"]
  }
  return $groups
}

# Cells of a group in rows of about 2.7 um around its site; the detailed placer legalizes them.
proc spare_place {insts x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {max(1, round($width / (2.7 * $dbu)))}]
  set row_width [expr {$width / $rows + 1}]
  set x0 [expr {round($x * $dbu - $row_width / 2)}]
  set row_height [expr {round(0.27 * $dbu)}]
  set cx $x0
  set cy [expr {round($y * $dbu - $rows * $row_height / 2)}]
  foreach inst $insts {
    if {$cx + [[$inst getMaster] getWidth] > $x0 + $row_width} {
      set cx $x0
      incr cy $row_height
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx [[$inst getMaster] getWidth]
  }
}

proc spare_tie {group purpose} {
  global spare_prefix
  set block [ord::get_db_block]
  set name ${spare_prefix}${group}_tie_$purpose
  set tie [odb::dbInst_create $block [spare_master TIELOx1 L] $name]
  set net [odb::dbNet_create $block ${spare_prefix}${group}_low_$purpose]
  [$tie findITerm L] connect $net
  return [list $tie $net]
}

proc spare_insert_gates {groups} {
  global spare_prefix spare_open_gates spare_slvt_gates spare_channel_gates build
  set block [ord::get_db_block]
  set count 0
  set handle [open $build/spares/gates.txt w]
  foreach group $groups {
    lassign $group name kind x y
    switch $kind {
      open { set gates [lmap {label cell} $spare_open_gates {list $label $cell L}] }
      open_slvt {
        set gates [concat [lmap {label cell} $spare_open_gates {list $label $cell L}] \
          [lmap {label cell} $spare_slvt_gates {list $label $cell SL}]]
      }
      channel { set gates [lmap {label cell} $spare_channel_gates {list $label $cell L}] }
      default { error "spares: group $name has kind $kind" }
    }
    lassign [spare_tie $name gates] tie net
    set insts [list $tie]
    foreach gate $gates {
      lassign $gate label cell vt
      set inst [odb::dbInst_create $block [spare_master $cell $vt] ${spare_prefix}${name}_$label]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend insts $inst
    }
    spare_place $insts $x $y
    foreach inst $insts {
      puts $handle "$name $kind [[$inst getMaster] getName] [$inst getName]"
    }
    incr count [llength $insts]
  }
  close $handle
  puts "spares: $count gates and tie cells in [llength $groups] groups"
}

# After scan stitching: two flops a open-area group, beside its gates, every input and the clock on a tie
# cell of their own
proc spare_insert_flops {groups} {
  global spare_prefix spare_flop_master spare_flop_count build
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $spare_flop_master]
  set count 0
  set handle [open $build/spares/flops.txt w]
  foreach group $groups {
    lassign $group name kind x y
    if {$kind eq "channel"} continue
    lassign [spare_tie $name flops] tie net
    set insts [list $tie]
    for {set index 0} {$index < $spare_flop_count} {incr index} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${name}_flop$index]
      foreach pin {D SI SE CLK} {
        [$inst findITerm $pin] connect $net
      }
      lappend insts $inst
      puts $handle "$name $kind $spare_flop_master [$inst getName]"
      incr count
    }
    # Beside the gates, a row above the group's site
    spare_place $insts $x [expr {$y + 0.81}]
  }
  close $handle
  puts "spares: $count flops in the open-area groups"
}

# After global_connect: dont_touch on the spare gates, their tie cells and tie nets. The supply pins must be on
# their nets first, since global_connect skips a dont_touch instance (ODB-0383) and a dont_touch net takes no new
# connection (ODB-0373).
proc spare_protect {} {
  global spare_prefix spare_flop_master
  set block [ord::get_db_block]
  set protected 0
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]] || [[$inst getMaster] getName] eq $spare_flop_master} continue
    $inst setDoNotTouch 1
    incr protected
  }
  foreach net [$block getNets] {
    if {[string match ${spare_prefix}*_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $protected gates and tie cells dont_touch"
}
