source [file join [file dirname [info script]] geometry.tcl]

set geometry [txrs_top_geometry]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# die, core and rows
initialize_floorplan \
  -die_area [dict get $geometry die] \
  -core_area [dict get $geometry core] \
  -site [dict get $geometry site]

# the flow may have made tracks for an earlier outline, so they are made again
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
set tracks [txrs_env MAKE_TRACKS ""]
if { $tracks ne "" } {
  source $tracks
} else {
  make_tracks
}

# no rows under the keep-out and the hard channels, so no rail, tap or endcap lands there
lassign [dict get $geometry lanes] lane0 lane1 lane2 lane3
set gaps {}
foreach {west east} [list $lane0 $lane1 $lane1 $lane2 $lane2 $lane3] {
  lappend gaps [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}

# the first row clear of the keep-out would put half its rail inside it, so the cut is one row taller
lassign [dict get $geometry keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set row_height [dict get $geometry row_height]
set keepout_rows [list [expr { $keepout_x0 - 4 * [dict get $geometry site_width] }] $keepout_y0 \
  $keepout_x1 [expr { $keepout_y1 + $row_height }]]
set rowless [concat [list $keepout_rows [dict get $geometry route]] $gaps]

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_y0 [$box yMin]
  set row_x1 [$box xMax]
  set row_y1 [$box yMax]
  set pieces [list [list $row_x0 $row_x1]]
  foreach cut $rowless {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set cut_x0 [expr { round($cut_x0 * $dbu) }]
    set cut_x1 [expr { round($cut_x1 * $dbu) }]
    if { $row_y1 <= round($cut_y0 * $dbu) || $row_y0 >= round($cut_y1 * $dbu) } {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if { $x1 <= $cut_x0 || $x0 >= $cut_x1 } {
        lappend kept $piece
        continue
      }
      if { $x0 < $cut_x0 } {
        lappend kept [list $x0 $cut_x0]
      }
      if { $x1 > $cut_x1 } {
        lappend kept [list $cut_x1 $x1]
      }
    }
    set pieces $kept
  }
  if { $pieces eq [list [list $row_x0 $row_x1]] } {
    continue
  }

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    # pieces start and end on whole sites of the original row
    set x0 [expr { $row_x0 + (($x0 - $row_x0 + $site_width - 1) / $site_width) * $site_width }]
    set sites [expr { ($x1 - $x0) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$index $site $x0 $row_y0 $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

# keep-out of the DAC PLL
create_blockage -region [dict get $geometry keepout]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    create_obstruction -region [dict get $geometry keepout] -layer [$layer getName]
  }
}

# plain channels
foreach gap $gaps {
  create_blockage -region $gap
}
create_blockage -region [dict get $geometry route]

# The strip below the lanes has no blockage, because the DAC port buffers must sit straight below their lane
# pins. The clock channel keeps global placement out so that the lane clock trunk finds room, while its
# buffers and those of the DAC clock and reset pins can still be legalized into it. A density cap there
# instead counts the taps and endcaps of the channel rows as cells under a blockage, and check_placement fails.
create_blockage -region [dict get $geometry east_channel] -soft

# summary
lassign [dict get $geometry die] - - die_width die_height
lassign [dict get $geometry keepout] keepout_x0 - keepout_x1 keepout_y1
set placeable [expr {
  [txrs_box_area [dict get $geometry band]] + [txrs_box_area [dict get $geometry column]]
  + [txrs_box_area [dict get $geometry west]]
  - 16 * [dict get $geometry macro_width] * [dict get $geometry macro_height] }]
puts [format "txrs floorplan: die %.3f x %.3f um, keep-out %.3f x %.3f um" \
  $die_width $die_height [expr { $keepout_x1 - $keepout_x0 }] $keepout_y1]
puts [format "txrs floorplan: lane %.3f x %.3f um, gap %.3f, clock channel %.3f, strip %.3f, route channel %.3f" \
  [dict get $geometry lane_width] [dict get $geometry lane_height] [dict get $geometry lane_gap] \
  [dict get $geometry clock_channel] [dict get $geometry dac_strip] [dict get $geometry route_channel]]
puts [format "txrs floorplan: band %.3f um, pin channel %.3f, west column %.3f, placeable %.0f um2, %.0f um2 of cells at 62%%" \
  [dict get $geometry band_height] [dict get $geometry pin_channel] [dict get $geometry west_column] \
  $placeable [expr { 0.62 * $placeable }]]

# The glitch-free mux's inverters and NAND are a matched set whose rise and fall delays cancel (the
# specification, section Clock trees): no repair may resize, replace or buffer them.
foreach name {u_clocks.u_lane_mux.u_inv_a u_clocks.u_lane_mux.u_inv_b u_clocks.u_lane_mux.u_nand} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "txrs floorplan: no instance $name"
  }
  $inst setDoNotTouch 1
}
foreach name {u_clocks.u_lane_mux.u_inv_a u_clocks.u_lane_mux.u_inv_b} {
  [[[$block findInst $name] findITerm Y] getNet] setDoNotTouch 1
}
