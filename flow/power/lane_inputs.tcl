foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
set ::txrs_mode $::env(TXRS_MODE)
read_sdc $::env(TXRS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TXRS_SPEF)

set output [open $::env(TXRS_OUT) w]
set report [file join [file dirname $::env(TXRS_OUT)] report.tmp]

foreach lane $::env(TXRS_LANES) {
  set pins [get_pins -filter "direction == input" $lane/*]
  if {[llength $pins] == 0} {
    error "txrs lane inputs: no input pins of $lane"
  }

  # the lane clock at the lane's pin: the capture path of a hold check ends there at the late arrival
  report_checks -to [get_pins $lane/rd_valid] -path_delay min -format full_clock_expanded > $report
  set channel [open $report r]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*\[-0-9.\]+\\s+(\[-0-9.\]+) \\^ [string map {. \\.} $lane]/clk_lane " $text -> clock]} {
    error "txrs lane inputs: no clock arrival at $lane/clk_lane"
  }
  puts $output "clock $lane $clock"

  # latest arrival at every input pin, as the end report gives it
  report_checks -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $report
  set channel [open $report r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) \(txrs_lane\)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin arrival]} {
      puts $output "pin $pin $arrival"
    }
  }
  close $channel
}
file delete $report
close $output
puts "txrs lane inputs: [llength $::env(TXRS_LANES)] lanes written to $::env(TXRS_OUT)"
