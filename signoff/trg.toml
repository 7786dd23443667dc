# Release 1.3: release 1.2's layout with the functional ECO of change request CR-1. The design is the
# patched copy of the RTL and bench that make writes to build/cr1/src.
include = "signoff/trg.limits.toml"
design = "build/cr1/src/design.json"
patience = 4

[vars]
build = "build/cr1"
stage = "cr1"

# The netlist of release 1.3 for equivalence is release 1.2's synthesized netlist with the ECO's patch
# (make eco-synth); the RTL check compares the layout with the patched RTL itself.
[files]
synth = "$build/synth_patched.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

# FROZEN LAYOUT
# Release 1.3 is release 1.2's signed-off database with the functional ECO of change request CR-1: new
# cells at free sites, their nets routed, every start cell in place.
[frozen]
start = "build/trg/eco_swap.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs/clear_on_read_reg"]
reason = "change request CR-1 adds the COUNTER_CTRL register, a new clk_core sink on the clock leaf of the response registers beside it"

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

