# One mode's constraints resolved on the routed and extracted layout at one corner, for hand-off. Each port
# budget counts from the register pin nearest the mean clock arrival of its domain, which differs by corner,
# so the parasitics are read ahead of the constraints.
foreach lib $::env(TXRS_LIBS) {
  read_liberty $lib
}
read_db $::env(TXRS_ODB)
read_spef $::env(TXRS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TXRS_SDC)
write_sdc -no_timestamp $::env(TXRS_OUT)
