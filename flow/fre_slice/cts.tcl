# Slice clock tree

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage place
run_hook cts
set reports [report_dir cts]

# build the tree
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# restitch the chains by clock leaf
# The placement stitches by location alone, so neighbours in a chain often sit
# under different clock gates, and on-chip variation on their separate branches
# left about 6,000 shift paths short of hold. Neighbours on one leaf share their
# whole clock path.
stitch_scan_chains [scan_chain_ports] $reset_ports $scan_chain_limit $reports/scan_chains.rpt order_strip_by_leaf
puts "scan: [remove_unloaded_buffers] buffers without loads removed after the restitch"
global_connect

set ::clock_tree_built 1
read_sdc $sdc_file

# add the SRAMs' hold margin at their clock pins
# An uncertainty on a pin replaces the clock's own, so the SRAM inputs end
# at least macro_hold_margin past the sign-off check.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $macro_hold_margin $macro_clock_pins

# repair timing on the propagated clock
estimate_parasitics -placement
repair_timing -setup

# repair hold with the delay cells
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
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
