# The glitch-free mux's own flops and clock gates are clocked straight from the DAC clock pins, ahead of the lane
# tree. The tree builder balanced them against that tree instead, with a chain of 20 buffers (610 ps), and the
# enable then reached its clock gate 38 ps late (a routed top of run top_15 before this step). Each clock gate
# goes back onto its port net, its two select flops onto one buffer from the port, and the buffers that then
# drive nothing are removed.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
if { $buffer_master eq "NULL" } {
  error "txrs mux clocks: no BUFx2_ASAP7_75t_SL"
}
# The mux and the test mux stay locked beside the DAC clock pins through the repair too (see clock_trunk.tcl).
set locked 0
foreach inst [$block getInsts] {
  if { [string match u_clocks.u_lane_mux.* [$inst getName]] || [string match u_clocks.u_lane_test_mux.* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}

set moved 0
foreach port {clk_dac_a clk_dac_b} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "txrs mux clocks: no port $port"
  }
  set port_net [$bterm getNet]
  set side [string index $port end]
  set gate [$block findInst u_clocks.u_lane_mux.u_gate_${side}.u_icg]
  if { $gate eq "NULL" } {
    error "txrs mux clocks: no clock gate u_clocks.u_lane_mux.u_gate_${side}.u_icg"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match "u_clocks.u_lane_mux.enable_${side}*" [$inst getName]] && [string match DFF* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] != 2 } {
    error "txrs mux clocks: [llength $flops] select flops of the mux found for $port, 2 expected"
  }

  # the clock gate on the port itself, so that only the gate, its inverter and the NAND gate shape the lane clock
  set clock_pin [$gate findITerm CLK]
  if { [$clock_pin getNet] ne $port_net } {
    $clock_pin disconnect
    $clock_pin connect $port_net
    incr moved
  }

  # the two select flops behind one buffer of their own beside them, so the port meets buffers and gates only
  set net [odb::dbNet_create $block txrs_mux_clock_${side}]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master txrs_mux_clock_buffer_${side}]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set x [expr { $x + $fx / 2 }]
    set y [expr { $y + $fy / 2 }]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# buffers left without loads, from the loads back to the root
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "txrs mux clocks: $locked mux cells locked, $moved clock pins moved next to the DAC clock ports, $removed buffers without loads removed"
