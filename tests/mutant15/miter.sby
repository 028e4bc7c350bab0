[tasks]
contract_pdr contract
contract_bmc contract
any_reset

[options]
contract_pdr: mode prove
contract_bmc: mode bmc
contract_bmc: depth 40
any_reset: mode prove
contract: expect pass
any_reset: expect fail

[engines]
contract_pdr: abc pdr
contract_bmc: smtbmc yices
any_reset: abc pdr

[script]
read_verilog clock_gate_cell.v
contract: read_slang --top lane_mutant15_miter -G RESET_MIN_CYCLES=2 txrs_pkg.sv clock_gate.sv lane_window.sv lane_tap_select.sv lane_coefficients.sv lane_mac.sv farrow_interp.sv lane_round.sv txrs_lane.sv mutant/lane_tap_select.sv mutant/txrs_lane.sv miter.sv
any_reset: read_slang --top lane_mutant15_miter -G RESET_MIN_CYCLES=1 txrs_pkg.sv clock_gate.sv lane_window.sv lane_tap_select.sv lane_coefficients.sv lane_mac.sv farrow_interp.sv lane_round.sv txrs_lane.sv mutant/lane_tap_select.sv mutant/txrs_lane.sv miter.sv
hierarchy -top lane_mutant15_miter
proc
flatten
memory
opt_clean

# the mutation reaches no rounded sample
select -set fanout w:u_mutant.u_tap_select.valid_shifted %co*
select -assert-none @fanout w:u_mutant.rounded %i
select -set cone w:u_mutant.rounded %ci*
select -assert-none @cone w:u_mutant.u_tap_select.valid_shifted %i
select -assert-min 1 @cone w:u_mutant.u_window.base %i
select -assert-min 1 @cone w:u_mutant.mu_in %i

# one free datapath for both copies
cd lane_mutant15_miter
connect -set u_mutant.rounded u_design.rounded
cd ..
opt_clean
cutpoint w:u_design.rounded
opt_clean
select -assert-none t:$mul
select -assert-count 32 t:$anyseq
select -assert-count 1 w:u_mutant.u_tap_select.valid_shifted %ci1 t:$dff %i
select -assert-count 1 w:u_mutant.dac_data %ci1 t:$dff %i
select -assert-count 1 w:u_design.dac_data %ci1 t:$dff %i
select -assert-count 19 t:$dff
select -assert-count 19 w:clk_lane %co1 t:$dff %i
stat

[files]
clock_gate_cell.v tests/mutant15/clock_gate_cell.v
miter.sv tests/mutant15/miter.sv
txrs_pkg.sv rtl/txrs_pkg.sv
clock_gate.sv rtl/clock_gate.sv
lane_window.sv rtl/lane_window.sv
lane_tap_select.sv rtl/lane_tap_select.sv
lane_coefficients.sv rtl/lane_coefficients.sv
lane_mac.sv rtl/lane_mac.sv
farrow_interp.sv rtl/farrow_interp.sv
lane_round.sv rtl/lane_round.sv
txrs_lane.sv rtl/txrs_lane.sv
mutant/lane_tap_select.sv mutant/lane_tap_select.sv
mutant/txrs_lane.sv mutant/txrs_lane.sv
