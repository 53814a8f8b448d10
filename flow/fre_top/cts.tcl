# Top clock tree

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage place
run_hook cts
set reports [report_dir cts]

# build the trees of clk and tb_clk
# The slices' clock pins are sinks with the insertion delay of their timing
# views, so the tree builder balances the top's registers against them.
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set ::clock_tree_built 1
read_sdc $sdc_file

# repair timing on the propagated clock
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report the trees and timing
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss -include_internal_latency]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss -include_internal_latency]
report_setup_timing $reports
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/hold_ff.rpt
report_utilisation $reports

save_stage cts
