# The tap select's coefficient multiplexers are trees of seven- and nine-pin AND-OR cells. Packed at the
# placement density, they asked for more vertical tracks in the middle of the lane than global routing could
# give (run lane_08), while the cells there filled only 60% of the rows. Two sites of padding on each side
# spread their pins; one site still left a track short on a few gcell edges.
set txrs_mux_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(OA|AO)(332|333|222|33)x[0-9]+_ASAP7} [$master getName]] } {
      lappend txrs_mux_masters [$master getName]
    }
  }
}
if { [llength $txrs_mux_masters] == 0 } {
  error "txrs lane: no AND-OR masters found for the placement padding"
}
set_placement_padding -masters $txrs_mux_masters -left 2 -right 2
