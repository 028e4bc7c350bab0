# clock tree and later repair
# The tree is built of SLVT buffers, as the plan allows: an LVT tree reached 609 to 656 ps of insertion at the
# slow corner with the lanes' own 237 ps, against the specification's 650 ps, and an SLVT one 454 to 498 ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# No hold margin in the flow's repairs: they time both corners in one session and pad more than the fast
# corner needs (the ECO stage later found 63 ps and more at the DAC outputs). After global routing about 5,500
# hold buffers went into the band, and with a 10 ps margin the band beside bank 1 was left 214 tracks over
# capacity, with none 4 (runs top_25 and top_27). The ECO stage pads the shift mode's chain heads, timed one
# corner a session.
export HOLD_SLACK_MARGIN = 0

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl

# detailed routing: the nets left in faults are routed again once
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
