# djt_top: the specification's limits for the top level.

kind = "block"
kit = "asap7"

# Twice the planned 30,000 cells of the top's own logic
cells = 60000

[limits]
# 3% static drop per rail, shared out: 2.2% in the top, 0.8% inside a tile
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0

# Clocks: the AXI clock is the core clock divided by two
[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 1.470
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.735
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets. Driver and load are the specification's interface assumption for an on-chip neighbour.
[[timing.port]]
name = "cone_*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.295]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "l1a_*"
modes = ["func"]
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.735]
output_ns = [0.0, 0.735]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput: 68 cones a crossing in each of the eight tiles
[[goal]]
figure = "bench_cones_per_crossing"
min = 544

# Outline at RTL freeze: tiles at 68% utilization, channels of at most 12 um, 1.4:1 (552.060 x 394.320 um)
[[goal]]
figure = "die_area_um2"
max = 217689
