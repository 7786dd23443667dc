# HOLD BREAKDOWN: CELLS
# Every instance of a database with its cell and, for a buffer, the endpoints that it reaches through
# buffers and logic (register and macro data pins, output ports), for flow/breakdown.py.
source flow/setup.tcl
read_views
read_db $::env(DB)
set block [ord::get_db_block]
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
set handle [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set row [list [$inst getName] $master]
  if {[regexp {^(BUF|HB)} $master] && ![string match clk* [$inst getName]]} {
    set reached {}
    set seen {}
    set frontier [list $inst]
    for {set depth 0} {$depth < 12 && [llength $frontier] && [llength $reached] < 50} {incr depth} {
      set next {}
      foreach driver $frontier {
        foreach out [$driver getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set net [$out getNet]
          foreach bterm [$net getBTerms] {
            lappend reached [$bterm getName]
          }
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            set other_master [[$other getMaster] getName]
            if {[is_register $other] || [string match fake* $other_master]} {
              lappend reached [$other getName]/[[$load getMTerm] getName]
            } elseif {![dict exists $seen [$other getName]]} {
              dict set seen [$other getName] 1
              lappend next $other
            }
          }
        }
      }
      set frontier $next
    }
    lappend row [join [lsort -unique $reached] ,]
  }
  puts $handle [join $row \t]
}
close $handle
puts "breakdown: [llength [$block getInsts]] instances of $::env(DB)"
