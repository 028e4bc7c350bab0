# Hold buffers on the DAC outputs that the fast corner does not need, one mode a session.
# For each port the chain of hold buffers in front of it is followed back, and the delay that each adds is
# taken from the port's shortest path: from its input to the next pin after its output.
foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
set ::clock_tree_built 1
read_sdc $::env(TXRS_SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]
read_spef $::env(TXRS_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(TXRS_OUT) w]
set ports 0
foreach port [get_ports dac_*] {
  set name [get_full_name $port]
  set path [find_timing_paths -to $port -path_delay min]
  if { [llength $path] != 1 } {
    error "txrs eco: no shortest path to $name"
  }
  set slack [get_property $path slack]

  # pin and arrival of each point, from the start of the path
  set pins {}
  set arrivals {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [$point pin]]
    lappend arrivals [get_property $point arrival]
  }

  set buffers {}
  for { set index 0 } { $index < [llength $pins] - 2 } { incr index } {
    set pin [lindex $pins $index]
    if { ![regexp {^(hold[0-9]+)/A$} $pin - instance] } {
      continue
    }
    if { [lindex $pins [expr { $index + 1 }]] ne "$instance/Y" } {
      error "txrs eco: $instance on the path to $name is not passed from A to Y"
    }
    set delay [expr { [lindex $arrivals [expr { $index + 2 }]] - [lindex $arrivals $index] }]
    lappend buffers [list $instance [format %.2f $delay]]
  }
  puts $out "$name [format %.2f $slack] $buffers"
  incr ports
}
close $out
if { $ports == 0 } {
  error "txrs eco: no DAC output port found"
}
puts "txrs eco: $ports DAC ports read in mode [file rootname [file tail $::env(TXRS_SDC)]]"

# Shift-mode hold at the scan ports and on the chains. The flow's hold repair runs in the full mode, where the
# scan ports are timed from clk_dac_a, so in shift the chain heads in the lanes and a few chain links were left
# short. Every endpoint under the margin is listed with its slack, for the apply step to pad.
if { [info exists ::env(TXRS_ECO_ENDPOINTS)] && $::env(TXRS_ECO_ENDPOINTS) ne "" } {
  set margin [expr { double($::env(TXRS_ECO_ENDPOINT_MARGIN)) }]
  set listing [open $::env(TXRS_ECO_ENDPOINTS) w]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    puts $listing "[get_full_name $pin] [format %.2f [get_property $path slack]] $start"
    incr count
  }
  close $listing
  puts "txrs eco: $count hold endpoints under [format %.1f $margin] ps in mode [file rootname [file tail $::env(TXRS_SDC)]]"
}
