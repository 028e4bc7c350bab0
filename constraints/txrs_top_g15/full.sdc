# speed grade g15, full mode: the top's constraints with clk_dac_a at the grade's period of 666.67 ps, which the
# crossing bounds follow (specification, section Speed grade g15)
array set ::txrs_grade_period {clk_dac_a 666.67}
source [file join [file dirname [file dirname [file normalize [info script]]]] txrs_top full.sdc]
