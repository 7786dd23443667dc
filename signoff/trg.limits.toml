# Esbjerg-TRG trigger engine, one flat level, ASAP7 at 1.0 GHz
kind = "block"
kit = "asap7"

# planned size 50,000 cells; ceiling twice that, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# assumed macro power for the drop: 4 mW a state bank, 2 mW for the fire queue RAM
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_64x64 = 2.0 }

# CLOCKS
# The setup bar is the least uncertainty allowed on any path that the clock captures. Crossings take the
# faster clock's 3%, so every clock that captures from clk_core is held to clk_core's 30 ps here. Paths
# within one clock take 3% of its own period (60 ps clk_half, 120 ps clk_qtr, 300 ps clk_ring and scan_clk).
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_half", "par_clk"]
modes = ["func", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_qtr", "cap_clk"]
modes = ["func", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
# parser and capture budgets count from the forwarded clock at its own pin
[[timing.port]]
name = ["par0_*", "par1_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports, and any other port that the shift mode times, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
# The outline of the frozen RTL: 56% starting utilization at 1.6:1 gives a die of 233.334 x 146.610 um
[[goal]]
figure = "die_area_um2"
max = 34210

# descriptors accepted on both parser ports a 1,000 clk_core cycles, both ports offering at every par_clk edge
[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

# RECOVERY GOALS
# The first signed-off layout placed 65,883 cells, about 8,200 of them hold buffers, and drew 85.94 mW at
# the workload with about 25 mW in standard cells. The cell bound asks for half of that padding to go;
# the power bound for the hold buffers' share of switching and some leakage.
[[goal]]
figure = "placed_cells"
max = 62000

[[goal]]
figure = "power_mw"
max = 85.0
