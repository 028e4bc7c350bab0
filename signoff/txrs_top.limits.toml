kind = "block"
kit = "asap7"
cells = 60000

[[timing.clock]]
name = "clk_dac_a"
modes = ["full", "reduced", "shift"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.02222]

[[timing.clock]]
name = "clk_dac_b"
modes = ["full", "reduced", "shift"]
period_ns = 0.92592
uncertainty_ns = [0.008, 0.02777]

[[timing.clock]]
name = "clk_host"
modes = ["full", "reduced"]
period_ns = 0.71428
uncertainty_ns = [0.008, 0.02142]

[[timing.clock]]
name = "clk_rx"
modes = ["full", "reduced"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_ahb"
modes = ["full", "reduced"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.02777]

[[timing.port]]
name = "host_*"
modes = ["full", "reduced"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rx_*"
modes = ["full", "reduced"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dac_*"
modes = ["full"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "dac_*"
modes = ["reduced"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "ahb_*"
modes = ["full", "reduced"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 128

# outline set by four lanes at 68%, the macro band, the strip and the 3:2 ratio
[[goal]]
figure = "die_area_um2"
max = 92500
