# The swap replaces each flop by a new instance, so the fence is drawn after it, or its group loses the flops.
source [file join [file dirname [info script]] ../common/scan_swap.tcl]
source [file join [file dirname [info script]] regions.tcl]
