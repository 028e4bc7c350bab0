# slack of the paths that ECO 1 touches or sits beside, on a routed top with its extracted wires, one mode and
# one corner a session
foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
set ::clock_tree_built 1
read_sdc $::env(TXRS_SDC)
source [file join [file dirname [info script]] .. common parasitics.tcl]
read_spef $::env(TXRS_SPEF)
set_propagated_clock [all_clocks]

set report [open $::env(TXRS_REPORT) w]
foreach {label pins} {
  take {u_fifo.take_armed*/D u_bank*.take_armed*/D}
  read_enable {u_bank*.u_ram*.u_macro/ren_in}
} {
  foreach {check min_max} {setup max hold min} {
    set worst 1e30
    foreach pin [get_pins $pins] {
      set slack [get_property $pin [expr { $min_max eq "max" ? "slack_max" : "slack_min" }]]
      if { $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst >= 1e29 } {
      error "eco1 paths: no slack at $pins"
    }
    puts $report [format "%s %s %s %.2f ps over %d pins" $label $check $::env(TXRS_LABEL) $worst [llength [get_pins $pins]]]
  }
}
close $report
