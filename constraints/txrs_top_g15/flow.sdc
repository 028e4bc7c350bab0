# speed grade g15, for the timing ECO: the top's flow constraints (scan_en and scan_mode left free, so that
# repair also sees the shift paths) with clk_dac_a at the grade's period of 666.67 ps
array set ::txrs_grade_period {clk_dac_a 666.67}
source [file join [file dirname [file dirname [file normalize [info script]]]] txrs_top flow.sdc]
