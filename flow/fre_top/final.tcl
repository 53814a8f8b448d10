# Top final checks and outputs

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route
set_clock_uncertainty -hold $macro_hold_margin [macro_clock_pins]
run_hook final
set reports [report_dir final]

# check the placement and the wires
check_placement -verbose
report_route_violations $results_dir/route/reports/drc.rpt

# save before extraction, which drops the router's patches
save_stage final

# give M8 and M9 the extraction rules' resistance
# The platform leaves the two power layers without one, which stops the
# power grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# report timing and the trees on extracted wires
annotate_extracted $results_dir/final/$design.spef
report_corner_timing $reports routed
report_setup_groups $reports $timing_groups
report_clock_balance $reports routed $clock_balance_corners
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss -include_internal_latency]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss -include_internal_latency]
report_utilisation $reports
report_design_area

# analyse the static drop on the grid
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss
}
