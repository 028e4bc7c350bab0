# After detailed routing, the nets that the router's report still names in a short or spacing fault lose their
# wires and are routed again on their global guides, once. In the first routed runs the faults were at the FIFO
# macros' pins and at the lanes' edges, where a net's first route had boxed itself in against a block.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  error "txrs route repair: no router report $report"
}
set block [ord::get_db_block]
set names {}
set channel [open $report]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*srcs:(.*)$} $line - sources] } {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if { $name ni {VDD VSS} } {
        lappend names $name
      }
    }
  }
}
close $channel
set names [lsort -unique $names]
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "txrs route repair: [llength $names] nets named in the router's report, $cleared wires cleared and routed again"
if { $cleared > 0 } {
  detailed_route -output_drc $report -or_seed 1 -droute_end_iter 64 -verbose 1
}
