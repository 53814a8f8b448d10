# fre_top functional mode, ECO revision

create_clock -name clk -period 709.22 [get_ports clk]
set_clock_uncertainty -setup 22.06 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name tb_clk -period 10000 [get_ports tb_clk]
set_clock_uncertainty -setup 300 [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

# Hold scan enable and test mode low: no shift paths, and resets pass through their synchronisers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] fre_top.sdc]

# reset inputs and timebase to core crossing at the ECO period
# The port file bounds both to one base period. These bounds take the place of those, at one ECO period.
set_max_delay 709.22 -ignore_clock_latency -from [get_ports {rst_n tb_rst_n}]
set_max_delay 709.22 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
