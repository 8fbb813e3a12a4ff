# rast_tile: the specification's limits for the tile partition
kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: routed cell area 4,686 um2 at 54% utilization,
# 1.6:1, with the row margins and grid rounding
[[goal]]
figure = "die_area_um2"
max = 9150
