# fre_slice scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable high so that the chains are timed at the shift clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fre_slice.sdc]
