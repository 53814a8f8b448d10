# Top timing ECO

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco round.tcl]
set ::clock_tree_built 1
open_eco_base
set_clock_uncertainty -hold $macro_hold_margin [macro_clock_pins]
set eco_setup_options {}
run_hook eco
set reports [report_dir eco]

# time the base at the new period, on the ECO slice's views
report_corner_timing $reports base
report_setup_groups $reports $timing_groups
file rename -force $reports/setup_groups.rpt $reports/setup_groups_base.rpt
report_endpoint_counts base
report_clock_balance $reports base $clock_balance_corners
set base_cells [placement_snapshot]

# repair setup on the base wires
# Setup is repaired to zero on the flow's extraction, except for the two
# classes of path that sign-off read later than the flow on the base. Each
# class is repaired to its own margin, and its constraint is set back
# once setup is repaired.
set eco_setup_margin 0
remove_fillers
global_route -start_incremental

# Sign-off times the parser inputs from a later mean clock arrival, and
# read them up to 15.7 ps later than the flow, so they are repaired against
# a later input delay.
set parser_input_margin 16
set parser_input_delay [expr {0.45 * $clk_period}]
set_input_delay -max [expr {$parser_input_delay + $parser_input_margin}] {*}$core $parser_inputs

# Sign-off read the spine broadcast to the slices up to 4.7 ps slower where
# the flow leaves it under 20 ps, so the slices' clock pins take 5 ps more
# than the constraints' 22.06 ps of setup uncertainty.
set slice_input_uncertainty [expr {22.06 + 5}]
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fre_slice"] -filter "is_clock"]
set_clock_uncertainty -setup $slice_input_uncertainty $slice_clock_pins
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options

# trade hold delay for setup on the paths that are still late
# The base's hold repair left delay cells on short port paths that now miss
# setup while they meet hold by 40 ps or more at FF.
unset_dont_use [get_lib_cells $hold_cells]
trade_hold_cells $eco_setup_margin $hold_margin

# set the constraints back
set_input_delay -max $parser_input_delay {*}$core $parser_inputs
unset_clock_uncertainty -setup $slice_clock_pins

# repair hold where it misses
# Hold is repaired to just under zero, so that only the ends that miss get delay cells.
set eco_hold_margin -0.01
repair_timing -hold -hold_margin $eco_hold_margin

# bar the delay cells again before the slew repair
# Left free, the repair sized a slice output's repeater down to an HB1.
set_dont_use [get_lib_cells $hold_cells]
repair_design

# legalise the new and resized cells alone
set locked [lock_unchanged $base_cells]
detailed_placement
unlock $locked
destroy_changed_wires $base_cells
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# fill the rows before detailed routing, so that no filler meets a wire
filler_placement $filler_cells
global_connect
check_placement -verbose

# route the changed nets in detail, and again where that leaves violations
detailed_route -output_drc $reports/drc.rpt -verbose 1
for {set pass 1} {$pass <= 2 && [report_route_violations $reports/drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1
}
report_changes $base_cells $reports/changes.tsv

# save before extraction, which drops the router's patches
save_stage eco

# give M8 and M9 the extraction rules' resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# report timing and the trees on extracted wires
annotate_extracted $eco_dir/$design.spef
report_corner_timing $reports routed
report_group_worst $reports
report_endpoint_counts routed
report_clock_balance $reports routed $clock_balance_corners
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss -include_internal_latency]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss -include_internal_latency]
report_utilisation $reports
report_design_area

# analyse the static drop on the grid
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss
}
