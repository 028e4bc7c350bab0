# A fresh global route of a routed database, with the top's layer adjustments, for its congestion report.
# The stored routes are cleared first, so the report shows where the placement crowds the routing.
read_db $::env(TXRS_ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net clearGuides
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(TXRS_ROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(TXRS_OUT)
