# Slice clock tree

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage place
run_hook cts
set reports [report_dir cts]

# build the tree
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set ::clock_tree_built 1
read_sdc $sdc_file

# add the SRAMs' hold margin at their clock pins
# An uncertainty on a pin replaces the clock's own, so the SRAM inputs end
# at least macro_hold_margin past the sign-off check.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $macro_hold_margin $macro_clock_pins

# repair timing on the propagated clock
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report the tree and timing
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss]
report_setup_timing $reports
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/hold_ff.rpt
report_hold_timing $reports
report_clock_arrivals $reports
report_utilisation $reports

save_stage cts
