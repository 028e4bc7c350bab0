foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
# The kit gives M8 and M9 no resistance, and the grid analysis stops without one (PSM-0021). The other layers
# keep the kit's values.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set level $::env(TXRS_LEVEL)
set mode $::env(TXRS_MODE)
if {$level eq "txrs_top"} {
  set ::txrs_mode $mode
} else {
  set ::txrs_lane_mode $mode
}
read_sdc $::env(TXRS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TXRS_SPEF)

set out $::env(TXRS_OUT)
file mkdir $out
set facts [open $out/facts.txt w]
puts $facts "level $level"
puts $facts "mode $mode"
puts $facts "corner $::env(TXRS_CORNER)"
puts $facts "supply_v $::env(TXRS_SUPPLY)"
puts $facts "constraints $::env(TXRS_SDC)"

# activity of one instance of the simulation, and the annotation count behind it
proc read_activity {scope file} {
  global facts
  read_saif -scope $scope $file
  set lines [split [capture_report report_activity_annotation] "\n"]
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> kind count]} {
      puts $facts "annotation $scope $kind $count"
    }
  }
}

proc capture_report {args} {
  set file [file join $::out report.tmp]
  {*}$args > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# lane level: each lane instance of the simulation in turn, the one of highest power for the grid
if {$level eq "txrs_lane"} {
  set highest ""
  set highest_total -1.0
  set lane_totals [open $out/lanes.txt w]
  foreach lane $::env(TXRS_LANES) {
    read_activity $::env(TXRS_SCOPE)/$lane $::env(TXRS_ACTIVITY)/$lane.saif
    report_power -digits 6 -format json > $out/power_$lane.json
    set channel [open $out/power_$lane.json r]
    set text [read $channel]
    close $channel
    if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> total]} {
      error "txrs power: no total in the report of $lane"
    }
    puts $lane_totals "$lane $total"
    if {$total > $highest_total} {
      set highest $lane
      set highest_total $total
    }
  }
  close $lane_totals
  puts $facts "grid_activity $highest"
  read_activity $::env(TXRS_SCOPE)/$highest $::env(TXRS_ACTIVITY)/$highest.saif
  set sources {-source_type FULL}
} else {
  read_activity $::env(TXRS_SCOPE) $::env(TXRS_ACTIVITY)/txrs_top.saif
  report_power -digits 6 -format json > $out/power_top.json
  set macros [get_cells -filter "ref_name == fakeregfile_128x64" *]
  set lanes [get_cells -filter "ref_name == txrs_lane" *]
  if {[llength $macros] != 16 || [llength $lanes] != 4} {
    error "txrs power: [llength $macros] FIFO macros and [llength $lanes] lanes found, 16 and 4 expected"
  }
  report_power -digits 6 -instances [concat $macros $lanes] -format json > $out/power_macros.json

  # The grid carries each lane at its own level's figure for the same activity, and each FIFO macro at its
  # Liberty figure plus the power that the requirements add for IR drop.
  set lane_power [open $::env(TXRS_LANE_POWER) r]
  set lane_lines [split [string trim [read $lane_power]] "\n"]
  close $lane_power
  foreach line $lane_lines {
    lassign $line lane watts
    set_pdnsim_inst_power -inst $lane -power $watts
    puts $facts "grid_power $lane $watts"
  }
  if {[llength $lane_lines] != 4} {
    error "txrs power: [llength $lane_lines] lane figures in $::env(TXRS_LANE_POWER), 4 expected"
  }
  set added [expr {$::env(TXRS_MACRO_MW) * 1e-3}]
  set channel [open $out/power_macros.json r]
  set text [read $channel]
  close $channel
  foreach macro $macros {
    set name [get_full_name $macro]
    if {![regexp "\"name\":\\s*\"[string map {. \\.} $name]\",\[^\}\]*\"total\":\\s*(\[-0-9.eE+\]+)" $text -> own]} {
      error "txrs power: no figure of $name in the instance report"
    }
    set_pdnsim_inst_power -inst $name -power [expr {$own + $added}]
    puts $facts "grid_power $name [expr {$own + $added}]"
  }
  set sources {}
}

# static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $::env(TXRS_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set options $sources
  if {$level eq "txrs_top"} {
    set options [list -vsrc $::env(TXRS_SOURCES_$net)]
  }
  analyze_power_grid -net $net {*}$options -voltage_file $out/$net.voltage.csv -error_file $out/$net.grid.rpt
  puts $facts "grid $net [file join $out $net.voltage.csv]"
}

close $facts
puts "txrs power: $level $mode $::env(TXRS_CORNER) written to $out"
