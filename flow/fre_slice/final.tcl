# Slice final checks and outputs

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $macro_hold_margin $macro_clock_pins
run_hook final
set reports [report_dir final]

# check the placement and the wires
check_placement -verbose
report_route_violations $results_dir/route/reports/drc.rpt

# save before extraction, which drops the router's patches
save_stage final

# report timing and the tree on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $results_dir/final/$design.spef
write_spef $spef_file
foreach corner {ss ff} {
  read_spef -corner $corner $spef_file
}
report_corner_timing $reports routed

# report slew and load against their limits
report_check_types -max_slew -max_capacitance > $reports/limits.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/limits.rpt
puts "timing: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
report_setup_groups $reports $timing_groups
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss]
report_clock_arrivals $reports
report_utilisation $reports
report_design_area
