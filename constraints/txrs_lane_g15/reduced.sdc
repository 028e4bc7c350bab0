# speed grade g15, reduced mode: the lane's constraints with clk_lane at the grade's full-rate period of 666.67 ps
# where the mode runs it from clk_dac_a (specification, section Speed grade g15)
set ::txrs_lane_full_period 666.67
source [file join [file dirname [file dirname [file normalize [info script]]]] txrs_lane reduced.sdc]
