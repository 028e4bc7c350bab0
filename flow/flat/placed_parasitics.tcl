# netlist and estimated wire parasitics of a placed level, for flat timing ahead of routing
foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
source [file join [file dirname [info script]] .. common parasitics.tcl]

estimate_parasitics -placement -spef_file $::env(TXRS_SPEF)
write_verilog $::env(TXRS_NETLIST)
