proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS]

# libraries, first Vt first and macros last
foreach lib [setting SYNTH_LIBERTY] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# sources
set rtl_args [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_args -blackbox $box
  }
}
read_rtl {*}$rtl_args [setting SYNTH_SOURCES]

# The sign-off rtl check pairs registers by name, so none may be merged, dropped
# for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules keep their names on the cells of the flat netlist, so that the floorplan can fence whole units.
# Logic is still optimized across their borders.
if {[info exists ::env(SYNTH_MODULE_NAMES)] && $::env(SYNTH_MODULE_NAMES)} {
  set_keep_hierarchy -all -across
}

link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# The layout estimate takes no derate from the constraints, so the 5% on-chip variation that sign-off
# applies is given to it here, with any share of the period kept free for wires across the die.
set figures [list derate [setting SYNTH_DERATE]]
if {[info exists ::env(SYNTH_DIE_MARGIN)] && $::env(SYNTH_DIE_MARGIN) ne ""} {
  lappend figures margin_die $::env(SYNTH_DIE_MARGIN)
}
set_layout_estimate -figures $figures

# An always-enabled gate would otherwise be folded into its clock net.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# The inner stages guide the equivalence checker and leave the netlist as it is.
set stage_args {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  lappend stage_args -stages $::env(SYNTH_STAGES)
}
synthesize -effort high {*}$stage_args

# reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 10 > $reports/paths.txt
report_estimate > $reports/estimate.txt

write_netlist -flat [setting SYNTH_NETLIST]
