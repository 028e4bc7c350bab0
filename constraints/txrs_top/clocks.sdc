# periods and setup uncertainty in ps, 3% of the period
array set ::txrs_period {
  clk_dac_a 740.74
  clk_dac_b 925.92
  clk_host  714.28
  clk_rx    800.00
  clk_ahb   2000.00
  scan_clk  5000.00
}
array set ::txrs_setup_uncertainty {
  clk_dac_a 22.22
  clk_dac_b 27.77
  clk_host  21.42
  clk_rx    24.00
  clk_ahb   60.00
  scan_clk  150.00
}
set ::txrs_hold_uncertainty 8.0
# a speed grade's constraints set ::txrs_grade_period for the clocks whose period it changes
if {[info exists ::txrs_grade_period]} {
  array set ::txrs_period [array get ::txrs_grade_period]
}

# clocks of each mode
switch -- $::txrs_mode {
  full - reduced {
    set ::txrs_clocks {clk_dac_a clk_dac_b clk_host clk_rx clk_ahb}
  }
  shift {
    set ::txrs_clocks {clk_dac_a clk_dac_b scan_clk}
  }
  flow {
    set ::txrs_clocks {clk_dac_a clk_dac_b clk_host clk_rx clk_ahb scan_clk}
  }
  default {
    error "txrs_top: unknown mode '$::txrs_mode'"
  }
}

foreach clock $::txrs_clocks {
  create_clock -name $clock -period $::txrs_period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $::txrs_setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold $::txrs_hold_uncertainty [get_clocks $clock]
}

# lane clock source of the mode
set ::txrs_lane_clock [expr {$::txrs_mode eq "reduced" ? "clk_dac_b" : "clk_dac_a"}]
