include = "signoff/txrs_lane.limits.toml"
design = "designs/txrs_lane.json"
patience = 3

[files]
synth = "build/txrs_lane/synth.v"
def = "build/txrs_lane/final.def"
gds = "build/txrs_lane/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/txrs_lane/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/txrs_lane/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txrs_lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# port budgets of the partition, derived from the top's paths in the constraints' budget notes
[[timing.port]]
name = "*"
modes = ["full"]
input_ns = [0.0, 0.4074]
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
