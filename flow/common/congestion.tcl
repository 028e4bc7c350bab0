# The routing demand of a routed database's placement, with the top's layer adjustments: every signal net's
# wires and stored routes are dropped in memory (the database on disk is not written), and the placement is
# routed globally afresh. A global route over the stored wires routes nothing and reports the congestion markers
# that the database keeps from its last route, which are not the placement's.
read_db $::env(TXRS_ODB)
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
  $net clearGuides
}
puts "txrs congestion: wires of $dropped nets dropped"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(TXRS_ROUTE_TCL)
set routable [check_routability -allow_congestion -report_file $::env(TXRS_OUT)]
puts "txrs congestion: routable $routable"
