# boxes closed to global placement: the strip but for the clock root, and the column below the east fence
proc txrs_placement_holds {geometry} {
  lassign [dict get $geometry strip] strip_x0 strip_y0 - strip_y1
  lassign [lindex [dict get $geometry lanes] 3] - - lane3_x1 -
  lassign [dict get $geometry column] column_x0 column_y0 column_x1 column_y1
  set east_y0 [expr { max($column_y0, $column_y1 - [txrs_env TXRS_EAST_HEIGHT 55.0]) }]
  return [list [list $strip_x0 $strip_y0 [expr { $lane3_x1 - 8.0 }] $strip_y1] \
    [list $column_x0 $column_y0 $column_x1 $east_y0]]
}
