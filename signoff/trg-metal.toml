# Trial of a metal-only change on spare cells: release 1.4's signed-off database with one gate of a counter's
# next-state logic rebuilt from two spares, the function kept
include = "signoff/trg.limits.toml"
name = "trg-metal"
design = "design.json"
patience = 4

# The trial's build folder and stage, and the release build and stage that it starts from
[vars]
build = "build/metal"
stage = "metal"
release = "build/trg"
start = "eco_swap"

# The change keeps the function, so equivalence compares with the release's synthesized netlist.
[files]
synth = "$release/synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

# FROZEN RELEASE LAYOUT
[frozen]
start = "$release/$start.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "a metal-only change: every cell, fill included, stays where the release put it and only wires and vias change, so the base layers, the ports and their pins, the outline and the clock tree are the release's"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the scan ports stand in the RTL with outputs tied low"

# PORTS
# The chain ends carry no data in functional mode; the functional SDC bounds them by one clk_core period.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["par0_desc[158]", "par0_desc[159]", "par1_desc[158]", "par1_desc[159]"]
reason = "timestamp bits 31 and 30 reach no register: the current time, the time fields (bits 29 to 14) and the fire record (bits 29 to 0) all use the lower thirty bits"

# CROSSINGS
# The chain ends come first, so that a chain ending on a ring register is not taken for its qualified word.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a scan chain drives its scan_out port, which carries no data in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_rst_sync.stage1_reg"]
modes = ["func"]
reason = "asynchronous core reset pin, two-flop synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_sync_ring_reset.stage1_reg"]
modes = ["func"]
reason = "asynchronous ring reset pin, two-flop synchronizer on clk_ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_ready_reg", "u_ring_bridge.hs_ack_reg", "u_ring_node.hs_req_reg"]
reason = "four-phase handshake between the ring node and the core: request, acknowledge and core ready each pass two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hs_write_reg", "u_ring_node.hs_addr_reg", "u_ring_node.hs_wdata_reg"]
reason = "request words held stable while the request is high; the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.hs_status_reg", "u_ring_bridge.hs_rdata_reg"]
reason = "response words held stable while the acknowledge is high; the ring node loads them on its synchronized acknowledge"

