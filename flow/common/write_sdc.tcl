# one mode's constraints resolved on the routed layout, for hand-off
foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
set ::clock_tree_built 1
read_sdc $::env(TXRS_SDC)
write_sdc -no_timestamp $::env(TXRS_OUT)
