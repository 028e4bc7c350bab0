# The grade's top ECO times the full mode with this file, not with the sign-off constraints alone: it sources
# constraints/txrs_top_g15/full.sdc and then asks the scan outputs for more time than those constraints give.
#
# Reason. The scan outputs carry nothing in the full mode, and the constraints give each 20 ps outside against
# the register at the mean clock arrival of its chain's clock. The ECO and sign-off time the top with the lanes as
# views, where that register is one of the top's; the flat sessions (make g15-flat) see the lanes' registers too,
# and there the reference register lies in lane 1, whose early clock parts from the launch near the root. On ECO
# 3's top that took scan_out[2] from -3.8 ps by the flow's extraction at the top to -27.4 ps flat, after the ECO
# had upsized NCO gates on the net of its buffer chain. The ECO therefore gives the scan outputs 10 ps more
# outside: with its 3 ps of setup margin that kept scan_out[2] at +4.3 ps at the top by the flow's extraction,
# which the 23.6 ps between the two readings takes to about -19 ps flat, within the -25.15 ps that ECO 2's top
# gave. The whole gap (25 ps) drew the ECO's rounds from the top's own worst path, which then met sign-off by 2.0
# ps against 2.7 ps on ECO 2's top. Sign-off and the flat sessions read the constraints unchanged.
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints txrs_top_g15 full.sdc]

set txrs_eco_scan_output_margin 10.0
foreach port [get_ports -quiet -filter "direction == output" scan_out*] {
  set clock [txrs_chain_clock $port]
  if {$clock eq ""} {
    error "txrs g15 eco: scan port [get_full_name $port] is on no chain"
  }
  set_output_delay {*}[at_mean_arrival $clock] -max [expr {20.0 + $txrs_eco_scan_output_margin}] $port
}
