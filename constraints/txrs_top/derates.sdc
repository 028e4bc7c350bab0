# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO macros have a typical view only, so their own delays carry 10% each way and, in the sign-off modes,
# their setup and hold times 10% more. A check takes its derate from -cell_check alone, early or late. The flow
# mode, and the top's layout flow and the 1.0 top's own hold ECO through TXRS_MACRO_CHECK_DERATE=0, leave the
# check derate out, so that the released top that every later ECO starts from is rebuilt unchanged.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {$::txrs_mode ne "flow" && !([info exists ::env(TXRS_MACRO_CHECK_DERATE)] && !$::env(TXRS_MACRO_CHECK_DERATE))} {
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
}
