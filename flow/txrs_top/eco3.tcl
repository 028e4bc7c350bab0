foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
read_sdc $::env(TXRS_ODB_SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(TXRS_ECO_REPORT) w]

# An earlier ECO leaves its own dont_touch marks in the database: every mark is cleared, and this ECO's kept
# cells and nets are marked anew before its repair.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# start places, against which every step is held
array set start_place {}
foreach inst [$block getInsts] {
  if { ![string match FILLER* [$inst getName]] } {
    set start_place([$inst getName]) "[$inst getLocation] [$inst getOrient]"
  }
}
proc check_moved { step } {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [info exists ::start_place($name)] && $::start_place($name) ne "[$inst getLocation] [$inst getOrient]" } {
      lappend moved $name
    }
  }
  puts "txrs eco3: after $step, [llength $moved] start cells moved [lrange $moved 0 9]"
}

proc find_inst { name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "txrs eco3: no instance $name in the routed top"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A port leaf is met on the net of its buffer tree whose driver stands nearest the logic being replaced, as the
# start's own loads are: the port net itself can run to the die edge, and an input under case analysis gets no
# buffer from repair.
proc tree_net { root } {
  set best $root
  set best_distance 1e30
  set nets [list $root]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![is_buffer $inst] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      lassign [$inst getLocation] x y
      set distance [expr { hypot($x - $::reference_x, $y - $::reference_y) }]
      if { $distance < $best_distance } {
        set best $output
        set best_distance $distance
      }
    }
  }
  return $best
}
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "txrs eco3: no port $name"
  }
  return [tree_net [$bterm getNet]]
}

# A register's output that repair has buffered is met in the same way, on its buffer tree: the scan flops'
# single output (QN of SDFHx1) is weak, and a new load on it slowed the read pointer's paths by 4 ps at SS.
proc register_net { net } {
  set driver [driver_of $net]
  if { $driver eq "NULL" || ![regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]] } {
    return $net
  }
  return [tree_net $net]
}

# the changed registers' cones, from the patched synthesis
set channel [open $::env(TXRS_ECO_PLAN)]
set plan [split [read $channel] "\n"]
close $channel
set reference_x {}
foreach line $plan {
  if { [lindex $line 0] eq "root" && $reference_x eq {} } {
    set driver [driver_of [[[find_inst [lindex $line 1]] findITerm D] getNet]]
    while { $driver ne "NULL" && [is_buffer [$driver getInst]] } {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if { $driver eq "NULL" } {
      error "txrs eco3: no gate before [lindex $line 1]"
    }
    lassign [[$driver getInst] getLocation] reference_x reference_y
  }
}
# start places: each new cell at the register that it feeds, a new register at the existing register whose
# clock it shares
set near [dict create]
foreach line $plan {
  if { [lindex $line 0] eq "near" } {
    dict set near [lindex $line 1] [lindex $line 2]
  }
}
proc near_place { name } {
  set name [string map {\\ {}} $name]
  if { ![dict exists $::near $name] } {
    error "txrs eco3: no start place for $name"
  }
  set register [dict get $::near $name]
  if { [dict exists $::near $register] && [dict get $::near $register] ne $register } {
    set register [dict get $::near $register]
  }
  return [[find_inst $register] getLocation]
}

# the routed database keeps a bus bit's brackets escaped in instance names
set escaped 0
foreach inst [$block getInsts] {
  if { [string first "\\\[" [$inst getName]] >= 0 } {
    set escaped 1
    break
  }
}
set touched {}
set added {}
set new_registers {}
set synthesized [dict create]
foreach line $plan {
  if { [lindex $line 0] ne "cell" } {
    continue
  }
  lassign $line - name master_name source
  # a new register takes its scan twin, as every flop of its domain has
  if { $source eq "new" } {
    set twin [scan_twin $master_name]
    if { $twin eq "" } {
      error "txrs eco3: new register $name ($master_name) has no scan twin"
    }
    set master_name $twin
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "txrs eco3: no master $master_name"
  }
  if { $source eq "new" } {
    if { $escaped } {
      set name [string map {[ \\[ ] \\]} $name]
    }
    if { [$block findInst $name] ne "NULL" } {
      error "txrs eco3: new register $name is already in the routed top"
    }
    lappend new_registers $name
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set synthesized $name $source
}
foreach line $plan {
  if { [lindex $line 0] ne "pin" } {
    continue
  }
  lassign $line - name pin kind source source_pin
  set iterm [[$block findInst $name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "txrs eco3: no pin $pin on $name"
  }
  switch $kind {
    net {
      set net [$block findNet $source]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $source]
      }
    }
    inst {
      set net [[[find_inst $source] findITerm $source_pin] getNet]
      if { $net ne "NULL" && ![[[$block findInst $name] findITerm $pin] isOutputSignal] } {
        lassign [near_place $name] ::reference_x ::reference_y
        set net [register_net $net]
      }
    }
    port {
      lassign [near_place $name] ::reference_x ::reference_y
      set net [port_net $source]
    }
    default {
      error "txrs eco3: unknown plan line $line"
    }
  }
  if { $net eq "NULL" } {
    error "txrs eco3: $source $source_pin has no net"
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# New registers take the clock from a leaf of their own: for each leaf of the tree that their neighbours hang
# on, a copy of that leaf's buffer on the same parent net. Hung on the neighbours' leaf itself, 32 new
# registers doubled its load and wire, and the read pointer's clock came 12 ps later at SS, which every path
# from the pointer paid.
set own_leaves [dict create]
set clock_cells {}
proc own_leaf { clock_net } {
  set name [$clock_net getName]
  if { [dict exists $::own_leaves $name] } {
    return [dict get $::own_leaves $name]
  }
  set block [ord::get_db_block]
  set driver [driver_of $clock_net]
  if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
    error "txrs eco3: the clock net $name has no buffer as its driver"
  }
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if { $parent eq "NULL" } {
    error "txrs eco3: the leaf buffer [$leaf_buffer getName] has no input net"
  }
  set index [dict size $::own_leaves]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "eco3_clkbuf_$index"]
  set net [odb::dbNet_create $block "eco3_clknet_$index"]
  $net setSigType CLOCK
  if { [$clock_net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule [$clock_net getNonDefaultRule]
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  lappend ::clock_cells $buffer
  dict set ::synthesized [$buffer getName] clock
  lappend ::touched [$parent getName] [$net getName]
  puts $::report "leaf [$buffer getName] ([[$leaf_buffer getMaster] getName]) on [$parent getName], beside [$leaf_buffer getName]"
  dict set ::own_leaves $name $net
  return $net
}
foreach line $plan {
  if { [lindex $line 0] ne "clock" } {
    continue
  }
  lassign $line - name pin anchor
  set anchor_net [[[find_inst $anchor] findITerm $pin] getNet]
  if { $anchor_net eq "NULL" } {
    error "txrs eco3: $anchor/$pin has no clock net"
  }
  set clock_net [own_leaf $anchor_net]
  [[find_inst $name] findITerm $pin] connect $clock_net
  lappend touched [$clock_net getName]
  puts $report "clock [[find_inst $name] getName] on [$clock_net getName] beside $anchor on [$anchor_net getName]"

  # The new register joins its neighbour's chain just ahead of it, on the same scan enable, so the chain keeps
  # one clock domain and its end.
  set anchor_inst [find_inst $anchor]
  set new_inst [find_inst $name]
  set anchor_input [$anchor_inst findITerm SI]
  set anchor_enable [$anchor_inst findITerm SE]
  if { $anchor_input eq "NULL" || [$anchor_input getNet] eq "NULL" || [$anchor_enable getNet] eq "NULL" } {
    error "txrs eco3: $anchor is not on a scan chain"
  }
  set chain_net [$anchor_input getNet]
  $anchor_input disconnect
  [$new_inst findITerm SI] connect $chain_net
  [$new_inst findITerm SE] connect [$anchor_enable getNet]
  set output [scan_output_net $block [$new_inst findITerm QN] "eco3_scan_[llength $new_registers]_[$new_inst getId]"]
  $anchor_input connect $output
  lappend touched [$chain_net getName] [[$anchor_enable getNet] getName] [$output getName]
  puts $report "chain [$new_inst getName] ahead of [$anchor_inst getName]"
}

# Each changed register's D leaves the net that the old logic drives and joins the output of its new cone's
# gate. The old net's driver is then swept with the rest of the dead logic, unless other loads keep it.
set registers {}
set dead {}
foreach line $plan {
  if { [lindex $line 0] ne "root" } {
    continue
  }
  lassign $line - register name pin
  set inst [find_inst $register]
  lappend registers [$inst getName]
  set d [$inst findITerm D]
  set old_net [$d getNet]
  if { $old_net eq "NULL" } {
    error "txrs eco3: $register has no D net"
  }
  set old_driver [driver_of $old_net]
  $d disconnect
  set new_net [[[$block findInst $name] findITerm $pin] getNet]
  if { $new_net eq "NULL" } {
    error "txrs eco3: the new gate $name of $register has no output net"
  }
  $d connect $new_net
  lappend touched [$old_net getName] [$new_net getName]
  if { $old_driver ne "NULL" } {
    set old_gate [$old_driver getInst]
    puts $report "root [$inst getName]: D from [$old_gate getName] ([[$old_gate getMaster] getName]) moved to $name ($pin)"
    lappend dead $old_gate
  }
}

# dead gates: cells whose outputs drive nothing, from the replaced gates back
set removed {}
set removed_places {}
set destroyed {}
while { [llength $dead] > 0 } {
  set inst [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if { $inst in $destroyed } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(ICG|DFF|SDF|DHL|DLL|TAP|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      set live 1
    }
  }
  if { $live } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  lappend removed_places [$inst getLocation]
  puts $report "removed [$inst getName] [$master getName]"
  lappend destroyed $inst
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      continue
    }
    lappend touched [$net getName]
    set driver [driver_of $net]
    if { $driver ne "NULL" } {
      lappend dead [$driver getInst]
    }
  }
}
puts "txrs eco3: [llength $added] cells added, [llength $removed] dead cells removed"

# The new cells start at the registers that they feed, which the flow placed for this logic's timing, and are
# placed and legalized from there with every other cell locked; the new leaf buffers start at the leaves that
# they copy.
foreach inst $added {
  if { $inst in $clock_cells } {
    continue
  }
  lassign [near_place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# cells that the patch sizes or swaps in place, at their start places
foreach { name master_name } [expr { [info exists ::env(TXRS_ECO_SWAPS)] ? $::env(TXRS_ECO_SWAPS) : {} }] {
  set inst [find_inst $name]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "txrs eco3: no master $master_name"
  }
  puts $report "swapped $name [[$inst getMaster] getName] to $master_name"
  set kept [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers } {
    lappend fillers [$master getName]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
check_moved "the new cells' first places"
# The global placer moves only the new cells, the locked ones being fixed to it, and spreads them from those
# first places into rows with room (the settings are the ECO's, in its make include).
puts "txrs eco3: global placement of the new cells: $::env(TXRS_ECO_PLACE)"
global_placement {*}$::env(TXRS_ECO_PLACE)
check_moved "the new cells' global placement"
detailed_placement
check_moved "legalizing the new cells"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The copied cones come as synthesis mapped them, without the repairs that the flow made on placement. They
# are repaired alone: every other cell is kept as it is, so that no start cell changes or moves.
estimate_parasitics -placement
set frozen_cells {}
array unset is_new
foreach inst $added {
  set is_new($inst) 1
}
array unset is_frozen
foreach inst [$block getInsts] {
  if { ![info exists is_new($inst)] } {
    lappend frozen_cells [$inst getName]
    set is_frozen([$inst getName]) 1
  }
}
set_dont_touch [get_cells $frozen_cells]
array unset is_touched
foreach name $touched {
  set is_touched($name) 1
}
set frozen_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![info exists is_touched([$net getName])] } {
    lappend frozen_nets [$net getName]
  }
}
set_dont_touch [get_nets $frozen_nets]
# the new leaves are part of the clock tree, which the repair leaves alone
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set legal {}
foreach inst [$block getInsts] {
  if { [info exists is_frozen([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend legal $inst
  }
}
puts "txrs eco3: [llength $frozen_cells] cells and [llength $frozen_nets] nets kept out of the repair"
foreach register [concat $registers $new_registers] {
  report_checks -path_delay max -to [get_pins $register/D] -format end -digits 1
}
report_worst_slack -max -digits 1
set_dont_use [get_lib_cells $::env(TXRS_ECO_DONT_USE)]
repair_design -slew_margin 10 -cap_margin 10

# A gate of the test ports that synthesis shares between cones drives loads in several units: an inverter of
# scan_mode drove the AHB slave and the FIFO control, 130 um apart, at a slew of 0.49 ns by sign-off's
# extraction. The flow's constraints hold the ports constant, so repair leaves such nets alone. Their wires are
# held to 60 um, with every other net kept, since shorter wires elsewhere only slowed the new logic.
set test_ports {scan_mode scan_en}
set test_nets {}
set inputs_of [dict create]
foreach line $plan {
  if { [lindex $line 0] eq "pin" } {
    lassign $line - name pin kind source
    if { ![[[$block findInst $name] findITerm $pin] isOutputSignal] } {
      dict lappend inputs_of $name [expr { $kind eq "port" && $source in $test_ports }]
    }
  }
}
foreach inst $added {
  set name [$inst getName]
  if { ![dict exists $inputs_of $name] || [lsearch [dict get $inputs_of $name] 0] >= 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend test_nets [[$iterm getNet] getName]
    }
  }
}
puts "txrs eco3: nets driven from the test ports alone: $test_nets"
set other_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![$net isDoNotTouch] && [$net getName] ni $test_nets } {
    lappend other_nets [$net getName]
  }
}
set_dont_touch [get_nets $other_nets]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 60
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [get_nets $other_nets]
check_moved repair_design
repair_timing -setup -setup_margin $::env(TXRS_ECO_SETUP_MARGIN) -remap -verbose
check_moved "setup repair"
repair_timing -hold -hold_margin $::env(TXRS_ECO_HOLD_MARGIN) -verbose
check_moved "hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement
check_moved "legalizing the repair"
foreach inst $legal {
  $inst setPlacementStatus PLACED
}
set added {}
foreach inst [$block getInsts] {
  if { ![info exists is_frozen([$inst getName])] } {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}

# timing of the new logic on placement estimates, ahead of routing
estimate_parasitics -placement
set changed_pins {}
foreach register [concat $registers $new_registers] {
  lappend changed_pins [get_pins $register/D]
}
report_checks -path_delay max -to $changed_pins -format end -group_path_count 5 -digits 1 > $::env(TXRS_ECO_TIMING)
report_checks -path_delay min -to $changed_pins -format end -group_path_count 5 -digits 1 >> $::env(TXRS_ECO_TIMING)
report_checks -path_delay max -to $changed_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $::env(TXRS_ECO_TIMING)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route.tcl]
puts "global_route -start_incremental"
global_route -start_incremental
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
puts "global_route -end_incremental"
global_route -end_incremental
puts "txrs eco3: [llength [lsort -unique $touched]] nets touched, $cleared wires cleared"
puts $report "nets rerouted [llength [lsort -unique $touched]]"

detailed_route -output_drc $::env(TXRS_ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -or_seed 1 -verbose 1
check_moved "routing"
filler_placement $fillers
check_moved "filling"
global_connect
check_placement
foreach inst $added {
  set source repair
  if { [dict exists $synthesized [$inst getName]] } {
    set source [dict get $synthesized [$inst getName]]
  }
  puts $report "added [$inst getName] [[$inst getMaster] getName] from $source at [$inst getLocation]"
}
close $report
write_db $::env(TXRS_ECO_ODB)
