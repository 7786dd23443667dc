yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Logic maps to LVT at the slow corner. RVT and SLVT are read only so that the cells which the
# wrappers instantiate (ICG, clock buffers and muxes) are known.
set logic_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend logic_libs $lib_dir/asap7sc7p5t_$group
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set other_libs {}
foreach vt {RVT SLVT} {
  foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                 SIMPLE_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib} {
    lappend other_libs $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group]
  }
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

foreach lib [concat $logic_libs $other_libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# DFFHQx4 is the only flop with Q, and it has no scan twin.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
set slang_args [list --top trg --keep-hierarchy -G INTAKE_DEPTH=$::env(INTAKE_DEPTH)]
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top trg

# GENERIC SYNTHESIS
# Flatten right after elaboration, with a slash between levels as the constraints name them. The
# register variables are marked first, so that the netlist names each flop after its variable
# rather than after whichever alias of its output sorts first.
yosys proc
scratchpad -set flatten.separator /
flatten
setattr -set register_output 1 t:\$*dff* %x:+\[Q\] t:\$*dff* %d
synth -top trg -noabc -run coarse: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print t:\$scopeinfo
opt -purge

# REGISTER NAMES
# A flop takes its register's name, count[3] becoming count_reg[3].
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys cd trg
foreach cell [split [string trim [tee -q -s result.string select -list t:\$_*DFF*]] "\n"] {
  set name [join [lrange [split $cell /] 1 end] /]
  if {[regexp {^(.*)\[([0-9]+)\]_reg$} $name -> base index]} {
    yosys rename $name ${base}_reg\[$index\]
  }
}
yosys cd ..

# MAPPING
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_L.v
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_liberty {}
foreach lib $logic_libs {
  lappend abc_liberty -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_liberty {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
set stat_liberty {}
foreach lib [concat $logic_libs $other_libs $macro_libs] {
  lappend stat_liberty -liberty $lib
}
tee -q -o $reports/synth_check.txt check -mapped
tee -q -o $reports/synth_stat.txt stat {*}$stat_liberty
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $build/synth.v
