# Timing ECO of a routed block at a speed grade's constraints (specification, section Speed grade g15). Each
# session repairs at the corners that it loads (TXRS_ECO_CORNERS: name and Liberty files), on wires extracted
# afresh, routes the changed nets and extracts again, round by round. A block with generated clocks repairs
# setup at SS and hold at FF in sessions of their own, so that each clock takes one corner's latency.
# Clock gates, the clock network, macros, registers of other flavours than LVT and the cells named in
# TXRS_ECO_KEEP (with their nets) are kept out of every change. LVT registers may take another LVT size, and no
# cell takes a master that TXRS_ECO_DONT_USE names (the flow's list, and every register flavour but LVT). Cells
# are not moved for timing; legalizing new and resized cells may shift their neighbours, and the report lists each
# moved start cell.
set tag "txrs timing_eco $::env(TXRS_ECO_STEP)"
set corners [dict create {*}$::env(TXRS_ECO_CORNERS)]
if { [dict size $corners] > 1 } {
  define_corners {*}[dict keys $corners]
}
dict for {corner libs} $corners {
  foreach lib $libs {
    if { [dict size $corners] > 1 } {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(TXRS_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TXRS_SDC)
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(TXRS_ECO_ROUTE_TCL)] && $::env(TXRS_ECO_ROUTE_TCL) ne "" } {
  source $::env(TXRS_ECO_ROUTE_TCL)
}

# A partition's new abstract (TXRS_ECO_BLOCK_LEF, a copy whose file name differs from the partition's, so that
# it reads as a library of its own) replaces the one that the start was routed against. The start's wires that
# now break a rule against the partition's new obstructions are routed again before any repair.
proc reroute { nets drc } {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -or_seed 1 -verbose 1
}
proc drc_nets { report } {
  set channel [open $report]
  set nets {}
  set count 0
  foreach line [split [read $channel] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $channel
  return [list $count [lsort -unique $nets]]
}
if { [info exists ::env(TXRS_ECO_BLOCK_LEF)] && $::env(TXRS_ECO_BLOCK_LEF) ne "" } {
  set lef $::env(TXRS_ECO_BLOCK_LEF)
  read_lef -library $lef
  set library [[ord::get_db] findLib [file rootname [file tail $lef]]]
  set master [$library findMaster $::env(TXRS_ECO_BLOCK_MASTER)]
  if { $library eq "NULL" || $master eq "NULL" } {
    error "$tag: no master $::env(TXRS_ECO_BLOCK_MASTER) in $lef"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(TXRS_ECO_BLOCK_MASTER) } {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if { ![$inst swapMaster $master] } {
        error "$tag: [$inst getName] does not take the new abstract"
      }
      $inst setDoNotTouch $kept
      incr swapped
    }
  }
  set drc $::env(TXRS_ECO_DRC).abstract
  detailed_route -check_only -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
  lassign [drc_nets $drc] count nets
  puts "$tag: $swapped instances take the new abstract; $count violations on [llength $nets] nets: $nets"
  foreach pattern $::env(TXRS_ECO_KEEP) {
    foreach name $nets {
      foreach iterm [[$block findNet $name] getITerms] {
        if { [string match $pattern [[$iterm getInst] getName]] } {
          error "$tag: net $name of kept cell [[$iterm getInst] getName] breaks a rule against the new abstract"
        }
      }
    }
  }
  if { [llength $nets] > 0 } {
    reroute $nets $drc.route
    detailed_route -check_only -output_drc $drc.after -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER)
    lassign [drc_nets $drc.after] count after
    puts "$tag: after routing them again, $count violations"
    if { $count > 0 } {
      error "$tag: $count violations left against the new abstract"
    }
  }
}

proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

proc is_kept_register { master } {
  set name [$master getName]
  return [expr { [regexp {^(ICG|DHL|DLL)} $name] || ([regexp {^(DFF|SDF)} $name] && ![string match *_L $name]) }]
}

# An earlier ECO leaves its own dont_touch marks in the database: every mark is cleared, and this ECO's kept
# cells and nets are marked anew.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# cells and nets kept out of the repair
set kept_cells {}
set kept_nets {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && ![$master isBlock] } {
    continue
  }
  set keep [expr { [$master isBlock] || [is_kept_register $master] }]
  foreach pattern $::env(TXRS_ECO_KEEP) {
    if { [string match $pattern [$inst getName]] } {
      set keep 1
      lappend excluded $inst
      foreach net [signal_nets $inst] {
        lappend kept_nets [$net getName]
      }
    }
  }
  foreach net [signal_nets $inst] {
    if { [$net getSigType] eq "CLOCK" } {
      set keep 1
    }
  }
  if { $keep } {
    lappend kept_cells [$inst getName]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend kept_nets [$net getName]
  }
}
set kept_nets [lsort -unique $kept_nets]
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts "$tag: [llength $kept_cells] cells and [llength $kept_nets] nets kept out of the repair, [llength $excluded] of them by name"

# start cells, against which the ECO is reported
array set start_cell {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set start_wires {}
foreach name $kept_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    lappend start_wires $name [[$net getWire] getLength]
  }
}

# Fillers are taken out for the repair and laid again after it.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers } {
    lappend fillers [$master getName]
  }
}
remove_fillers
set_dont_use [get_lib_cells $::env(TXRS_ECO_DONT_USE)]
# The kept cells are also locked, so that legalizing new and resized cells moves none of them: the clock tree's
# cells keep their places.
set locked {}
foreach name $kept_cells {
  set inst [$block findInst $name]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set extract "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
extract_parasitics {*}$extract
puts [format "$tag: before, worst setup %.2f ps, worst hold %.2f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
# The grade buys period with area: without this the repair stops where 1% of the period costs more than 1.6% of
# area.
set_opt_config -area_per_period $::env(TXRS_ECO_AREA_PER_PERIOD)
set options [list -rounds $::env(TXRS_ECO_ROUNDS) -setup_margin $::env(TXRS_ECO_SETUP_MARGIN) \
  -hold_margin $::env(TXRS_ECO_HOLD_MARGIN) -extract_args $extract \
  -repair_args $::env(TXRS_ECO_REPAIR_ARGS) \
  -route_args [list -droute_end_iter 64 -or_seed 1 -output_drc $::env(TXRS_ECO_DRC)]]
if { $::env(TXRS_ECO_STEP) eq "setup" } {
  lappend options -skip_hold
}
if { $::env(TXRS_ECO_MORE_ROUNDS) } {
  lappend options -more_rounds
}
if { [info exists ::env(TXRS_ECO_EXTRA)] } {
  lappend options {*}$::env(TXRS_ECO_EXTRA)
}
repair_routed_timing {*}$options
puts [format "$tag: after, worst setup %.2f ps, worst hold %.2f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

if { [llength $fillers] == 0 } {
  error "$tag: the start has no fillers to lay again"
}
filler_placement $fillers
global_connect
check_placement

# what changed, against the start
set report [open $::env(TXRS_ECO_REPORT) w]
set counts [dict create added 0 resized 0 removed 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  if { ![info exists start_cell($name)] } {
    puts $report "added $name $master"
    dict incr counts added
    continue
  }
  lassign $start_cell($name) start_master start_location start_orient
  if { $start_master ne $master } {
    puts $report "resized $name $start_master $master"
    dict incr counts resized
  }
  if { "[$inst getLocation] [$inst getOrient]" ne "$start_location $start_orient" } {
    puts $report "moved $name"
    dict incr counts moved
  }
}
foreach name [array names start_cell] {
  if { [$block findInst $name] eq "NULL" } {
    puts $report "removed $name [lindex $start_cell($name) 0]"
    dict incr counts removed
  }
}
foreach inst $locked {
  set name [$inst getName]
  if { "[$inst getLocation] [$inst getOrient]" ne "[lindex $start_cell($name) 1] [lindex $start_cell($name) 2]" } {
    error "$tag: kept cell $name moved"
  }
}
foreach inst $excluded {
  set name [$inst getName]
  if { [[$inst getMaster] getName] ne [lindex $start_cell($name) 0] || \
       "[$inst getLocation] [$inst getOrient]" ne "[lindex $start_cell($name) 1] [lindex $start_cell($name) 2]" } {
    error "$tag: $name is kept out of the ECO, but changed"
  }
}
foreach {name length} $start_wires {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" || [$wire getLength] != $length } {
    puts $report "kept net $name rerouted"
    dict incr counts kept_rerouted
  }
}
close $report
puts "$tag: $counts"
write_db $::env(TXRS_ECO_ODB)
# the constraints as read, for the flow's later stages
write_sdc -no_timestamp [file rootname $::env(TXRS_ECO_ODB)].sdc
