# lane clock of each mode, setup uncertainty 3% of the period
switch -- $::txrs_lane_mode {
  full - flow {
    # a speed grade's constraints name their own full-rate period (specification, section Speed grade g15)
    set period [expr {[info exists ::txrs_lane_full_period] ? $::txrs_lane_full_period : 740.74}]
    set setup_uncertainty 22.22
  }
  reduced {
    set period 925.92
    set setup_uncertainty 27.77
  }
  shift {
    set period 5000.00
    set setup_uncertainty 150.00
  }
  default {
    error "txrs_lane: unknown mode '$::txrs_lane_mode'"
  }
}
create_clock -name clk_lane -period $period [get_ports clk_lane]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_lane]
set_clock_uncertainty -hold 8.0 [get_clocks clk_lane]

# scan enable
switch -- $::txrs_lane_mode {
  full - reduced {
    # scan flops and clock gates in functional capture
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # every scan flop shifting from SI
    set_case_analysis 1 [get_ports scan_en]
  }
}

# outside drivers and loads
if {!([info exists ::txrs_skip_drivers] && $::txrs_skip_drivers)} {
  source [file join $txrs_lane_dir drivers.sdc]
}
set_load 4.0 [all_outputs]

# Budgets from the top. Inputs come from the bank read and phase broadcast registers at the north edge, and
# the top keeps 55% of the period for them. The top spends 120 ps beyond its own dac budget on the strip
# buffers below the lanes. In shift the tester takes 2000 ps and the top 500 ps.
switch -- $::txrs_lane_mode {
  full - flow {
    set input_budget [expr {0.55 * $period}]
    set output_budget [expr {300.0 + 120.0}]
  }
  reduced {
    set input_budget [expr {0.55 * $period}]
    set output_budget [expr {370.0 + 120.0}]
  }
  shift {
    set input_budget 2500.0
    set output_budget 2500.0
  }
}

source /opt/signoff/sdc.tcl

# scan_en is left out, because the sign-off modes hold it by case analysis
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk_lane]]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports scan_en]]
set outside [at_mean_arrival clk_lane]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
