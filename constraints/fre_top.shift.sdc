# fre_top scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name tb_clk -period 10000 [get_ports tb_clk]
set_clock_uncertainty -setup 300 [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

# hold scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] fre_top.sdc]
