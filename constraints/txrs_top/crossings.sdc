# Every crossing is bounded by one period of the faster clock, from launch to capture edge with clock latency
# left out, and its hold check is removed. Clock groups are not used, so no path between two clocks is untimed.

set bound(host) $::txrs_period(clk_host)
set bound(rx) $::txrs_period(clk_rx)

switch -- $::txrs_mode {
  full - reduced - flow {
    foreach lane_clock {clk_dac_a clk_dac_b} {
      set bound(lane) $::txrs_period($lane_clock)
      set bound(lane_host) [expr {min($::txrs_period($lane_clock), $::txrs_period(clk_host))}]
      set bound(lane_rx) [expr {min($::txrs_period($lane_clock), $::txrs_period(clk_rx))}]

      # Gray read pointer and lane reset into two-flop synchronizers on clk_host
      set_max_delay $bound(lane_host) -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks clk_host]
      set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks clk_host]
      # Gray write pointer and host reset into two-flop synchronizers on the lane clock
      set_max_delay $bound(lane_host) -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks $lane_clock]
      set_false_path -hold -from [get_clocks clk_host] -to [get_clocks $lane_clock]

      # snapshot request toggle into its synchronizer on clk_rx
      set_max_delay $bound(lane_rx) -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks clk_rx]
      set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks clk_rx]
      # acknowledge toggle, switch toggle and rx reset into lane synchronizers, and the held snapshot word,
      # which is loaded only after the synchronized acknowledge
      set_max_delay $bound(lane_rx) -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks $lane_clock]
      set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks $lane_clock]

      # register response toggle into its clk_ahb synchronizer, with read data held until it is seen
      set_max_delay $bound(lane) -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks clk_ahb]
      set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks clk_ahb]
      # register request toggle into its lane synchronizer, with address and write data held until it is seen
      set_max_delay $bound(lane) -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks $lane_clock]
      set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks $lane_clock]
    }

    # register response toggle into its clk_ahb synchronizer, with host status held until it is seen
    set_max_delay $bound(host) -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_ahb]
    set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_ahb]
    # register request toggle into its clk_host synchronizer, with the address held until it is seen
    set_max_delay $bound(host) -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_host]
    set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_host]

    # register response toggle into its clk_ahb synchronizer, with rx status held until it is seen
    set_max_delay $bound(rx) -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_ahb]
    set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_ahb]
    # register request toggle into its clk_rx synchronizer, with the address held until it is seen
    set_max_delay $bound(rx) -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_rx]
    set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_rx]
  }
}

# clock mux select, in every mode
set bound(dac) $::txrs_period(clk_dac_a)
# rate select and the clk_dac_a select stage into the clk_dac_b synchronizer of the glitch-free mux
set_max_delay $bound(dac) -ignore_clock_latency -from [get_clocks clk_dac_a] -to [get_clocks clk_dac_b]
set_false_path -hold -from [get_clocks clk_dac_a] -to [get_clocks clk_dac_b]
# rate select and the clk_dac_b select stage into the clk_dac_a synchronizer of the glitch-free mux
set_max_delay $bound(dac) -ignore_clock_latency -from [get_clocks clk_dac_b] -to [get_clocks clk_dac_a]
set_false_path -hold -from [get_clocks clk_dac_b] -to [get_clocks clk_dac_a]

# The rate select reaches the first stage of each select synchronizer of the glitch-free mux, ahead of the mux,
# and is a crossing in every mode. Where it is launched by the same DAC clock behind the mux (clk_dac_b in the
# reduced mode, clk_dac_a in the full mode) it is a path inside one clock, with the whole lane clock tree as
# skew against it. It gets the same bound as the other crossings. The bench's rate-switch run and the
# rate-switch netlist simulation switch the mux under traffic and check its output pulses.
set mux_meta_pins {}
foreach flop [get_cells -hierarchical -quiet -filter "ref_name =~ DFF*" *u_lane_mux?enable_?_meta*] {
  lappend mux_meta_pins [get_pins -of_objects $flop -filter "lib_pin_name == D"]
}
set rate_select [get_cells -hierarchical -quiet *u_lane_regs?cfg_rate*]
if {[llength $mux_meta_pins] != 2 || [llength $rate_select] != 1} {
  error "txrs_top: the glitch-free mux's two select synchronizers or the rate select register are not found"
}
set_max_delay $bound(dac) -ignore_clock_latency -from $rate_select -to $mux_meta_pins
set_false_path -hold -from $rate_select -to $mux_meta_pins

# scan clock against the dac clocks
switch -- $::txrs_mode {
  shift - flow {
    set shift_source [expr {$::txrs_mode eq "shift" ? "shift_lane" : "scan_clk"}]
    # rate select, now on scan_clk, into the clk_dac_a synchronizer of the glitch-free mux
    set_max_delay $bound(dac) -ignore_clock_latency -from [get_clocks $shift_source] -to [get_clocks clk_dac_a]
    set_false_path -hold -from [get_clocks $shift_source] -to [get_clocks clk_dac_a]
    # rate select, now on scan_clk, into the clk_dac_b synchronizer of the glitch-free mux
    set_max_delay $::txrs_period(clk_dac_b) -ignore_clock_latency -from [get_clocks $shift_source] -to [get_clocks clk_dac_b]
    set_false_path -hold -from [get_clocks $shift_source] -to [get_clocks clk_dac_b]
  }
}

# Every register sits behind a test mux in the flow, so scan_clk meets each functional clock on the same flops.
# These bounds keep those paths timed at the functional period, and hold is checked on each clock alone.
if {$::txrs_mode eq "flow"} {
  foreach clock {clk_dac_a clk_host clk_rx clk_ahb} {
    # shared scan flop, functional clock to scan_clk
    set_max_delay $::txrs_period($clock) -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks scan_clk]
    # shared scan flop, scan_clk to functional clock
    if {$clock ne "clk_dac_a"} {
      set_max_delay $::txrs_period($clock) -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $clock]
      set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $clock]
    }
  }
}

# Reset ports are asserted asynchronously. Each is bounded by the shortest period of the mode, so its edge
# settles at every synchronizer and scan_mode bypass within one cycle of any clock.
set reset_ports [get_ports rst_*_n]
set reset_bound [tcl::mathfunc::min {*}[lmap clock $::txrs_clocks { set ::txrs_period($clock) }]]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The bound ends at the flops that the ports clear asynchronously: the reset synchronizers and the glitch-free
# mux's own flops. A clear lasts at least four cycles of the slowest clock it reaches (Patchouli-TXRS
# specification, section Resets), and every flop behind these takes the synchronized reset on its own clock.
# The timer does not follow the clear-to-output arcs of these flops, so no path from the port goes past them
# and no exception is needed there.
set reset_flops [get_cells -hierarchical -quiet -filter "ref_name =~ DFFASRHQNx1*" *]
if {![llength $reset_flops]} {
  error "txrs_top: no reset synchronizer flops found"
}

switch -- $::txrs_mode {
  full - reduced {
    # Synthesis merges each scan_mode bypass into the logic behind it with a consensus term (port or synchronized
    # reset), which case analysis on scan_mode does not remove, so the timer still sees the raw port at thousands
    # of flops. With scan_mode held low a port reaches them only through a synchronizer, so the bound is kept
    # only at the synchronizer flops and at the first stage of the plain rst_dac_n synchronizer into clk_host. The
    # clock gates' enables take the same merged term and are excepted with the registers.
    set reset_plain_sync [get_cells -hierarchical -quiet *u_lane_rst_host?stage1*]
    if {[llength $reset_plain_sync] != 1} {
      error "txrs_top: the first stage of the rst_dac_n synchronizer into clk_host is not found"
    }
    set reset_kept [lmap cell [concat $reset_flops $reset_plain_sync] { get_full_name $cell }]
    set reset_others {}
    foreach cell [concat [all_registers -cells] [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]] {
      if {[get_full_name $cell] ni $reset_kept} {
        lappend reset_others $cell
      }
    }
    set_false_path -from $reset_ports -to $reset_others
  }
  shift {
    # In shift the bypass takes the raw ports straight to flops that all run on scan_clk, so those paths get the
    # scan_clk period. The glitch-free mux's flops stay on the DAC clocks and keep the bound above.
    set_max_delay $::txrs_period(scan_clk) -ignore_clock_latency -from $reset_ports -to [get_clocks $::txrs_shift_clocks]
  }
}
