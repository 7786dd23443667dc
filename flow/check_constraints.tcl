source flow/setup.tcl
source flow/spares.tcl
read_views
read_db $::env(CHECK_DB)
set_parasitics

# A constraint that names nothing fails here, rather than passing with a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc

# Every endpoint and port is constrained. The forwarded clock ports are clock sources with no data
# requirement, so they are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_file_begin $reports/check_setup_$mode.txt
check_setup -verbose
sta::redirect_file_end
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every register behind
# a clock gate, and each path that starts there, looks unconstrained here. An unconstrained endpoint is
# excused only when its register is clocked through a clock gate, or when every path to it starts at such a
# register; both are counted and left to the early sign-off run, which times them through the gate. Every
# other item still fails.
# A spare flop's clock pin is tied low by design (plan, section Spare cells), so the spare flops are listed as
# unclocked: exactly those still unused are counted and excused.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  return $inst
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

array set gated_register {}
proc behind_gate {name} {
  global gated_register
  if {![info exists gated_register($name)]} {
    set inst [find_inst $name]
    set gated_register($name) 0
    if {$inst ne "NULL" && [set clock [$inst findITerm CLK]] ne "NULL"} {
      set driver [through_buffers [$clock getNet]]
      set gated_register($name) [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]}]
    }
  }
  return $gated_register($name)
}

# 1 for an endpoint of a register behind a clock gate, 2 for one whose paths all start at such registers
proc gated_endpoint {item} {
  set pins [get_ports -quiet $item]
  if {![llength $pins]} {
    if {![regexp {^(.+)/([^/]+)$} $item -> name pin]} {
      return 0
    }
    if {[behind_gate $name]} {
      return 1
    }
    set pins [get_pins -quiet $item]
  }
  set starts [get_fanin -to $pins -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![regexp {^(.+)/CLK$} [get_full_name $start] -> name] || ![behind_gate $name]} {
      return 0
    }
  }
  return 2
}

set gated 0
set fed 0
set spares 0
set failures {}
set section ""
foreach line [split [read [open $reports/check_setup_$mode.txt]] "\n"] {
  if {[string match Warning:* $line] || [string match Error:* $line]} {
    set section $line
  } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_ports} {
    set item [string trim $line]
    if {$mode eq "shift" && [string match "*unconstrained endpoints*" $section] && [set kind [gated_endpoint $item]]} {
      incr [expr {$kind == 1 ? "gated" : "fed"}]
    } elseif {[string match "*unclocked*" $section] && [regexp {^(spare_g[0-9]+_flop[0-9]+)/CLK$} $item -> flop]
              && [spare_unused [[ord::get_db_block] findInst $flop]]} {
      incr spares
    } else {
      lappend failures "$section $item"
    }
  }
}
if {$mode eq "shift"} {
  puts "$mode: $gated endpoints of registers behind clock gates and $fed endpoints fed only from them, left to the early sign-off run"
}
puts "$mode: $spares spare flop clock pins tied low, excused as unclocked"
if {[llength $failures]} {
  puts [join $failures "\n"]
  error "$mode: [llength $failures] unconstrained or unclocked items"
}
puts "$mode: constraints clean"
