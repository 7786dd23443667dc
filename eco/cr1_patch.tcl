source flow/setup.tcl

# With PATCH_NETLIST the same patch goes into a synthesized netlist instead of the start database: the
# netlist of release 1.3 that equivalence compares with (see the plan, section Functional ECO). It has no
# scan, placement or fill.
set netlist_only [expr {[info exists ::env(PATCH_NETLIST)] && $::env(PATCH_NETLIST) ne ""}]
if {$netlist_only} {
  read_views
  read_verilog $::env(PATCH_NETLIST)
  link_design trg
  set patch_log [open $reports/cr1_synth_patch.txt w]
} else {
  read_db $::env(START_DB)
  set patch_log [open $reports/cr1_patch.txt w]
}
set block [ord::get_db_block]
set db [ord::get_db]
set counters 11

# The start's cells and nets, so that later stages know what the ECO added
if {!$netlist_only} {
set names [open $build/cr1_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $names [$inst getName]
}
close $names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
set names [open $build/cr1_start_nets.txt w]
foreach net [$block getNets] {
  puts $names [list [$net getName] [net_pins $net]]
}
close $names
}

# NETLIST ACCESS
proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "cr1 patch: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "cr1 patch: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|fake)} [$master getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register pins (instance/pin) that a cell's outputs reach through combinational cells
proc reached_endpoints {inst} {
  set todo {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  set seen [dict create]
  set ends [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      dict set ends "port [$bterm getName]" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load]} {
        dict set ends "[$load getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach out [$load getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Whether a cell's fan-out reaches only the value registers of the counter (own), none of them
# (other) or both
proc load_side {load prefix} {
  set ends [reached_endpoints $load]
  set inside 0
  set own_prefix "$prefix/value_reg\["
  foreach end $ends {
    set end [string map {\\ {}} $end]
    if {[string equal -length [string length $own_prefix] $own_prefix $end] && [string match */D $end]} {
      incr inside
    }
  }
  if {$inside == 0} {
    return other
  }
  return [expr {$inside == [llength $ends] ? "own" : "both"}]
}

# NETLIST EDITS
# Every added cell and moved connection goes to the patch list.
set new_insts {}

proc add_cell {master name connections} {
  global block db new_insts patch_log
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "cr1 patch: no master $master"
  }
  if {[$block findInst [escaped $name]] ne "NULL"} {
    error "cr1 patch: $name exists in the start database"
  }
  set inst [odb::dbInst_create $block $lib_master [escaped $name]]
  lappend new_insts $inst
  puts $patch_log "add $name $master"
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    puts $patch_log "  $pin [$net getName]"
  }
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block [escaped $name]]
}

# A gate's output net takes the gate's name with _y, since a Verilog netlist keeps nets and instances in one
# name space.
proc add_gate {master name inputs} {
  set net [add_net ${name}_y]
  add_cell $master $name [concat $inputs [list Y $net]]
  return $net
}

proc move_pin {iterm net} {
  global patch_log
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts $patch_log "move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] -> [$net getName]"
}

# REQUEST REGISTERS
# The scan flops have QN only. Each request bit passes one new inverter, so that a start net takes one
# new load and the decode's fan-out stays on new nets, which repair may buffer.
proc true_and_inverted {name qn} {
  upvar $name signal
  set signal(1) [add_gate INVx1_ASAP7_75t_L cr1_${name}_true [list A $qn]]
  set signal(0) [add_gate INVx1_ASAP7_75t_L cr1_${name}_inverted [list A $signal(1)]]
}
true_and_inverted request [register_qn u_ring_bridge/req_reg]
true_and_inverted write [register_qn u_ring_bridge/req_write_reg]
true_and_inverted wdata [register_qn u_ring_bridge/req_wdata_reg\[0\]]
for {set bit 0} {$bit < 8} {incr bit} {
  true_and_inverted addr_$bit [register_qn u_ring_bridge/req_addr_reg\[$bit\]]
  set addr($bit) [set addr_${bit}(1)]
  set addr_n($bit) [set addr_${bit}(0)]
}

# COUNTER_CTRL
# The register takes the clock leaf, scan enable and scan hop of the response registers beside it.
set response [find_inst u_regs/rsp_rdata_reg\[0\]]
set clear_on_read_n [add_net cr1_clear_on_read_n]
set clear_on_read [add_gate INVx1_ASAP7_75t_L cr1_clear_on_read [list A $clear_on_read_n]]

# The register and the buffers or inverters that drive a net, with the number of inversions between
proc net_source {net} {
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^INV} $master]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list $inst $inversions]
    }
  }
}

# The core reset from the response valid register, whose next state is the request gated by the reset
# (an AND2 of the request and the low-active reset)
set valid_gate [lindex [net_source [pin_net [find_inst u_regs/rsp_valid_reg] D]] 0]
if {$valid_gate eq "" || [[$valid_gate getMaster] getName] ne "AND2x2_ASAP7_75t_L"} {
  error "cr1 patch: the response valid register's next state is not an AND2"
}
set reset_n ""
foreach pin {A B} {
  set source [net_source [pin_net $valid_gate $pin]]
  if {[lindex $source 0] ne "" && [[lindex $source 0] getName] eq [escaped u_ring_bridge/req_reg]} {
    continue
  }
  set reset_n [pin_net $valid_gate $pin]
}
if {$reset_n eq ""} {
  error "cr1 patch: no reset input on the response valid register's gate"
}

set high_nibble [add_gate AND4x1_ASAP7_75t_L cr1_addr_4x [list A $addr_n(7) B $addr(6) C $addr_n(5) D $addr_n(4)]]
set low_48 [add_gate AND4x1_ASAP7_75t_L cr1_addr_x8 [list A $addr(3) B $addr_n(2) C $addr_n(1) D $addr_n(0)]]
set low_47 [add_gate AND4x1_ASAP7_75t_L cr1_addr_x7 [list A $addr_n(3) B $addr(2) C $addr(1) D $addr(0)]]
set select_48 [add_gate AND2x2_ASAP7_75t_L cr1_select_48 [list A $high_nibble B $low_48]]
set select_47 [add_gate AND2x2_ASAP7_75t_L cr1_select_47 [list A $high_nibble B $low_47]]
set select_48_n [add_gate INVx1_ASAP7_75t_L cr1_select_48_n [list A $select_48]]
set select_47_n [add_gate INVx1_ASAP7_75t_L cr1_select_47_n [list A $select_47]]

set write_48 [add_gate AND3x1_ASAP7_75t_L cr1_write_48 [list A $request(1) B $write(1) C $select_48]]
set load_wdata [add_gate AND2x2_ASAP7_75t_L cr1_load_wdata [list A $write_48 B $wdata(1)]]
set keep_value [add_gate NOR2x1_ASAP7_75t_L cr1_keep_value [list A $write_48 B $clear_on_read_n]]
set control_next [add_gate OA21x2_ASAP7_75t_L cr1_control_next [list A1 $load_wdata A2 $keep_value B $reset_n]]

if {$netlist_only} {
  set control_reg [add_cell DFFHQNx1_ASAP7_75t_L u_regs/clear_on_read_reg [list \
    CLK [pin_net $response CLK] D $control_next QN $clear_on_read_n]]
} else {
  set control_reg [add_cell SDFHx1_ASAP7_75t_L u_regs/clear_on_read_reg [list \
    CLK [pin_net $response CLK] SE [pin_net $response SE] D $control_next QN $clear_on_read_n]]
}

# READ DATA AND STATUS
# Bit 0 drops the old ID bit and reads COUNTER_CTRL at 0x48, bit 1 takes the new ID bit, and 0x48
# answers ok for reads and writes.
set read_48 [add_gate AND3x1_ASAP7_75t_L cr1_read_48 [list A $write(0) B $select_48 C $clear_on_read]]
set read_47 [add_gate AND2x2_ASAP7_75t_L cr1_read_47 [list A $write(0) B $select_47]]

set data0 [find_inst u_regs/rsp_rdata_reg\[0\]]
set data0_old [pin_net $data0 D]
set data0_next [add_gate AO21x1_ASAP7_75t_L cr1_rdata_0 [list A1 $data0_old A2 $select_47_n B $read_48]]
move_pin [$data0 findITerm D] $data0_next

set data1 [find_inst u_regs/rsp_rdata_reg\[1\]]
set data1_old [pin_net $data1 D]
set data1_next [add_gate OR2x2_ASAP7_75t_L cr1_rdata_1 [list A $data1_old B $read_47]]
move_pin [$data1 findITerm D] $data1_next

foreach bit {0 1} {
  set status [find_inst u_regs/rsp_status_reg\[$bit\]]
  set status_old [pin_net $status D]
  set status_next [add_gate AND2x2_ASAP7_75t_L cr1_status_$bit [list A $status_old B $select_48_n]]
  move_pin [$status findITerm D] $status_next
}

# RESTART DECODE
# A low-word read of counter i (0x80 + 2i) by a read request with clear-on-read set
set decode_request [add_gate AND3x1_ASAP7_75t_L cr1_restart_request [list A $request(1) B $addr(7) C $clear_on_read]]
set decode_page [add_gate AND4x1_ASAP7_75t_L cr1_restart_page [list A $write(0) B $addr_n(6) C $addr_n(5) D $addr_n(0)]]
set decode_common [add_gate AND2x2_ASAP7_75t_L cr1_restart_common [list A $decode_request B $decode_page]]
for {set i 0} {$i < $counters} {incr i} {
  set literals {}
  foreach pin {B C D E} bit {1 2 3 4} {
    lappend literals $pin [expr {($i >> ($bit - 1)) & 1 ? $addr($bit) : $addr_n($bit)}]
  }
  set restart($i) [add_gate AND5x1_ASAP7_75t_L cr1_restart_$i [concat [list A $decode_common] $literals]]
}

# OPERAND GATING
# Each load of a value register whose fan-out reaches only its own counter's value registers takes the
# gated value, QN or restart. Loads into the holding register, the prepared upper part, the all-ones
# flags, the read data and the scan chain keep the register's output.
set gated_loads 0
for {set i 0} {$i < $counters} {incr i} {
  set prefix u_regs/g_counter\[$i\].u_counter
  for {set bit 0} {$bit < 48} {incr bit} {
    set value_n [register_qn $prefix/value_reg\[$bit\]]
    set own {}
    set split {}
    foreach iterm [$value_n getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load]} {
        continue
      }
      switch [load_side $load $prefix] {
        own { lappend own $iterm }
        both { lappend split $iterm }
      }
    }
    if {[llength $own] + [llength $split] == 0} {
      error "cr1 patch: $prefix/value_reg\[$bit\] has no load into its own counter"
    }
    set gated [add_gate OR2x2_ASAP7_75t_L cr1_gate_${i}_$bit [list A $value_n B $restart($i)]]
    foreach iterm $own {
      move_pin $iterm $gated
      incr gated_loads
    }

    # A load shared with the read data or another register is cloned onto the gated value, and the clone
    # takes over the loads that reach only this counter's value registers.
    foreach iterm $split {
      set load [$iterm getInst]
      set output [lindex [output_pins $load] 0]
      set connections {}
      foreach input [$load getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [expr {$input eq $iterm ? $gated : [$input getNet]}]
          lappend connections [[$input getMTerm] getName] $net
        }
      }
      set clone_net [add_net cr1_clone_${i}_${bit}_[$load getId]_y]
      lappend connections [[$output getMTerm] getName] $clone_net
      add_cell [[$load getMaster] getName] cr1_clone_${i}_${bit}_[$load getId] $connections
      foreach next [[$output getNet] getITerms] {
        if {![$next isInputSignal]} {
          continue
        }
        set side [expr {[is_register [$next getInst]] ? "other" : [load_side [$next getInst] $prefix]}]
        if {$side eq "both"} {
          error "cr1 patch: [[$next getInst] getName] behind [$load getName] still reaches both sides"
        }
        if {$side eq "own"} {
          move_pin $next $clone_net
          incr gated_loads
        }
      }
    }
  }
}

# SCAN
# COUNTER_CTRL goes into the hop of its clock leaf's chain that passes nearest to it, ahead of the
# hop's end; the chain report gets it too. The scan flops invert and the flow set each chain's output
# polarity from its length, so an inverter after the new flop keeps the chain's polarity.
if {!$netlist_only} {
  set leaf [pin_net $response CLK]
  set chain_next ""
  set best 1e12
  set response_xy [lrange [[$response findITerm CLK] getAvgXY] 1 2]
  foreach iterm [$leaf getITerms] {
    set reg [$iterm getInst]
    if {$reg eq $control_reg || [$reg findITerm SI] eq "NULL"} {
      continue
    }
    set xy [lrange [[$reg findITerm SI] getAvgXY] 1 2]
    set distance [expr {abs([lindex $xy 0] - [lindex $response_xy 0]) + abs([lindex $xy 1] - [lindex $response_xy 1])}]
    if {$distance < $best} {
      set best $distance
      set chain_next $reg
    }
  }
  set hop [pin_net $chain_next SI]
  [$control_reg findITerm SI] connect $hop
  puts $patch_log "  SI [$hop getName]"
  set scan_hop [add_gate INVx1_ASAP7_75t_L cr1_scan_hop [list A $clear_on_read_n]]
  move_pin [$chain_next findITerm SI] $scan_hop

  set chains_in [open $::env(START_REPORTS)/scan_chains.txt]
  set chains_out [open $reports/scan_chains.txt w]
  set lines [split [string trimright [read $chains_in] "\n"] "\n"]
  close $chains_in
  set header_index -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match "chain *" $line]} {
      set header_index $index
    }
    if {[string trim $line] eq [$chain_next getName]} {
      set header [lindex $lines $header_index]
      regexp { length ([0-9]+) } $header -> length
      regsub { length [0-9]+ } $header " length [expr {$length + 1}] " header
      set lines [lreplace $lines $header_index $header_index $header]
      set lines [linsert $lines $index "  [$control_reg getName]"]
      break
    }
  }
  puts $chains_out [join $lines "\n"]
  close $chains_out
  puts $patch_log "scan [$control_reg getName] ahead of [$chain_next getName]: $header"
}

# DEAD GATES
# New cells whose outputs load nothing (an inverted request bit that no decode uses) go again.
set swept 1
while {$swept} {
  set swept 0
  set live {}
  foreach inst $new_insts {
    set loads 0
    foreach iterm [output_pins $inst] {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0 && ![is_register $inst]} {
      puts $patch_log "sweep [$inst getName]"
      foreach iterm [output_pins $inst] {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set swept 1
    } else {
      lappend live $inst
    }
  }
  set new_insts $live
}

puts "cr1 patch: [llength $new_insts] cells added, $gated_loads value loads gated"
if {$netlist_only} {
  close $patch_log
  write_verilog $::env(PATCH_OUTPUT)
  exit
}

# PLACEMENT
# Start cells are locked and the filler comes out, so that the legalizer moves only new cells into
# the free sites. Each new cell starts at the mean of the pins it connects, new cells' places
# included, which settles in a few rounds.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getId] 1
}
set fillers {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getId]]} {
    continue
  }
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
foreach inst $new_insts {
  set place([$inst getId]) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $is_new [$peer getId]]} {
          set xy $place([$peer getId])
        } else {
          set xy [pin_centre $other]
        }
        set sum_x [expr {$sum_x + [lindex $xy 0]}]
        set sum_y [expr {$sum_y + [lindex $xy 1]}]
        incr count
      }
    }
    if {$count > 0} {
      set place([$inst getId]) [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  $inst setOrient R0
  $inst setLocation {*}$place([$inst getId])
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# The start filler goes back in the fill stage, once repair has placed its cells too.
set fill_list [open $build/cr1_fillers.txt w]
foreach filler $fillers {
  puts $fill_list $filler
}
close $fill_list

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
close $patch_log
save_stage cr1_netlist
