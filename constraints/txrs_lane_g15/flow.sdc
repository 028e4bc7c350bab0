# speed grade g15, for the timing ECO: the lane's flow constraints (scan_en left free, so that repair also sees
# the shift paths) with clk_lane at the grade's full-rate period of 666.67 ps
set ::txrs_lane_full_period 666.67
source [file join [file dirname [file dirname [file normalize [info script]]]] txrs_lane flow.sdc]
