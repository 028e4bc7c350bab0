kind = "block"
kit = "asap7"
cells = 140000

[[timing.clock]]
name = "clk_lane"
modes = ["full"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.02222]

[[timing.clock]]
name = "clk_lane"
modes = ["reduced"]
period_ns = 0.92592
uncertainty_ns = [0.008, 0.02777]

[[timing.clock]]
name = "clk_lane"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.02777]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

# outline at 68% utilization of the lane's placed cell area (9,744 um2), rows and inset included
[[goal]]
figure = "die_area_um2"
max = 14950
