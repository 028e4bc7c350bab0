# one mode and one corner of the top, with every lane copy read flat from its own netlist and SPEF
set mode $::env(TXRS_MODE)
set constraints $::env(TXRS_FLAT_CONSTRAINTS)
set out $::env(TXRS_OUT)
file mkdir $out

# netlists
foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TXRS_LANE_NETLIST)
read_verilog $::env(TXRS_TOP_NETLIST)
link_design txrs_top

# lane copies
set copies [lsort [lmap cell [get_cells -filter "ref_name == txrs_lane" *] { get_full_name $cell }]]
if {$copies ne [lsort $::env(TXRS_LANES)]} {
  error "flat: the lane copies are '$copies', not '$::env(TXRS_LANES)'"
}

# The SDC asks for clock arrivals while it is read, so the parasitics are read ahead of it. They are read
# again after it, because the timer keeps the nets it reduced then and a later load would not reach them.
proc read_parasitics {} {
  read_spef $::env(TXRS_TOP_SPEF)
  foreach lane $::env(TXRS_LANES) {
    read_spef -path $lane $::env(TXRS_LANE_SPEF)
  }
}
read_parasitics

# constraints of the top alone, with clocks as the layout has them
if {$::env(TXRS_CLOCKS) ni {propagated ideal}} {
  error "flat: clocks must be propagated or ideal, not '$::env(TXRS_CLOCKS)'"
}
set propagated [expr {$::env(TXRS_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc [file join $::env(TXRS_CONSTRAINTS) $constraints $mode.sdc]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# printed output of a report command
proc captured {command} {
  with_output_to_variable text { uplevel #0 $command }
  return [string trim $text]
}

set report [open $out/report.txt w]
puts $report "== session"
puts $report "mode $mode"
puts $report "corner $::env(TXRS_CORNER)"
puts $report "clocks $::env(TXRS_CLOCKS)"
puts $report "constraints $constraints"
puts $report "top_netlist $::env(TXRS_TOP_NETLIST)"
puts $report "top_spef $::env(TXRS_TOP_SPEF)"
puts $report "lane_netlist $::env(TXRS_LANE_NETLIST)"
puts $report "lane_spef $::env(TXRS_LANE_SPEF)"
puts $report "lanes $::env(TXRS_LANES)"
puts $report "instances [llength [get_cells -hierarchical *]]"

# parasitics
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
puts $report "== parasitics"
puts $report [captured {report_parasitic_annotation}]

# slack
puts $report "== setup"
puts $report [captured {report_wns -max -digits 2}]
puts $report [captured {report_tns -max -digits 2}]
puts $report [captured {report_worst_slack -max -digits 2}]
puts $report "== hold"
puts $report [captured {report_wns -min -digits 2}]
puts $report [captured {report_tns -min -digits 2}]
puts $report [captured {report_worst_slack -min -digits 2}]

# worst paths
report_checks -path_delay max -group_path_count 20 -format end > $out/paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 2 >> $out/paths.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 2 >> $out/paths.txt
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  -min_pulse_width -digits 2 > $out/check_types.txt

# unconstrained endpoints and other gaps in the constraints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set unconstrained 0
set stream [open $out/unconstrained.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $stream
puts $report "== unconstrained"
puts $report "unconstrained endpoints $unconstrained"
check_setup -verbose > $out/check_setup.txt
puts $report "== check_setup"
set stream [open $out/check_setup.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^Warning: } $line]} {
    puts $report $line
  }
}
close $stream

# Clock sinks of the functional modes, always with propagated clocks. Each sink line holds a register or
# macro clock pin and the early and late arrival of the clock's active edge there, in ps.
if {$mode in {full reduced}} {
  if {!$propagated} {
    set_propagated_clock [all_clocks]
  }
  set memories [lmap cell [get_lib_cells -quiet -filter "is_memory" */*] { get_name $cell }]
  array unset macro
  set macro_pins {}
  foreach memory $memories {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $memory" *] {
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        lappend macro_pins $pin
        set macro([get_full_name $pin]) 1
      }
    }
  }

  # The lane clock starts at the output of the glitch-free mux. The mux's own flops sit ahead of it on the
  # DAC clock, and they are written as 'ahead' lines, apart from the sinks.
  set lane_root [txrs_leaf_pin u_clocks/u_lane_mux/u_nand/Y]
  array unset behind
  foreach pin [get_fanout -from $lane_root -flat] {
    set behind([get_full_name $pin]) 1
  }

  foreach {role clock} [list lane $::txrs_lane_clock host clk_host] {
    array unset falling
    foreach pin [all_registers -fall_clock $clock -clock_pins] {
      set falling([get_full_name $pin]) 1
    }
    set sinks [open $out/sinks_$role.txt w]
    puts $sinks "clock $clock"
    with_output_to_variable text { report_arrival -digits 3 [get_ports $clock] }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late]
        || ![regexp "\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $text -> fall_early fall_late]} {
      error "flat: no arrival of $clock at its port in: $text"
    }
    puts $sinks "port rise $early $late"
    puts $sinks "port fall $fall_early $fall_late"

    array unset seen
    set count 0
    foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
      set name [get_full_name $pin]
      if {[info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      if {$clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
        continue
      }
      set kind [expr {[info exists macro($name)] ? "macro" : "register"}]
      set edge [expr {[info exists falling($name)] ? "fall" : "rise"}]
      set mark [expr {$edge eq "fall" ? "v" : "\\^"}]
      with_output_to_variable text { report_arrival -digits 3 $pin }
      if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "flat: no arrival of $clock at $name in: $text"
      }
      # an inverted clock reaches the pin as a fall
      set early [expr {$rise_early ne "---" ? $rise_early : $fall_early}]
      set late [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "flat: unreadable arrival of $clock at $name in: $text"
      }
      set line [expr {$role eq "lane" && ![info exists behind($name)] ? "ahead" : "sink"}]
      puts $sinks "$line $name $kind $edge $early $late"
      incr count
    }
    puts $sinks "pins $count"
    close $sinks

    puts $report "== clock $role"
    puts $report "clock $clock pins $count"
    puts $report [captured {report_clock_latency -clock $clock -digits 3}]
    puts $report [captured {report_clock_skew -clock $clock -digits 3}]
  }
}

puts $report "== end"
close $report
