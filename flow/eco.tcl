set round $::env(ROUND)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "route"}]
set rounds {func_fast {final fast func} func_slow {eco_func_fast slow func} shift {eco_func_slow fast shift}}
lassign [dict get $rounds $round] input corner mode
set ::env(CORNER) $corner
source flow/setup.tcl
read_views

# DETAILED ROUTE
# The edits and the access check below run in a session without routing (STEP=edit), because the
# router keeps the design that pin_access read and would not see the wires destroyed after it.
if {$step eq "route"} {
  read_db $build/eco_${round}_edit.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $reports/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drt::detailed_route_num_drvs]

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  save_stage [expr {$round eq "shift" ? "eco_route" : "eco_$round"}]
  if {$markers > 0} {
    error "detailed routing leaves $markers violations"
  }
  exit
}

read_db $build/$input.odb
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PARASITICS
# Extraction rewrites every wire of the session's database and drops the router's patches, which the
# router then reads as over a million markers. It runs in a session of its own (STEP=extract) that
# only writes the SPEF, and the edit session reads that.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_$round.spef
  exit
}
read_spef $build/eco_$round.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_stage_timing eco_${round}_before

# CONNECTIVITY BEFORE THE EDITS
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# One corner a session, as sign-off times them: with both loaded, a generated clock takes the slow
# corner's source latency at the fast one as well and hold repair pads paths that sign-off passes.
# The fast round goes first, so that the slow round's setup repair sees its hold buffers.
remove_fillers
global_route -start_incremental
if {$corner eq "slow"} {
  repair_design
  repair_timing -setup -skip_last_gasp
}
repair_timing -hold -hold_margin 5 -skip_last_gasp
report_stage_timing eco_${round}_after

# Cells that the round left alone are locked through legalization, so that only new and resized
# cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# STALE WIRES
# A kept wire can still end on a pin that a buffer now drives, or on a resized or moved cell. The
# resizer drops the wires of the nets that it edits; every other net whose pins changed or moved
# loses its wire here and is routed afresh from its guide.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name] &&
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} {
    dict set changed $name 1
  }
}

# The pin access pattern of a cell follows its neighbours in the row, so a kept wire beside a new or
# moved cell can end on a point that is no longer preferred. The nets of the cells within two sites of
# a changed cell in its row are routed afresh too.
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set neighbours {}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell left right other
    if {$left <= [$box xMax] + 2 * $site_width && $right >= [$box xMin] - 2 * $site_width} {
      dict set neighbours $other 1
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set stale [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$stale} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $changed $name] || [dict exists $neighbours $name]} {
        set stale 1
        break
      }
    }
  }
  if {$stale} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $changed] cells changed or moved, [dict size $neighbours] beside them, $rerouted wires destroyed"

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt

# ACCESS CHECK
# A worker of the detailed router (7 by 7 gcells, shifted by up to 6 gcells from pass to pass) takes
# a kept wire that touches a pin of its net as a connection, and stops with DRT-1231 when none of the
# pin's access points lies inside it. A wire along the M2 of a flop's SE or SI pin across a worker
# edge does that, so such nets lose their wire and are routed from their guides. The database keeps
# only the preferred access point of a pin, so the net's vias on the pin count as access points too.
pin_access
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set gcells_x [llength [$grid getGridX]]
set gcells_y [llength [$grid getGridY]]
set worker 7

proc to_block {inst x y} {
  lassign [$inst getOrigin] origin_x origin_y
  lassign [dict get {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
                     MY {-1 0 0 1} MYR90 {0 -1 -1 0} MX {1 0 0 -1} MXR90 {0 1 1 0}} [$inst getOrient]] a b c d
  return [list [expr {$origin_x + $a * $x + $b * $y}] [expr {$origin_y + $c * $x + $d * $y}]]
}

# Workers of the pass shifted by t gcells that hold [low, high] on one axis, edges included, as
# {index first last}
proc workers {low high t count} {
  global gcell worker
  set first_gcell [expr {max(0, ($low + $gcell - 1) / $gcell - 1)}]
  set last_gcell [expr {min($count - 1, $high / $gcell)}]
  set result {}
  for {set i [expr {($first_gcell + $t) / $worker}]} {$i <= ($last_gcell + $t) / $worker} {incr i} {
    set first [expr {max(0, $worker * $i - $t)}]
    set last [expr {$worker * ($i + 1) - $t}]
    lappend result [list $i [expr {$first * $gcell}] [expr {$last >= $count ? 1 << 40 : $last * $gcell}]]
  }
  return $result
}

proc point_workers {x y t} {
  global gcells_x gcells_y
  set result {}
  foreach column [workers $x $x $t $gcells_x] {
    foreach row [workers $y $y $t $gcells_y] {
      lappend result [lindex $column 0],[lindex $row 0]
    }
  }
  return $result
}

set unreachable {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }

  # pins that span more than one gcell
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set bound [list [expr {[$box xMin] - 20}] [expr {[$box yMin] - 20}] [expr {[$box xMax] + 20}] [expr {[$box yMax] + 20}]]
    lassign $bound x0 y0 x1 y1
    if {$x0 / $gcell == $x1 / $gcell && $y0 / $gcell == $y1 / $gcell} {
      continue
    }
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      set shapes {}
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [to_block $inst [$shape xMin] [$shape yMin]] ax ay
        lassign [to_block $inst [$shape xMax] [$shape yMax]] bx by
        lappend shapes [list [$layer getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      }
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        if {[$point getMPin] eq $mpin} {
          lappend points [to_block $inst {*}[$point getPoint]]
        }
      }
      lappend pins [list $shapes $points $bound]
    }
  }
  if {![llength $pins]} {
    continue
  }

  # segments and vias of the wire
  set segments {}
  set vias {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set px [$point x]
    set py [$point y]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      set x [$point x]
      set y [$point y]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend vias [list {*}[$shape getViaXY] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        lappend segments [list [[$shape getTechLayer] getName] [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
      }
      set px $x
      set py $y
    }
  }

  # ends of each segment inside each worker that touch a pin with no access point there
  set blocked 0
  foreach pin $pins {
    lassign $pin shapes points bound
    lassign $bound qx0 qy0 qx1 qy1
    foreach via $vias {
      lassign $via x y bottom top
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer in [list $bottom $top] && $x >= $x0 - 9 && $x <= $x1 + 9 && $y >= $y0 - 9 && $y <= $y1 + 9} {
          lappend points [list $x $y]
          break
        }
      }
    }
    foreach segment $segments {
      lassign $segment layer sx0 sy0 sx1 sy1
      if {$blocked || $sx1 < $qx0 || $sx0 > $qx1 || $sy1 < $qy0 || $sy0 > $qy1} {
        continue
      }
      for {set t 0} {$t < $worker && !$blocked} {incr t} {
        foreach column [workers $sx0 $sx1 $t $gcells_x] {
          lassign $column i left right
          foreach row [workers $sy0 $sy1 $t $gcells_y] {
            lassign $row j low high
            set ex0 [expr {max($sx0, $left)}]
            set ex1 [expr {min($sx1, $right)}]
            set ey0 [expr {max($sy0, $low)}]
            set ey1 [expr {min($sy1, $high)}]
            if {$ex0 > $ex1 || $ey0 > $ey1} {
              continue
            }
            set reached 0
            foreach point $points {
              if {"$i,$j" in [point_workers {*}$point $t]} {
                set reached 1
                break
              }
            }
            if {$reached} {
              continue
            }
            foreach {x y} [list $ex0 $ey0 $ex1 $ey1] {
              foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer && $x >= $x0 - 9 && $x <= $x1 + 9 && $y >= $y0 - 9 && $y <= $y1 + 9} {
                  set blocked 1
                }
              }
            }
          }
        }
      }
    }
  }
  if {$blocked} {
    lappend unreachable [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $unreachable] wires destroyed on pins without access in a worker"
set handle [open $reports/eco_${round}_access.txt w]
puts $handle [join $unreachable \n]
close $handle

# GUIDES
# The router takes up every net that has a guide, routed or not (track assignment of the whole
# block). A net that keeps its wire therefore loses its guide, so that only the nets without a wire
# are routed.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts "eco: $kept routed nets kept, [expr {[llength [$block getNets]] - $kept}] to route"
save_stage eco_${round}_edit
