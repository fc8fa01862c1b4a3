# djt_tile: the specification's limits for one tile partition.
# The tile's port budgets are derived from the top's and live in the project's own configuration.

kind = "block"
kit = "asap7"

# Twice the planned 38,000 cells of one tile
cells = 76000

[limits]
# 3% static drop per rail, shared out: 0.8% inside the tile, 2.2% in the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 68% utilization of the frozen netlist (82.134 x 153.090 um)
[[goal]]
figure = "die_area_um2"
max = 12574
