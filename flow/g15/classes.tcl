# Every endpoint that misses setup or hold on a routed database, with its start, clocks and slack, one mode and
# one corner a session, for the grade's violation classes (scripts/g15_classes.py)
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
# the worst slack comes in seconds, a path end's slack in the libraries' unit of time (ps)
puts $out "# $::env(TXRS_LABEL)"
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  puts $out [format "worst\t%s\t%.2f" $check [expr { $worst * 1e12 }]]
  set count 0
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr { $start_clock eq "" ? "-" : [get_name $start_clock] }]
    set end_clock [expr { $end_clock eq "" ? "-" : [get_name $end_clock] }]
    puts $out [format "path\t%s\t%.2f\t%s\t%s\t%s\t%s" $check [get_property $path_end slack] \
      $start $end $start_clock $end_clock]
    incr count
  }
  puts $out "count\t$check\t$count"
}
puts $out "end"
close $out
