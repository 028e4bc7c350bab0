source [file join [file dirname [info script]] geometry.tcl]

# The fences have done their work once the units are placed. Repair and clock buffers join no group and would
# be pushed out of an exclusive region, so the regions are removed before these are added.
set geometry [txrs_top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the strip and the lower column, closed to global placement, are opened again
source [file join [file dirname [info script]] holds.tcl]
set holds [lmap box [txrs_placement_holds $geometry] { lmap value $box { expr { round($value * $dbu) } } }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $holds } {
    odb::dbBlockage_destroy $blockage
  }
}

# Each DAC port buffer goes straight below the lane pin that drives it, in the strip.
lassign [dict get $geometry strip] - strip_y0 - strip_y1
set strip_y [expr { $strip_y0 + 2 * [dict get $geometry row_height] }]
set placed 0
foreach bterm [$block getBTerms] {
  if { ![string match {dac_*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [$bterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      [$iterm getInst] setLocation $x [expr { round($strip_y * $dbu) }]
      incr placed
    }
  }
}
puts "txrs post global place: $placed DAC port buffers below their lane pins"

source [file join [file dirname [info script]] stragglers.tcl]

# chains are stitched on the final places
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
