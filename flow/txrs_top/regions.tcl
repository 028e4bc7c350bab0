source [file join [file dirname [info script]] geometry.tcl]

set geometry [txrs_top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc txrs_matches {name patterns} {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# The cells whose names match the units and not the exceptions. Synthesis keeps each module's name on its cells,
# so the logic between a unit's registers is found with them.
proc txrs_members {units exceptions} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    set cell [string map {\\ {}} [$inst getName]]
    if { [txrs_matches $cell $units] && ![txrs_matches $cell $exceptions] } {
      lappend members $inst
    }
  }
  if { [llength $members] == 0 } {
    error "txrs regions: no cell matches $units"
  }
  return $members
}

# an exclusive fence for the members
proc txrs_fence {name boxes members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set fence_area 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
    set fence_area [expr { $fence_area + [txrs_box_area $box] }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }

  # buffers that repair adds later join no group, so the members must leave room for them
  set fill [expr { $area / $fence_area }]
  puts [format "txrs regions: %s of %.0f um2 holds %d cells of %.0f um2 (%.0f%%)" \
    $name $fence_area [llength $members] $area [expr { 100 * $fill }]]
  if { $fill > [txrs_env TXRS_FENCE_FILL 0.66] } {
    error [format "txrs regions: the members fill %.0f%% of %s" [expr { 100 * $fill }] $name]
  }
}

lassign [dict get $geometry band] band_x0 band_y0 band_x1 band_y1
lassign [lindex [dict get $geometry banks] 1] - - bank1_x1 -
lassign [lindex [dict get $geometry banks] 2] bank2_x0 - - -
set halo [lindex [txrs_env MACRO_PLACE_HALO {1 1}] 0]

# The NCO fills the middle gap, from where the phase bus and the carry copies are about equally far from all
# four lanes and banks. The broadcast stages and the carry copies stay free, so that the placer puts them
# between the NCO and the lanes and banks that they feed.
txrs_fence txrs_middle [list [list [expr { $bank1_x1 + $halo }] $band_y0 [expr { $bank2_x0 - $halo }] $band_y1]] \
  [txrs_members [txrs_env TXRS_MIDDLE_UNITS {u_nco.*}] [txrs_env TXRS_MIDDLE_EXCEPTIONS {u_nco.carry_q*}]]

# The loop and the lane-domain registers with their bus handshake go to the top of the column above the
# keep-out, just below the band. They talk to the NCO by the step and snapshot words alone. The rest of the
# column and the band's east end stay free for the banks' own registers, the port buffers and repair.
lassign [dict get $geometry column] column_x0 column_y0 column_x1 column_y1
set east_y0 [expr { max($column_y0, $column_y1 - [txrs_env TXRS_EAST_HEIGHT 55.0]) }]
txrs_fence txrs_east [list [list $column_x0 $east_y0 $column_x1 $column_y1]] \
  [txrs_members [txrs_env TXRS_EAST_UNITS {u_loop.* u_regs.u_lane_regs.* u_regs.u_lane_link.*}] {}]

# The glitch-free mux and the test mux form the lane clock's root, which stands beside the DAC clock pins at the
# east end of the strip below lane 3.
lassign [dict get $geometry strip] strip_x0 strip_y0 - strip_y1
lassign [lindex [dict get $geometry lanes] 3] - - lane3_x1 -
txrs_fence txrs_clock_root [list [list [expr { $lane3_x1 - 8.0 }] $strip_y0 $lane3_x1 $strip_y1]] \
  [txrs_members {u_clocks.u_lane_mux.* u_clocks.u_lane_test_mux.*} {}]

# Global placement starts every cell at the middle of the die, among the lanes, and spreads the band's overflow
# downward into the strip and the column, far from the banks. The strip (but for the clock root) and the column
# below the east fence are therefore closed to it, and opened again once it has ended (post_global_place.tcl).
source [file join [file dirname [info script]] holds.tcl]
foreach box [txrs_placement_holds $geometry] {
  odb::dbBlockage_create $block {*}[lmap value $box { expr { round($value * $dbu) } }]
}
