set round $::env(ROUND)
set ::env(CORNER) [dict get {swap slow check_slow slow check_fast fast check_shift fast} $round]
source flow/setup.tcl
source flow/shift_mode.tcl
set log_file $reports/cr1_swap_cells.txt

# A swap keeps footprint, pins and wires, so the routed stage's parasitics stay valid. Each check reads
# the swapped database afresh: after in-place swaps the timer's worst slack in the same session can be
# stale (release 1.2's swap printed -905.7 ps where the saved database read +21.4 ps).
read_db $build/[expr {$round eq "swap" ? "cr1_routed" : "cr1"}].odb
set_parasitics
read_spef $build/cr1_routed_$::env(CORNER).spef
set ::clock_tree_built 1
if {$round eq "check_shift"} {
  read_shift_constraints
} else {
  read_constraints
}

# SETUP SWAP
# The cells of each path under 25 ps of setup at SS go from LVT to SLVT, the worst paths first, until
# none is left or no cell on them has a twin. The clock generation keeps its cells. Release 1.2's swap
# took 5 ps, but on the ECO's restart paths sign-off read up to 18 ps less than this timer.
set margin 25.0
if {$round eq "swap"} {
  set handle [open $log_file w]
  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
      -sort_by_slack]
    set pass_swaps 0
    foreach path $paths {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match "u_clocks/*" [get_full_name $cell]] ||
            ![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} {
          continue
        }
        set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
        if {$twin eq ""} {
          continue
        }
        puts $handle [format "%s %s %s setup %.1f" [get_full_name $cell] [get_property $cell ref_name] \
          [get_property $twin name] $slack]
        replace_cell $cell $twin
        incr pass_swaps
      }
    }
    puts "cr1 swap: pass $pass, [llength $paths] paths under $margin ps, $pass_swaps cells swapped"
    incr swapped $pass_swaps
    if {!$pass_swaps} {
      break
    }
  }
  close $handle
  puts "cr1 swap: $swapped cells swapped; the checks read the saved database"
  save_stage cr1
  write_def $build/cr1.def
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/cr1.v
  write_verilog -include_pwr_gnd $build/cr1_pg.v
  foreach name {"" _slow _typical _fast} {
    file copy -force $build/cr1_routed$name.spef $build/cr1$name.spef
  }
  exit
}

# CHECKS
# Setup and the electrical limits at SS, hold and the electrical limits at FF, hold in shift mode at FF
report_stage_timing cr1_$round
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cr1_${round}_electrical.txt
set over [llength [regexp -all -inline {VIOLATED} [read [open $reports/cr1_${round}_electrical.txt]]]]
if {$round eq "check_slow"} {
  set slack [worst_slack -max]
  puts [format "cr1 swap: setup at SS %.1f ps, %d pins over their limits" $slack $over]
} else {
  set slack [worst_slack -min]
  puts [format "cr1 swap: hold at FF %.1f ps in %s mode, %d pins over their limits" $slack \
    [expr {$round eq "check_shift" ? "shift" : "functional"}] $over]
}
if {$slack < 0 || $over} {
  error "cr1 swap: $round misses"
}
