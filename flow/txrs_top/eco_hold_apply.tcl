# ECO on the routed top: hold buffers that the DAC outputs do not need at the fast corner are removed, inputs
# that meet logic directly get a buffer, and the nets that changed are routed again.
#
# Hold repair in the flow runs with placement estimates and both corners in one session, and it put up to seven
# buffers in front of each DAC output. Timed one corner at a time on the extracted top, the fast corner leaves
# those outputs 63 ps or more of hold slack in every mode, while each buffer costs about 30 ps of setup at the
# slow corner, where the output budget is short. Each port keeps the buffers that hold its slack above the margin.
set margin [expr { double($::env(TXRS_ECO_HOLD_MARGIN)) }]

# least slack and largest buffer delay over the modes
set slack_of [dict create]
set chain_of [dict create]
set delay_of [dict create]
foreach file $::env(TXRS_ECO_SLACKS) {
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    set port [lindex $line 0]
    set slack [lindex $line 1]
    set chain [lrange $line 2 end]
    if { ![dict exists $slack_of $port] || $slack < [dict get $slack_of $port] } {
      dict set slack_of $port $slack
    }
    if { ![dict exists $chain_of $port] } {
      dict set chain_of $port [lmap entry $chain { lindex $entry 0 }]
    } elseif { [dict get $chain_of $port] ne [lmap entry $chain { lindex $entry 0 }] } {
      error "txrs eco: the modes see different hold buffers in front of $port"
    }
    foreach entry $chain {
      lassign $entry buffer delay
      if { ![dict exists $delay_of $buffer] || $delay > [dict get $delay_of $buffer] } {
        dict set delay_of $buffer $delay
      }
    }
  }
  close $channel
}
if { [dict size $slack_of] == 0 } {
  error "txrs eco: no port slack read"
}

# buffers are taken from the port end of each chain
set names {}
dict for {port chain} $chain_of {
  set spare [expr { [dict get $slack_of $port] - $margin }]
  foreach buffer [lreverse $chain] {
    set delay [dict get $delay_of $buffer]
    if { $delay > $spare } {
      break
    }
    set spare [expr { $spare - $delay }]
    lappend names $buffer
  }
}
puts "txrs eco: [llength $names] of [dict size $delay_of] hold buffers on [dict size $chain_of] DAC ports are removed"

foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
read_sdc $::env(TXRS_ODB_SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]

set block [ord::get_db_block]
set touched {}
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "txrs eco: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend touched [$net getName]
    }
  }
}

# the flow's filler cells are put back after routing
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers } {
    lappend fillers [$master getName]
  }
}
if { [llength $fillers] == 0 } {
  error "txrs eco: the routed top holds no filler cells"
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route.tcl]
global_route -start_incremental
if { [llength $names] > 0 } {
  remove_buffers {*}$names
}
# Repair during the flow took the buffers off some inputs again, and the flow never buffers clock inputs. Each
# input that meets logic directly gets a buffer beside its pin, which the sign-off rules ask of every port that
# switches. scan_mode is held in every mode and stays as it is. An input whose only loads are clock gates, as
# clk_dac_a is, stays too: a buffer there passed a rise 2.4 ps faster than a fall and shortened the mux output's
# low phase below half a clk_dac_a period in the rate-switch test.
set placed [list]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "scan_mode" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set clock [expr { [$net getSigType] eq "CLOCK" || [string match clk_* [$bterm getName]] }]
  set cell [expr { $clock ? "BUFx4_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_R" }]
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set core [$block getCoreArea]
  set x [expr { min(max($pin_x, [$core xMin]), [$core xMax]) / double([$block getDbUnitsPerMicron]) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax]) / double([$block getDbUnitsPerMicron]) }]
  lappend touched [$net getName]
  insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "txrs eco: $port_buffers input ports buffered"

# A lane's DAC output pin is driven from inside the lane through up to 150 um of wire, and its timing view's
# slew at the smallest load is 175 to 255 ps against the pin's 320 ps limit. Where repair put a large buffer on
# that pin, its input load broke the limit after routing (wire buffers of BUFx12f at dac_data[27] of each
# lane, 332 to 341 ps, run top_27; BUFx4f still left 321.48 ps at one, run top_28). Each buffer on a lane output
# whose input is larger than BUFx4's (0.51 fF) becomes a BUFx4 of its own flavour.
set swapped 0
foreach lane [$block getInsts] {
  if { ![[$lane getMaster] isBlock] } {
    continue
  }
  foreach lane_pin [$lane getITerms] {
    set net [$lane_pin getNet]
    if { [[$lane_pin getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if { ![regexp {^BUFx(4f|6f|8|10|12|12f|16f|24)_ASAP7_75t_(R|L|SL)$} $name - size flavour] } {
        continue
      }
      set smaller [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
      if { $smaller eq "NULL" } {
        error "txrs eco: no master BUFx4_ASAP7_75t_$flavour"
      }
      $inst swapMaster $smaller
      lappend touched [$net getName]
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
          lappend touched [[$iterm getNet] getName]
        }
      }
      incr swapped
    }
  }
}
puts "txrs eco: $swapped buffers on lane outputs made BUFx4"

# Shift-mode hold: each listed endpoint gets a chain of buffers in front of it that covers its shortfall. A chain
# head, whose path starts at a scan input port, gets the larger margin: timed flat with the lanes' own netlists
# such a path read about 20 ps less than here (run top_15 at lane 0, run top_17 at bank 0), because the port's
# delay is taken from the mean clock arrival of its domain, which the lanes' own trees move. The select step's
# timer gives these paths no clock reconvergence credit, so its slack is the lower one.
set pad_cell $::env(TXRS_ECO_PAD_CELL)
set pad_step [expr { double($::env(TXRS_ECO_PAD_STEP)) }]
set pad_margin [expr { double($::env(TXRS_ECO_PAD_MARGIN)) }]
set pad_margin_port [expr { double($::env(TXRS_ECO_PAD_MARGIN_PORT)) }]
set pads 0
set padded 0
set channel [open $::env(TXRS_ECO_ENDPOINTS)]
while { [gets $channel line] >= 0 } {
  lassign $line pin_name slack start
  set pin_name [string map {\\ {}} $pin_name]
  set margin [expr { [string match {scan_in\[*} $start] ? $pad_margin_port : $pad_margin }]
  if { [regexp {^(u_lane[0-9])/(scan_in\[[0-9]+\])$} $pin_name - inst_name mterm_name] } {
    set inst [$block findInst $inst_name]
  } elseif { [regexp {^(.*)/([^/]+)$} $pin_name - inst_name mterm_name] } {
    set inst [$block findInst $inst_name]
  } else {
    error "txrs eco: endpoint $pin_name is not an instance pin"
  }
  if { $inst eq "NULL" } {
    error "txrs eco: no instance for endpoint $pin_name"
  }
  set iterm [$inst findITerm $mterm_name]
  if { $iterm eq "NULL" } {
    error "txrs eco: no pin $mterm_name on [$inst getName]"
  }
  if { $slack >= $margin } {
    continue
  }
  set count [expr { int(ceil(($margin - $slack) / $pad_step)) }]
  set sta_pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$mterm_name"]]
  if { [llength $sta_pin] != 1 } {
    error "txrs eco: the timer finds [llength $sta_pin] pins for $pin_name"
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  lappend touched [[$iterm getNet] getName]
  for { set index 0 } { $index < $count } { incr index } {
    set new [insert_buffer -buffer_cell $pad_cell -load_pins $sta_pin -location [list [expr { $pin_x / $dbu }] [expr { $pin_y / $dbu }]] \
      -buffer_name shift_hold -net_name shift_hold_net]
    lappend touched [[$iterm getNet] getName]
  }
  incr pads $count
  incr padded
}
close $channel
puts "txrs eco: $pads buffers pad $padded shift-mode hold endpoints"

detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set cleared 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
global_route -end_incremental
puts "txrs eco: [llength [lsort -unique $touched]] nets touched, $cleared wires cleared here and the rest by the buffer removal"

detailed_route -output_drc $::env(TXRS_ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -or_seed 1 -verbose 1
filler_placement $fillers
global_connect
check_placement
write_db $::env(TXRS_ECO_ODB)
