proc txrs_env {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc txrs_snap_down {value step} {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc txrs_snap_up {value step} {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

proc txrs_snap_near {value step} {
  return [expr { round($value / $step) * $step }]
}

proc txrs_master {name} {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "txrs floorplan: master $name is not loaded"
  }
  return $master
}

proc txrs_site_size {} {
  set site_name [txrs_env PLACE_SITE asap7sc7p5t]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if { $site ne "NULL" } {
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      return [list $site_name \
        [expr { double([$site getWidth]) / $dbu }] \
        [expr { double([$site getHeight]) / $dbu }]]
    }
  }
  error "txrs floorplan: site $site_name not found"
}

proc txrs_lane_grid {} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set site [expr { round([lindex [txrs_site_size] 1] * $dbu) }]
  set pitch [[$tech findLayer [txrs_env TXRS_PIN_LAYER_VERTICAL M5]] getPitch]
  set a $site
  set b $pitch
  while { $b != 0 } {
    set t [expr { $a % $b }]
    set a $b
    set b $t
  }
  return [expr { double($site / $a * $pitch) / $dbu }]
}

# every box is {x0 y0 x1 y1} in microns
proc txrs_top_geometry {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [txrs_site_size] site_name site_width row_height
  set x_grid [expr { 2 * $site_width }]

  set lane [txrs_master [txrs_env TXRS_LANE_MASTER txrs_lane]]
  set macro [txrs_master [txrs_env TXRS_FIFO_MACRO fakeregfile_128x64]]
  set lane_width [expr { double([$lane getWidth]) / $dbu }]
  set lane_height [expr { double([$lane getHeight]) / $dbu }]
  set macro_width [expr { double([$macro getWidth]) / $dbu }]
  set macro_height [expr { double([$macro getHeight]) / $dbu }]

  # plan sizes, snapped to sites and rows
  set margin [txrs_snap_near [txrs_env TXRS_CORE_MARGIN 1.08] [expr { 4 * $row_height }]]
  set lane_gap [txrs_snap_near [txrs_env TXRS_LANE_GAP 2.0] $x_grid]
  set clock_channel [txrs_snap_near [txrs_env TXRS_CLOCK_CHANNEL 5.0] $x_grid]
  set dac_strip [txrs_snap_near [txrs_env TXRS_DAC_STRIP 2.0] $row_height]
  set route_channel [txrs_snap_near [txrs_env TXRS_ROUTE_CHANNEL 6.0] $row_height]
  set pin_channel [txrs_snap_near [txrs_env TXRS_PIN_CHANNEL 8.64] $x_grid]
  set band_height [txrs_snap_up [expr { $macro_height + [txrs_env TXRS_BAND_MARGIN 7.0] }] $row_height]
  set aspect [txrs_env TXRS_ASPECT 1.5]
  set keepout_x_fraction [expr { 1.0 / 8 }]
  set keepout_y_fraction [expr { 1.0 / 3 }]

  # lanes sit on sites and on the tracks of their pin layer, so their pins and the ports below them line up
  set lane_grid [txrs_lane_grid]
  set lane_pitch [txrs_snap_near [expr { $lane_width + $lane_gap }] $lane_grid]
  set lane_gap [expr { $lane_pitch - $lane_width }]

  # die from whichever of width and height binds
  set lane_span [expr { 3 * $lane_pitch + $lane_width }]
  set width_need [expr { ($margin + $lane_span + $clock_channel) / (1.0 - $keepout_x_fraction) }]
  set height_need [expr { 2 * $margin + $dac_strip + $lane_height + $route_channel + $band_height }]
  set die_width [txrs_snap_up [expr { max($width_need, $aspect * $height_need) }] $x_grid]
  set die_height [txrs_snap_up [expr { max($height_need, $die_width / $aspect) }] $row_height]
  set core [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
  lassign $core core_x0 core_y0 core_x1 core_y1

  set keepout_x0 [txrs_snap_down [expr { $die_width * (1.0 - $keepout_x_fraction) }] $x_grid]
  set keepout_y1 [expr { $core_y0 + [txrs_snap_up [expr { $die_height * $keepout_y_fraction - $core_y0 }] $row_height] }]
  set keepout [list $keepout_x0 0.0 $die_width $keepout_y1]

  # width left over when the height binds goes into a placeable west column
  set lane_x0 [expr { max([txrs_snap_down [expr { $keepout_x0 - $clock_channel - $lane_span }] $lane_grid],
                           [txrs_snap_up $core_x0 $lane_grid]) }]
  set west_column [expr { $lane_x0 - $core_x0 }]
  set lane_y0 [expr { $core_y0 + $dac_strip }]
  set lane_y1 [expr { $lane_y0 + $lane_height }]
  set lanes {}
  for { set index 0 } { $index < 4 } { incr index } {
    set x [expr { $lane_x0 + $index * $lane_pitch }]
    lappend lanes [list $x $lane_y0 [expr { $x + $lane_width }] $lane_y1]
  }
  set lanes_x1 [lindex $lanes 3 2]

  # height left over when the width binds goes into the band, below the macros
  set band_y0 [expr { $core_y0 + [txrs_snap_up [expr { $lane_y1 + $route_channel - $core_y0 }] $row_height] }]
  set band [list $core_x0 $band_y0 $core_x1 $core_y1]

  # Banks 0 and 3 are centred over their lanes. Banks 1 and 2 are pushed apart as far as each macro's centre
  # stays above its own lane, which gives the middle gap the room that the NCO needs.
  # The two middle macros of a bank stand back to back with a small gap, so that each can be moved by up to half
  # an M5 pitch to centre its pins between M5 tracks (see the macro placement).
  set back_gap [txrs_env TXRS_MACRO_BACK_GAP 0.048]
  set bank_width [expr { 4 * $macro_width + 2 * $pin_channel + $back_gap }]
  if { $bank_width > $lane_width + $lane_gap } {
    error "txrs floorplan: a bank ($bank_width um) is wider than a lane pitch"
  }
  set bank_xs {}
  for { set index 0 } { $index < 4 } { incr index } {
    lassign [lindex $lanes $index] x0 - x1 -
    switch $index {
      1 { lappend bank_xs [txrs_snap_up [expr { $x0 - $macro_width / 2 }] $x_grid] }
      2 { lappend bank_xs [txrs_snap_down [expr { $x1 + $macro_width / 2 - $bank_width }] $x_grid] }
      default { lappend bank_xs [txrs_snap_near [expr { ($x0 + $x1 - $bank_width) / 2 }] $x_grid] }
    }
  }
  set banks {}
  set macros {}
  set macro_y [expr { $core_y1 - $macro_height }]
  for { set index 0 } { $index < 4 } { incr index } {
    set bank_x [lindex $bank_xs $index]
    lappend banks [list $bank_x $macro_y [expr { $bank_x + $bank_width }] $core_y1]
    for { set ram 0 } { $ram < 4 } { incr ram } {
      set pair_x [expr { $bank_x + ($ram / 2) * (2 * $macro_width + $pin_channel + $back_gap) }]
      if { $ram % 2 == 0 } {
        lappend macros [list $index $ram MY $pair_x $macro_y]
      } else {
        lappend macros [list $index $ram R0 [expr { $pair_x + $macro_width + $pin_channel }] $macro_y]
      }
    }
  }

  # plain channels are kept between zero and 10 um wide
  set channels [dict create lane_gap $lane_gap clock_channel [expr { $keepout_x0 - $lanes_x1 }] \
    dac_strip $dac_strip route_channel [expr { $band_y0 - $lane_y1 }]]
  dict for {name width} $channels {
    if { $width <= 0 || $width > 10.0 } {
      error [format "txrs floorplan: %s is %.3f um wide" $name $width]
    }
  }

  set column [list $keepout_x0 $keepout_y1 $core_x1 $band_y0]
  set west [list $core_x0 $core_y0 $lane_x0 $band_y0]

  return [dict create \
    site $site_name site_width $site_width row_height $row_height \
    die [list 0.0 0.0 $die_width $die_height] core $core \
    lane_width $lane_width lane_height $lane_height \
    macro_width $macro_width macro_height $macro_height \
    {*}$channels pin_channel $pin_channel band_height [expr { $core_y1 - $band_y0 }] \
    west_column $west_column keepout $keepout lanes $lanes banks $banks macros $macros \
    band $band column $column west $west \
    strip [list $lane_x0 $core_y0 $keepout_x0 $lane_y0] \
    east_channel [list $lanes_x1 $core_y0 $keepout_x0 $lane_y1] \
    route [list $lane_x0 $lane_y1 $keepout_x0 $band_y0]]
}

proc txrs_box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr { max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0) }]
}
