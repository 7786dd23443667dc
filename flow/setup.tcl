set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# Standard cells come first, so that the session works in their units (ps, fF).
set lib_dir $platform/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
proc corner_libs {tag} {
  global lib_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_VT_TAG_nldm_211120.lib.gz INVBUF_VT_TAG_nldm_220122.lib.gz OA_VT_TAG_nldm_211120.lib.gz
                   SIMPLE_VT_TAG_nldm_211120.lib.gz SEQ_VT_TAG_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[string map [list VT $vt TAG $tag] $group]
    }
  }
  return $files
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# CORNER chooses one corner for a view; otherwise the slow and fast corners are loaded together.
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach corner $corners {
  foreach lib [concat [corner_libs [dict get $corner_tags $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# PHYSICAL VIEWS
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# CELL USE
# Logic and repair stay in LVT. The wrappers' RVT clock gates and SLVT clock cells are instantiated,
# and the clock tree takes SLVT buffers explicitly.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# Hold repair may also take the kit's delay cells, which the *xp* pattern above bars elsewhere: an
# HB4xp67 adds about 28 ps at FF where a BUFx2 adds 11, so a padded path needs fewer cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx16f_ASAP7_75t_L

# CLOCK PLAN
# Each SRAM clock pin arrives at least this lead (ps, at SS) ahead of its earliest input register, and
# each parser input passes this many delay cells ahead of its fan-out. Both are derived in the plan's
# section on clock latency.
set sram_clock_lead 45.0
set parser_input_delay_cells {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Each threshold flavour has its own implant, so the gaps beside SLVT and RVT cells need fill of theirs.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# PARASITICS
# The platform estimates clock wires at M1 to M7 averages; the trunks run on M5 and M6. M8 and M9
# carry only the grid and have no resistance in the platform.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# CONSTRAINTS
# The flow times the functional mode. The timer keeps the SI arcs of the scan flops with scan_en
# held low, so the chains between neighbouring flops get hold repair in this mode too.
proc read_constraints {} {
  read_sdc constraints/func.sdc
}

# Parasitics of a database read for analysis: SPEF where the environment names one, otherwise global
# routes where the database has them, otherwise placement
proc read_analysis_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc load_stage {odb} {
  read_db $odb
  set_parasitics
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# TIMING REPORTS
proc report_stage_timing {stage} {
  global reports corners
  set handle [open $reports/${stage}_timing.txt w]
  foreach corner $corners {
    puts $handle "$corner wns [format %.1f [worst_slack -max -corner $corner]] ps"
    puts $handle "$corner tns [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $handle "$corner hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
  close $handle
  report_checks -path_delay max -corner [lindex $corners 0] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_path.txt
  report_checks -path_delay min -corner [lindex $corners end] -format full_clock_expanded \
    -digits 1 > $reports/${stage}_hold_path.txt
  puts [read [open $reports/${stage}_timing.txt]]
}
