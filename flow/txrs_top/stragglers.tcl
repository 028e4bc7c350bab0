source [file join [file dirname [info script]] geometry.tcl]

# Global placement pushes the band's overflow to wherever the band has room, and leaves some of the banks'
# registers in the strip, the column or at the far ends of the band, up to hundreds of microns from their
# macros and lanes. Two kinds of cell are moved to the mean of the pins they share nets with, before repair and
# legalization: a unit cell in the strip or in the lower column, held inside the band, and a cell of bank L
# (its read side, its host ingress register and that register's input buffer) outside the stretch of band
# between the gaps beside bank L, held inside that stretch.
set geometry [txrs_top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $geometry strip] - - - strip_y1
lassign [dict get $geometry column] column_x0 column_y0 column_x1 column_y1
lassign [dict get $geometry band] band_x0 band_y0 band_x1 band_y1
set east_y0 [expr { max($column_y0, $column_y1 - [txrs_env TXRS_EAST_HEIGHT 55.0]) }]
set fanout_limit 16
set lane_bits [expr { [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {host_data*}]] / 4 }]

# the stretch of band that belongs to each bank: from the middle of the gap on one side to the other
set banks [dict get $geometry banks]
set stretches {}
for { set bank 0 } { $bank < 4 } { incr bank } {
  lassign [lindex $banks $bank] x0 - x1 -
  set west [expr { $bank == 0 ? $band_x0 : ([lindex $banks [expr { $bank - 1 }] 2] + $x0) / 2 }]
  set east [expr { $bank == 3 ? $band_x1 : ($x1 + [lindex $banks [expr { $bank + 1 }] 0]) / 2 }]
  lappend stretches [list $west $east]
}

proc txrs_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc txrs_bit {name} {
  if { [regexp {\[(\d+)\]} $name - bit] } {
    return $bit
  }
  return -1
}

# the bank of a cell, or -1
proc txrs_bank_of {inst} {
  upvar lane_bits lane_bits block block
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_bank(\d)\.} $name - bank] } {
    return $bank
  }
  if { [string match {u_host.write_data*} $name] } {
    return [expr { [txrs_bit $name] / $lane_bits }]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] } {
      foreach bterm [$net getBTerms] {
        if { [string match {host_data*} [$bterm getName]] } {
          return [expr { [txrs_bit [$bterm getName]] / $lane_bits }]
        }
      }
    }
  }
  return -1
}

set stragglers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed] } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set x [expr { double($x) / $dbu }]
  set y [expr { double($y) / $dbu }]
  set bank [txrs_bank_of $inst]
  if { $bank >= 0 } {
    lassign [lindex $stretches $bank] west east
    if { $x < $west || $x > $east || $y < $band_y0 } {
      lappend stragglers [list $inst $west $east]
    }
    continue
  }
  if { ![string match {u_*} $name] || [string match {u_clocks.u_lane_mux.*} $name] || \
       [string match {u_clocks.u_lane_test_mux.*} $name] } {
    continue
  }
  if { $y < $strip_y1 || ($x >= $column_x0 && $y < $east_y0) } {
    lappend stragglers [list $inst $band_x0 [expr { $band_x1 - 2.0 }]]
  }
}
foreach item $stragglers {
  set waiting([[lindex $item 0] getId]) 1
}

# The first pass pulls each cell towards its neighbours that are already in place, and the later passes let
# the moved cells settle among themselves. Scan pins are left out, because the chains are stitched afterwards.
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach item $stragglers {
    lassign $item inst west east
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SI SE} } {
        continue
      }
      set terms [$net getITerms]
      if { [llength $terms] > $fanout_limit } {
        continue
      }
      foreach other $terms {
        set other_inst [$other getInst]
        if { $other_inst eq $inst || ($pass == 0 && [info exists waiting([$other_inst getId])]) } {
          continue
        }
        lassign [txrs_pin_xy $other] other_x other_y
        set sum_x [expr { $sum_x + $other_x }]
        set sum_y [expr { $sum_y + $other_y }]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
        set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
        incr count
      }
    }
    if { $count == 0 } {
      continue
    }
    set to_x [expr { min(max($sum_x / $count / $dbu, $west), $east) }]
    set to_y [expr { min(max($sum_y / $count / $dbu, $band_y0 + 0.5), $band_y1 - 1.0) }]
    $inst setLocation [expr { round($to_x * $dbu) }] [expr { round($to_y * $dbu) }]
  }
}
puts "txrs stragglers: [llength $stragglers] cells moved back towards their neighbours"
