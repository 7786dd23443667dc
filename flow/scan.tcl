# The stock scan_replace crashes on ASAP7, so the flops are swapped and stitched here by odb.

# EXCLUSIONS
# The divider and its test-mode synchronizer run on the raw clk_core and stay plain, so that both
# divided clocks are low when shift ends. The first stage of every synchronizer stays plain too,
# so that no chain ends on a metastable flop.
proc scan_excluded {name} {
  set name [string map {\\/ /} $name]
  foreach pattern {u_clocks/* *stage1_reg*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same Vt. Both have only QN, so function and polarity
# are kept and SE comes from scan_en. SI stays open until the chains are stitched.
proc scan_swap {} {
  global reports
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set handle [open $reports/scan_excluded.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
      puts $handle $name
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  close $handle
  puts "scan: $swapped flops swapped"
}

# STITCH
# Ten chains by clock domain and location: six on clk_core, two on clk_half, one on clk_qtr and one
# on clk_ring. A domain's flops are cut into bands across the die and each band is walked in a
# serpentine, so that every SI net stays short. Each stage inverts, because SDFH has only QN; a
# chain of odd length gets an inverter ahead of its scan_out, so that scan_out repeats scan_in.
proc scan_domain {clock_pin} {
  set pin [get_pins -quiet $clock_pin]
  foreach clock {clk_core clk_half clk_qtr clk_ring} {
    foreach found [get_property $pin clocks] {
      if {[get_name $found] eq $clock} {
        return $clock
      }
    }
  }
  return ""
}

proc scan_stitch {} {
  global reports
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains {clk_core 6 clk_half 2 clk_qtr 1 clk_ring 1}

  set members [dict create clk_core {} clk_half {} clk_qtr {} clk_ring {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_domain [$inst getName]/CLK]
    if {$domain eq ""} {
      error "scan flop [$inst getName] has no functional clock"
    }
    lassign [$inst getLocation] x y
    dict lappend members $domain [list $inst $x $y]
  }

  set handle [open $reports/scan_chains.txt w]
  set chain 0
  dict for {domain count} $chains {
    set flops [lsort -integer -index 2 [dict get $members $domain]]
    set total [llength $flops]
    if {$total < $count} {
      error "clock $domain has $total scan flops for $count chains"
    }
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set order [scan_serpentine [lrange $flops $first $last] $dbu]
      scan_connect $chain $order
      puts $handle "chain $chain domain $domain length [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
      foreach flop $order {
        puts $handle "  [[lindex $flop 0] getName]"
      }
      incr chain
    }
  }
  close $handle
}

# Rows of about 20 um, walked left to right and back
proc scan_serpentine {flops dbu} {
  set height [expr {20 * $dbu}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $height}] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set forward [expr {!$forward}]
  }
  return $order
}

proc scan_connect {chain order} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The RTL ties scan_out low. Once the port leaves that net, whatever drove it alone goes: the tie,
  # and a buffer that synthesis may have put in front of it.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
    }
  }

  set previous $scan_in
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${chain}_[llength [$block getNets]]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output must be driven by the chain alone, never shared with functional logic.
  set tail [lindex $order end 0]
  set out_net [$block findNet [$scan_out getName]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block [$scan_out getName]]
  } else {
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  }
  set driver [odb::dbInst_create $block [$db findMaster [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]] "scan_out_driver_$chain"]
  lassign [$tail getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $scan_out connect $out_net
}

# REORDER AFTER THE TREE
# Each chain keeps its flops, but they are walked leaf by leaf: the leaves in a serpentine over their
# centres, the flops of a leaf in one over their places. A hop between flops of one leaf has no skew,
# so only the hops between leaves need hold padding.
proc scan_leaf_order {flops dbu} {
  set leaves {}
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend leaves $net $flop
  }
  set centres {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    lappend centres [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach centre [scan_serpentine $centres $dbu] {
    lappend order {*}[scan_serpentine [dict get $leaves [lindex $centre 0]] [expr {$dbu / 4}]]
  }
  return $order
}

# The chains are read from the database, never from the report, which this step rewrites: a second
# run of the tree stage on the same placement would otherwise take the reordered list for the
# stitched one, and join the ports' nets to the wrong flops.
proc scan_trace {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen {}
  while {1} {
    set next ""
    set todo [list $net]
    while {[llength $todo] && $next eq ""} {
      set current [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] eq "scan_out_driver_$chain"} {
          return $flops
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend todo [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "scan chain $chain ends before scan_out_driver_$chain"
    }
    if {[dict exists $seen [$next getName]]} {
      error "scan chain $chain meets [$next getName] twice"
    }
    dict set seen [$next getName] 1
    lassign [$next getLocation] x y
    lappend flops [list $next $x $y]
    set net [[$next findITerm QN] getNet]
  }
}

proc scan_reorder {} {
  global reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains {}
  foreach line [split [read [open $reports/scan_chains.txt]] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      set chain [lindex $line 1]
      set flops [scan_trace $chain]
      if {[llength $flops] != [lindex $line 5]} {
        error "scan chain $chain has [llength $flops] flops in the database and [lindex $line 5] in the report"
      }
      dict set chains $chain header $line
      dict set chains $chain flops $flops
    }
  }

  set hops_before 0
  set hops_after 0
  set handle [open $reports/scan_chains.txt w]
  dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    set order [scan_leaf_order $flops $dbu]
    foreach list [list $flops $order] counter {hops_before hops_after} {
      set previous ""
      foreach flop $list {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} {
          incr $counter
        }
        set previous $net
      }
    }

    # The SI pins leave their nets first, so that no pin is on two nets in between. The new first flop
    # takes the old first flop's net, which holds the port's input buffer.
    set scan_in [[[lindex $flops 0 0] findITerm SI] getNet]
    foreach flop $flops {
      [[lindex $flop 0] findITerm SI] disconnect
    }
    set previous $scan_in
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set driver [$block findInst scan_out_driver_$chain]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous

    puts $handle [dict get $entry header]
    foreach flop $order {
      puts $handle "  [[lindex $flop 0] getName]"
    }
  }
  close $handle

  # Buffers that placement repair put on the old scan hops may now drive nothing. Spare cells drive nothing
  # by design and are dont_touch, so they stay.
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      if {[[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "scan: leaf changes along the chains $hops_before before, $hops_after after; $removed idle buffers removed"
}
