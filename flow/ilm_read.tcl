set ilm_dir $::env(ILM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_netlist $::env(ILM_TOP)
set top_module $::env(ILM_TOP_MODULE)
set trg_instance $::env(ILM_INSTANCE)
set top_spef $::env(ILM_TOP_SPEF)

# LIBRARIES
# Every threshold flavour of the corner, as the block was timed, and the SRAM views, which exist at
# the typical corner only, where the model keeps a macro.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_VT_TAG_nldm_211120.lib.gz INVBUF_VT_TAG_nldm_220122.lib.gz OA_VT_TAG_nldm_211120.lib.gz
                 SIMPLE_VT_TAG_nldm_211120.lib.gz SEQ_VT_TAG_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt TAG $tag] $group]
  }
}
set netlist $ilm_dir/trg_ilm.v
set handle [open $netlist]
set text [read $handle]
close $handle
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  if {[string first "$macro " $text] >= 0} {
    read_liberty $lib_dir/$macro.lib
  }
}
unset text

# NETLIST AND PARASITICS
read_verilog $netlist
read_verilog $top_netlist
link_design $top_module

# The timer adds a net of the block's SPEF that reaches a block pin to the network that the top net
# already has, and drops its wire otherwise. The top's SPEF must therefore come first and hold every
# net at a block pin, as a wire of its own or a short.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$text"
  }
  return $text
}
read_spef $top_spef
set messages [captured {read_spef -path $trg_instance $ilm_dir/trg_ilm_$corner.spef}]
if {[regexp {Warning|Error} $messages]} {
  error "ilm: the SPEF does not match the netlist\n$messages"
}
set annotation [captured {report_parasitic_annotation}]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "ilm: the top's SPEF leaves nets at the block pins unannotated\n$annotation"
}

# Inputs of kept cells whose nets are not in the model carry the slews they have in the block.
source $ilm_dir/trg_ilm_slews_$corner.tcl

# BLOCK CLOCKS
# The top defines the master clocks at the block pins (clk_core, clk_ring and, in shift, scan_clk).
source $ilm_dir/trg_ilm_$mode.tcl
