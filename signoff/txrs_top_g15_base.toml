# Speed grade g15, closure step 1: the released routed layout timed at the grade's constraints with no change
# (signoff run ... --only timing), for the violation classes before the timing ECO. Not a sign-off of the grade.
include = ["signoff/txrs_top.limits.toml", "signoff/txrs_top.power.toml"]
design = "build/g15/design.json"
patience = 4

[files]
synth = "build/eco3/synth.v"
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/txrs_top_g15/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/txrs_top_g15/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txrs_top_g15/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 0.66667

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "txrs_lane"
lef = "build/txrs_lane/views/txrs_lane.lef"
gds = "build/txrs_lane/final.gds"
lib = { slow = "build/txrs_lane/views/txrs_lane_ss.lib", typical = "build/txrs_lane/views/txrs_lane_tt.lib", fast = "build/txrs_lane/views/txrs_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# outside drivers and loads of every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in the functional modes carry nothing and are timed on the clock of their chain, with 20 ps
# outside.
[[timing.port]]
name = "scan_in*"
modes = ["full", "reduced"]
input_ns = [0.0, 0.02]

[[timing.port]]
name = "scan_out*"
modes = ["full", "reduced"]
output_ns = [0.0, 0.02]

# In shift the tester strobes every data port on scan_clk and keeps 2 ns of the 5 ns cycle.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave serves 32-bit transfers only, so the byte address bits select nothing, and NONSEQ and SEQ transfers are served alike, so only htrans[1] decides a transfer (interface specification, section AHB-Lite slave)"

# Clock-domain crossings and asynchronous inputs (Patchouli-TXRS specification, sections Clocks and resets,
# FIFO and Register access). Names are the final netlist's registers.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.crossing_gray", "u_fifo.skip_gray", "u_regs.u_host_link.request_toggle", "u_regs.u_host_link.ack_toggle", "u_regs.u_lane_link.request_toggle", "u_regs.u_lane_link.ack_toggle", "u_regs.u_rx_link.request_toggle", "u_regs.u_rx_link.ack_toggle", "u_rx.request_toggle", "u_rx.ack_toggle", "u_rx.switch_toggle"]
reason = "Gray-coded FIFO pointers, and the request, acknowledge and switch toggles of the register and snapshot handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_lane_mux.enable_a", "u_clocks.u_lane_mux.enable_b"]
to = ["u_clocks.u_lane_mux.enable_a_meta", "u_clocks.u_lane_mux.enable_b_meta"]
gated_by = ["u_regs.u_lane_regs.cfg_rate"]
reason = "the glitch-free mux: each side's enable into the other side's select synchronizer, gated by the rate select"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_lane_regs.cfg_rate"]
to = ["u_clocks.u_lane_mux.enable_a_meta", "u_clocks.u_lane_mux.enable_b_meta"]
gated_by = ["u_clocks.u_lane_mux.enable_a", "u_clocks.u_lane_mux.enable_b"]
reason = "the glitch-free mux: the rate select, on the lane clock, into the select synchronizer of the DAC clock that it is not launched by, gated by the other side's enable"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host_link.address", "u_regs.u_lane_link.address", "u_regs.u_lane_link.write", "u_regs.u_lane_link.write_data", "u_regs.u_rx_link.address"]
reason = "a bus request is held from its request toggle until the acknowledge returns, and the register domain takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host_link.read_data", "u_regs.u_lane_link.read_data", "u_regs.u_rx_link.read_data", "u_rx.held_word"]
reason = "read data and the receive snapshot word are held until the synchronized acknowledge loads them"

[[crossing]]
scheme = "reset"
from = ["rst_dac_n", "rst_host_n", "rst_rx_n", "rst_ahb_n"]
to = ["u_clocks.u_ahb_rst_ahb.u_stage1", "u_clocks.u_ahb_rst_ahb.u_stage2", "u_clocks.u_ahb_rst_host.u_stage1", "u_clocks.u_ahb_rst_host.u_stage2", "u_clocks.u_ahb_rst_lane.u_stage1", "u_clocks.u_ahb_rst_lane.u_stage2", "u_clocks.u_ahb_rst_rx.u_stage1", "u_clocks.u_ahb_rst_rx.u_stage2", "u_clocks.u_host_rst_ahb.u_stage1", "u_clocks.u_host_rst_ahb.u_stage2", "u_clocks.u_host_rst_host.u_stage1", "u_clocks.u_host_rst_host.u_stage2", "u_clocks.u_host_rst_lane.u_stage1", "u_clocks.u_host_rst_lane.u_stage2", "u_clocks.u_host_rst_ready.u_stage1", "u_clocks.u_host_rst_ready.u_stage2", "u_clocks.u_lane_rst_ahb.u_stage1", "u_clocks.u_lane_rst_ahb.u_stage2", "u_clocks.u_lane_rst_host.stage1", "u_clocks.u_lane_rst_lane.u_stage1", "u_clocks.u_lane_rst_lane.u_stage2", "u_clocks.u_lane_rst_rx.u_stage1", "u_clocks.u_lane_rst_rx.u_stage2", "u_clocks.u_rx_rst_ahb.u_stage1", "u_clocks.u_rx_rst_ahb.u_stage2", "u_clocks.u_rx_rst_lane.u_stage1", "u_clocks.u_rx_rst_lane.u_stage2", "u_clocks.u_rx_rst_rx.u_stage1", "u_clocks.u_rx_rst_rx.u_stage2", "u_clocks.u_lane_mux.enable_a_meta", "u_clocks.u_lane_mux.enable_a", "u_clocks.u_lane_mux.enable_b_meta", "u_clocks.u_lane_mux.enable_b"]
reason = "each reset port is asserted asynchronously into a two-flop reset synchronizer in every domain that it resets, and rst_dac_n also clears the glitch-free mux's select flops, which run on the DAC clocks ahead of the mux"

[[crossing]]
scheme = "other"
from = ["rst_dac_n", "rst_host_n"]
reason = "synthesis merges each scan_mode reset bypass into the logic behind it with a consensus term of the port and the synchronized reset, which case analysis on scan_mode does not remove; with scan_mode low the term is redundant and these registers and clock-gate enables take only the synchronized reset (the timing constraints except them for the same reason)"
