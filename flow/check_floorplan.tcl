source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
read_views
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
load_stage $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - 1.6) > 0.01} {
  fail [format "core aspect %.3f, not 1.6" $aspect]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization < 0.50 || $utilization > 0.70} {
  fail [format "utilization %.1f%% outside 50 to 70%%" [expr {100 * $utilization}]]
}

# MACROS
# Banks flush with the north edge in pairs, left MY and right R0, pin edges facing a 12 um channel.
# The fire queue RAM is R0, below the bank row, at the east end.
set banks {}
set queue {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks [list $inst [[$inst getBBox] xMin]] }
    fakeregfile_64x64 { lappend queue $inst }
  }
}
set banks [lsort -integer -index 1 $banks]
if {[llength $banks] != 8 || [llength $queue] != 1} {
  fail "found [llength $banks] banks and [llength $queue] fire queue RAMs"
}
foreach entry $banks index {0 1 2 3 4 5 6 7} {
  set inst [lindex $entry 0]
  set box [$inst getBBox]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    fail "bank [$inst getName] is [$inst getOrient], not $expected"
  }
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > 0.05 * $dbu} {
    fail "bank [$inst getName] is not flush with the north edge"
  }
  if {$index % 2} {
    set left [[lindex $banks [expr {$index - 1}] 0] getBBox]
    set channel [um [expr {[$box xMin] - [$left xMax]}]]
    if {abs($channel - 12.0) > 0.5} {
      fail [format "channel of %.2f um before bank %s" $channel [$inst getName]]
    }
  }
}
set bank_bottom [[[lindex $banks 0 0] getBBox] yMin]
foreach inst $queue {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$box yMax] > $bank_bottom || [$box xMin] < [[[lindex $banks 6 0] getBBox] xMin]} {
    fail "fire queue RAM [$inst getName] is not R0 under the last bank pair"
  }
}

# KEEP-OUTS
# No standard cell within the 2 um halo of a macro.
set halo [expr {round(2.0 * $dbu) - 1}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry [concat $banks [list [list [lindex $queue 0] 0]]] {
    set macro [[lindex $entry 0] getBBox]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      fail "[$inst getName] lies in the keep-out of [[lindex $entry 0] getName]"
    }
  }
}

# PIN SIDES AND LAYERS
set width [$die dx]
set height [$die dy]
set row_left [[[lindex $banks 0 0] getBBox] xMin]
proc pin_side {x y} {
  global width height
  if {$x == 0} { return west }
  if {$x == $width} { return east }
  if {$y == 0} { return south }
  return north
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M5}} {
    fail "$name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [pin_side [$box xMin] [$box yMin]]
  if {[$box xMax] == $width} { set side east }
  if {[$box yMax] == $height} { set side north }
  switch -glob $name {
    par0_* { set rule [expr {$side eq "west" && $y > $height / 2}] }
    par_clk { set rule [expr {$side eq "west" && abs($y - $height / 2) < 2 * $dbu}] }
    par1_* { set rule [expr {$side eq "west" && $y < $height / 2}] }
    cap_* { set rule [expr {$side eq "east" && $y < $height / 2}] }
    ring_* { set rule [expr {$side eq "north" && $x < $row_left}] }
    clk_* - rst_* - scan_clk { set rule [expr {$side eq "south" && abs($x - $width / 2) < 10 * $dbu}] }
    test_mode - scan_en - scan_in* - scan_out* { set rule [expr {$side eq "south" && abs($x - $width / 2) < 35 * $dbu}] }
    default { set rule 0 }
  }
  if {!$rule} {
    fail [format "%s on the %s edge at (%.1f, %.1f) um is out of its place" $name $side [um $x] [um $y]]
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7.
if {$signal_layers ne "M2-M7" || $clock_layers ne "M4-M7"} {
  fail "routing layers are $signal_layers for signals and $clock_layers for clocks"
}

# SCAN CHAINS
# Ten chains from scan_in[k] to scan_out[k], six on clk_core, two on clk_half, one each on clk_qtr
# and clk_ring, none crossing a domain, together holding every scan flop.
set chained 0
set per_domain [dict create clk_core 0 clk_half 0 clk_qtr 0 clk_ring 0]
for {set chain 0} {$chain < 10} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  while {1} {
    # Repair buffers may stand between a flop and the next SI, so the search passes through them.
    set next ""
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && $next eq "" && [llength $frontier]} {incr depth} {
      set deeper {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[[$iterm getMTerm] getName] eq "A" && [string match BUFx* [[$inst getMaster] getName]]} {
            lappend deeper [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $deeper
    }
    if {$next eq ""} break
    incr length
    set domain [scan_domain [$next getName]/CLK]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$next findITerm QN] getNet]
  }
  set end_ok 0
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && !$end_ok && [llength $frontier]} {incr depth} {
    set deeper {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[string match scan_out_driver_* [$inst getName]]} {
          set end_ok 1
        } elseif {[[$iterm getMTerm] getName] eq "A" && [string match BUFx* [[$inst getMaster] getName]]} {
          lappend deeper [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $deeper
  }
  if {$length == 0 || !$end_ok} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {[llength $domains] != 1} {
    fail "chain $chain crosses domains $domains"
  } else {
    dict incr per_domain [lindex $domains 0]
  }
  incr chained $length
}
if {$per_domain ne {clk_core 6 clk_half 2 clk_qtr 1 clk_ring 1}} {
  fail "chains per domain are $per_domain"
}
# Unused spare flops (plan, section Spare cells) stay off the chains by design: they are counted apart, and
# every other scan flop, a spare that a change has taken included, must be on a chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[spare_unused $inst]} {
      incr spare_flops
      continue
    }
    incr scan_flops
  }
  if {[string match *stage1_reg* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    fail "synchronizer first stage [$inst getName] is a scan flop"
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# ABSTRACT
# Die, rows and every pin equal release 1.3's, whose abstract the chip top uses (abstract/trg-1.3.def).
set abstract_def $build/check_floorplan_abstract.def
write_def $abstract_def
if {[catch {exec python3 flow/compare_abstract.py abstract/trg-1.3.def $abstract_def} result]} {
  fail $result
} else {
  puts $result
}

# VERDICT
puts [format "utilization %.1f%%, aspect %.3f, %d scan flops in 10 chains, %d spare flops off the chains" \
  [expr {100 * $utilization}] $aspect $scan_flops $spare_flops]
if {[llength $failures]} {
  puts [join $failures "\n"]
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passed"
