# one leaf pin of the clock network, whatever separator the netlist uses
proc txrs_leaf_pin {path} {
  set instance [file dirname $path]
  set pin [file tail $path]
  foreach separator {/ . _} {
    set found [get_pins -quiet [string map [list / $separator] $instance]/$pin]
    if {[llength $found] == 1} {
      return $found
    }
  }
  error "txrs_top: no single pin matches $path"
}

# lane clock mux
switch -- $::txrs_mode {
  full - flow {
    # u_nand/B carries clk_dac_b, inverted by u_inv_b. Holding it high leaves clk_dac_a alone on the lane clock.
    # The ICG enables are not used because the timer ignores ENA=0 and stops every rising edge at ENA=1.
    set_case_analysis 1 [txrs_leaf_pin u_clocks/u_lane_mux/u_nand/B]
  }
  reduced {
    # u_nand/A carries clk_dac_a, inverted by u_inv_a. Holding it high leaves clk_dac_b alone on the lane clock,
    # for the same reason as in the full mode.
    set_case_analysis 1 [txrs_leaf_pin u_clocks/u_lane_mux/u_nand/A]
  }
}

# test controls
switch -- $::txrs_mode {
  full - reduced {
    # test muxes on the functional clocks and reset synchronizers in use
    set_case_analysis 0 [get_ports scan_mode]
    # scan flops and clock gates in functional capture
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # test muxes on scan_clk and reset ports bypassing the synchronizers
    set_case_analysis 1 [get_ports scan_mode]
    # every scan flop shifting from SI
    set_case_analysis 1 [get_ports scan_en]
  }
}

# domains in shift
if {$::txrs_mode eq "shift"} {
  # scan_clk reaches each domain through that domain's test mux and tree, and their insertions differ by up to
  # 1.1 ns. Each test mux output, and each copy that the tree builder made of it, gets a clock of its own, so
  # that the ports are timed against the registers of the domain that they feed, as in the functional modes.
  set ::txrs_shift_clocks {}
  foreach {clock mux} {shift_lane u_lane_test_mux shift_host u_host_test_mux shift_rx u_rx_test_mux shift_ahb u_ahb_test_mux} {
    set selects [get_cells -hierarchical -quiet *${mux}?u_select]
    if {![llength $selects]} {
      error "txrs_top: no select gate of $mux found"
    }
    create_generated_clock -name $clock -source [get_ports scan_clk] -combinational \
      [get_pins -of_objects $selects -filter "direction == output"]
    set_clock_uncertainty -setup $::txrs_setup_uncertainty(scan_clk) [get_clocks $clock]
    set_clock_uncertainty -hold $::txrs_hold_uncertainty [get_clocks $clock]
    lappend ::txrs_shift_clocks $clock
  }
}

# scan flops and clock gates in shift
if {$::txrs_mode eq "shift"} {
  # With scan_en held high every scan flop loads SI, so nothing is captured at its D pin. The library's setup and
  # hold checks on D do not depend on SE, and the paths into D cross from one functional domain to another, all
  # of them now on scan_clk behind different trees. Those checks are removed here. The scan flush simulation of
  # the routed netlists shifts through every chain with the same scan_en.
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*" *]
  set scan_data_pins {}
  foreach flop $scan_flops {
    lappend scan_data_pins [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  }
  if {![llength $scan_data_pins]} {
    puts "txrs_top: no scan flop yet, so no D pin is excepted in shift"
  } else {
    set_false_path -to $scan_data_pins
  }

  # Every clock gate's SE is on scan_en, so in shift each gate passes its clock whatever ENA holds. The
  # enables' paths cross between domains like the D pins and are removed for the same reason.
  set gate_enables {}
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    lappend gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
  if {[llength $gate_enables]} {
    set_false_path -to $gate_enables
  }
}
