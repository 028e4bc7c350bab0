# Speed grade g15: the released lane at clk_lane 666.67 ps in full mode (specification, section Speed grade
# g15), its layout from the grade's timing ECO on the released routed lane, with its frozen start listed by the ECO
# (signoff/txrs_lane_g15.frozen.toml).
include = ["signoff/txrs_lane.limits.toml", "signoff/txrs_lane_g15.frozen.toml"]
design = "designs/txrs_lane_g15.json"
patience = 3

[files]
synth = "build/txrs_lane/synth.v"
def = "build/g15/txrs_lane/final.def"
gds = "build/g15/txrs_lane/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/txrs_lane_g15/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/txrs_lane_g15/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txrs_lane_g15/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 0.66667

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# port budgets of the partition at the grade: the top keeps 55% of the period for the inputs from the bank read
# and phase broadcast registers, and 300 ps of DAC budget and 120 ps of strip buffers for the outputs
[[timing.port]]
name = "*"
modes = ["full"]
input_ns = [0.0, 0.36667]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["reduced"]
input_ns = [0.0, 0.5093]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the FIFO macro is simulated in the top's bench, which also tests the lane
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["ph_adv[5]"]
reason = "the base moves by the advance modulo 32, so bit 5 (an advance of exactly 32) never changes it; the port keeps the specification's six bits"

# A one-cycle rst_lane_n after the window has filled makes the lost reset of valid_shifted (mutant 15 of the
# draw) show at dac_data; the top never gives the lane so short a reset, and the proof under make mutant15 covers
# resets of two cycles or more.
[[extra_bench]]
top = "lane_reset_tb"
files = ["tb/lane_reset_tb.sv"]
plusargs = ["+reset_cycles=1", "+reset_cycles=4"]
