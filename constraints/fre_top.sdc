# fre_top ports, crossings and margins

set clk_period [get_property [get_clocks clk] period]
set tb_clk_period [get_property [get_clocks tb_clk] period]

# propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# slews given to the parser's and lookup's owners: every output within 80 ps,
# and every port of the lookup interface (out_*) within 50 ps
set_max_transition 80 [all_outputs]
set_max_transition 50 [get_ports out_*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set timebase [at_mean_arrival tb_clk]

# parser interface, west edge
set parser_inputs [get_ports {in_valid in_data*}]
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] $parser_inputs
set_input_delay {*}$core -min 0 $parser_inputs
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# lookup interface, east edge
set lookup_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# test ports
# Every chain shifts on the core clock but the last, which is the timebase chain.
set timebase_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set timebase_scan_input [get_ports "scan_in\[$timebase_chain\]"]
set timebase_scan_output [get_ports "scan_out\[$timebase_chain\]"]
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_mode scan_in[*]}] $timebase_scan_input]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] $timebase_scan_output]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$timebase -max [expr {0.40 * $tb_clk_period}] $timebase_scan_input
set_input_delay {*}$timebase -min 0 $timebase_scan_input
set_output_delay {*}$timebase -max [expr {0.40 * $tb_clk_period}] $timebase_scan_output
set_output_delay {*}$timebase -min 0 $timebase_scan_output

# reset inputs
# Both resets are asynchronous and enter two-flop synchronisers, so bound them to one core period and drop their hold checks.
set_max_delay 735.3 -ignore_clock_latency -from [get_ports {rst_n tb_rst_n}]
set_false_path -hold -from [get_ports {rst_n tb_rst_n}]

# timebase to core crossing
# The microsecond flag enters the core through a two-flop synchroniser, so bound it to one core period and drop its hold check.
set_max_delay 735.3 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]
