source flow/setup.tcl
set corner $::env(CORNER)
set database $::env(ILM_DB)
set views $::env(VIEWS)
set output [expr {[info exists ::env(ILM_DIR)] ? $::env(ILM_DIR) : $views}]
file mkdir $output
read_db $database
set block [ord::get_db_block]

# CELL CLASSES
# A cell with a clock input (flop, latch, clock gate, SRAM macro) ends a data path. Cells without a
# Liberty view (fill, tap) carry no signal and are left out.
array set stops {}
array set clock_pins {}
array set timed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists timed($name)]} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  set timed($name) [expr {$lib_cell ne ""}]
  set stops($name) [$master isBlock]
  set clock_pins($name) {}
  if {$lib_cell eq ""} {
    continue
  }
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      set stops($name) 1
      lappend clock_pins($name) [get_name $pin]
    }
  }
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_iterms {inst} {
  global clock_pins
  set found {}
  foreach iterm [signal_iterms $inst in] {
    if {[[$iterm getMTerm] getName] in $clock_pins([master_of $inst])} {
      lappend found $iterm
    }
  }
  return $found
}

proc tcl_word {text} {
  return [string map [list \\ \\\\ \[ \\\[ \] \\\] \$ \\\$ \" \\\"] $text]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Clock ports and forwarded clocks; every other port is a data port.
set clock_inputs {clk_core clk_ring scan_clk}
set clock_outputs {par_clk cap_clk}

# CLOCK NETWORK OF THE BLOCK
# Back from the clock pin of every register, gate and macro. A sequential cell met on the way (divider
# flop, clock gate) is followed through its clock pins only.
array set clock_cells {}
set stack {}
foreach inst [$block getInsts] {
  set name [master_of $inst]
  if {$timed($name) && $stops($name)} {
    foreach iterm [clock_iterms $inst] {
      lappend stack [$iterm getNet]
    }
  }
}
array set seen {}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach inst [drivers $net] {
    set clock_cells([$inst getName]) 1
    set inputs [expr {$stops([master_of $inst]) ? [clock_iterms $inst] : [signal_iterms $inst in]}]
    foreach iterm $inputs {
      lappend stack [$iterm getNet]
    }
  }
}
array unset seen

# INPUT LOGIC
# Forward from every data input to its first register or macro pin. A path that runs into the clock
# network (test_mode at the mux selects) stops there, and the clock side below keeps what is needed.
array set kept_nets {}
array set path_cells {}
array set boundary {}
set stack {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_inputs && [$bterm getNet] ne "NULL"} {
    lappend stack [$bterm getNet]
  }
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists kept_nets([$net getName])]} {
    continue
  }
  set kept_nets([$net getName]) $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [master_of $inst]
    if {!$timed($name)} {
      continue
    }
    if {$stops($name)} {
      if {[[$iterm getMTerm] getName] ni $clock_pins($name)} {
        set boundary([$inst getName]) $inst
      }
    } elseif {![info exists clock_cells([$inst getName])]} {
      set path_cells([$inst getName]) $inst
      foreach output_pin [signal_iterms $inst out] {
        lappend stack [$output_pin getNet]
      }
    }
  }
}

# OUTPUT LOGIC
# Back from every data output to the last register or macro. A clock used as data is kept with its tree.
set clock_roots {}
set stack {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    if {[$bterm getName] in $clock_outputs} {
      lappend clock_roots [$bterm getNet]
    } else {
      lappend stack [$bterm getNet]
    }
  }
}
array set seen {}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  set kept_nets([$net getName]) $net
  foreach inst [drivers $net] {
    set name [master_of $inst]
    if {$stops($name)} {
      set boundary([$inst getName]) $inst
    } elseif {[info exists clock_cells([$inst getName])]} {
      lappend clock_roots $net
    } else {
      set path_cells([$inst getName]) $inst
      foreach iterm [signal_iterms $inst in] {
        lappend stack [$iterm getNet]
      }
    }
  }
}
array unset seen

# CLOCK NETWORK OF THE MODEL
# Back from the clock pins of the boundary registers and from the forwarded clocks to the clock ports,
# through the divider flops, clock muxes, gates and buffers.
foreach {name inst} [array get boundary] {
  foreach iterm [clock_iterms $inst] {
    lappend clock_roots [$iterm getNet]
  }
}
set stack $clock_roots
array set seen {}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  set kept_nets([$net getName]) $net
  foreach inst [drivers $net] {
    set path_cells([$inst getName]) $inst
    set inputs [expr {$stops([master_of $inst]) ? [clock_iterms $inst] : [signal_iterms $inst in]}]
    foreach iterm $inputs {
      lappend stack [$iterm getNet]
    }
  }
}
array unset seen
foreach name [array names boundary] {
  set path_cells($name) $boundary($name)
}

# SIDE LOADS
# Every other cell with an input on a kept net stays, with only its pins on kept nets connected, so
# that each kept net carries its full pin capacitance.
array set side_cells {}
foreach {name net} [array get kept_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![info exists path_cells([$inst getName])] && $timed([master_of $inst])} {
      set side_cells([$inst getName]) $inst
    }
  }
}

# MODEL SIZE
set block_cells 0
foreach inst [$block getInsts] {
  if {$timed([master_of $inst])} {
    incr block_cells
  }
}
set block_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr block_nets
  }
}
set model_cells [expr {[array size path_cells] + [array size side_cells]}]
puts [format "ilm: %d cells of %d (%.1f%%): %d on paths, %d boundary registers and macros, %d side loads" \
        $model_cells $block_cells [expr {100.0 * $model_cells / $block_cells}] \
        [expr {[array size path_cells] - [array size boundary]}] [array size boundary] [array size side_cells]]
puts [format "ilm: %d nets of %d (%.1f%%)" [array size kept_nets] $block_nets \
        [expr {100.0 * [array size kept_nets] / $block_nets}]]

# SIDE INPUT SLEWS
# The timer gives a cell output the worst slew over all its input arcs. An input of a kept cell whose
# net is not kept floats in the model and would count with no slew, so the model would read setup
# better than the block. Each such pin gets the slews it has in the block, from the corner's SPEF and
# without constraints, so that no arc is disabled by case analysis and the slews bound every mode.
read_spef $views/trg_$corner.spef
set slews {}
foreach name [lsort [array names path_cells]] {
  set inst $path_cells($name)
  if {$stops([master_of $inst])} {
    continue
  }
  foreach iterm [signal_iterms $inst in] {
    if {[info exists kept_nets([[$iterm getNet] getName])]} {
      continue
    }
    regsub -all {\\(.)} "$name/[[$iterm getMTerm] getName]" {\1} pin_name
    set pin [get_pins $pin_name]
    foreach edge {rise fall} {
      foreach extreme {min max} {
        set slew [get_property $pin slew_${extreme}_$edge]
        lappend slews [format "set_assigned_transition -%s -%s %.2f \[get_pins \$trg_instance/%s\]" \
                         $edge $extreme $slew [tcl_word $pin_name]]
      }
    }
  }
}
set handle [open $output/trg_ilm_slews_$corner.tcl w]
puts $handle [join $slews "\n"]
close $handle
puts "ilm: [expr {[llength $slews] / 4}] side inputs with slews from the block"

# NET NAMES
# A port net takes the port's name, as the timer names it, and a port bit is written as a bit select.
# Some database names carry escapes that the netlist and the SPEF name map do not share, so names are
# compared without them.
proc verilog_name {name} {
  regsub -all {\\(.)} $name {\1} name
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}
array set net_text {}
array set spef_name {}
foreach {name net} [array get kept_nets] {
  set bterms [$net getBTerms]
  if {[llength $bterms] > 1} {
    error "ilm: net $name connects ports [lmap bterm $bterms {$bterm getName}]"
  }
  if {[llength $bterms] == 1} {
    set port [[lindex $bterms 0] getName]
    set spef_name($name) $port
    set net_text($name) [expr {[regexp {^\w+\[\d+\]$} $port] ? $port : [verilog_name $port]}]
  } else {
    regsub -all {\\(.)} $name {\1} spef_name($name)
    set net_text($name) [verilog_name $name]
  }
}

# NET LIST FOR THE PARASITICS
# Each corner's SPEF is cut from that corner's own views SPEF.
set net_list $build/ilm_nets_$corner.txt
set handle [open $net_list w]
foreach name [lsort [array names kept_nets]] {
  regsub -all {\\(.)} $name {\1} plain
  puts $handle "$plain $spef_name($name)"
}
close $handle
exec python3 flow/ilm_spef.py --nets $net_list --spef $views/trg_$corner.spef --output $output/trg_ilm_$corner.spef >@ stdout 2>@ stderr

# NETLIST
# Written from the typical session only, since it does not depend on the corner.
if {$corner ne "typical"} {
  exit
}
set scalars {}
array set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    lappend buses($bus) $bit
    set bus_direction($bus) $direction
  } else {
    lappend scalars [list $name $direction]
  }
}
set handle [open $output/trg_ilm.v w]
set scalars [lsort -index 0 $scalars]
set port_names [concat [lmap scalar $scalars {lindex $scalar 0}] [lsort [array names buses]]]
puts $handle "module trg ([join $port_names {, }]);"
foreach scalar $scalars {
  puts $handle " [lindex $scalar 1] [lindex $scalar 0];"
}
foreach bus [lsort [array names buses]] {
  set bits [lsort -integer $buses($bus)]
  puts $handle " $bus_direction($bus) \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
}
puts $handle ""
foreach name [lsort [array names kept_nets]] {
  if {[llength [$kept_nets($name) getBTerms]] == 0} {
    puts $handle " wire $net_text($name);"
  }
}
puts $handle ""
foreach name [lsort [concat [array names path_cells] [array names side_cells]]] {
  set inst [expr {[info exists path_cells($name)] ? $path_cells($name) : $side_cells($name)}]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists kept_nets([$net getName])]} {
      lappend connections ".[[$iterm getMTerm] getName]($net_text([$net getName]))"
    }
  }
  puts $handle " [master_of $inst] [verilog_name $name] ([join $connections {, }]);"
}
puts $handle "endmodule"
close $handle

# CLOCK DEFINITIONS INSIDE THE INSTANCE
# The block's generated clocks and each mode's case analysis and disabled mux legs, replayed with every
# object named below the instance path that the top sets in trg_instance. Master clocks are the top's.
# The timer starts a clock that is defined on a hierarchical pin at the driver of the pin's net, so
# par_clk and cap_clk leave out the last wire to the block pin (up to 0.9 ps and 1.9 ps).
proc object_text {command patterns} {
  set names [lmap pattern $patterns {string cat "\$trg_instance/" [tcl_word $pattern]}]
  set command [expr {$command eq "get_cells" ? "get_cells" : "get_pins"}]
  return "\[$command \[list [join $names]\]\]"
}
proc record {command args} {
  global lines
  lappend lines [join [concat $command $args]]
}
proc sdc_commands {file keep} {
  set commands {}
  set command ""
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^\s*(\w+)} $command -> word] && $word in $keep} {
        lappend commands [string trim $command]
      }
      set command ""
    }
  }
  return $commands
}
foreach mode {func shift} {
  set recorder [interp create]
  set lines {}
  foreach command {get_ports get_pins get_cells} {
    $recorder alias $command object_text $command
  }
  foreach command {create_generated_clock set_case_analysis set_disable_timing} {
    $recorder alias $command record $command
  }
  foreach command [sdc_commands constraints/clocks.sdc create_generated_clock] {
    $recorder eval $command
  }
  foreach command [sdc_commands constraints/$mode.sdc {set_case_analysis set_disable_timing}] {
    $recorder eval $command
  }
  interp delete $recorder

  # OpenSTA passes no clock through a clock gate whose SE is held at 1, so shift mode holds scan_en at the
  # SE pins of the model's scan flops instead of the port, as the flow's own sessions do.
  if {$mode eq "shift"} {
    set held [lsearch -all -regexp $lines {^set_case_analysis 1 .*/scan_en\]\]$}]
    if {[llength $held] != 1} {
      error "ilm: shift mode holds scan_en [llength $held] times in its constraints, expected once"
    }
    set lines [lreplace $lines [lindex $held 0] [lindex $held 0]]
    set scan_pins {}
    foreach name [lsort [concat [array names path_cells] [array names side_cells]]] {
      set inst [expr {[info exists path_cells($name)] ? $path_cells($name) : $side_cells($name)}]
      if {[string match SDF* [master_of $inst]]} {
        regsub -all {\\(.)} $name {\1} plain
        lappend scan_pins $plain/SE
      }
    }
    if {![llength $scan_pins]} {
      error "ilm: no scan flop in the model"
    }
    lappend lines "set trg_scan_enable_pins [object_text get_pins $scan_pins]"
    lappend lines {set_case_analysis 1 $trg_scan_enable_pins}
    puts "ilm: shift mode holds scan_en at [llength $scan_pins] scan flop SE pins"
  }
  set handle [open $output/trg_ilm_$mode.tcl w]
  puts $handle [join $lines "\n"]
  close $handle
}
