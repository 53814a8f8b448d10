# Slice timing ECO

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco round.tcl]
set ::clock_tree_built 1
open_eco_base
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $macro_hold_margin $macro_clock_pins
set eco_setup_options {}
run_hook eco
set reports [report_dir eco]

# time the base at the new period
report_corner_timing $reports base
report_setup_groups $reports $timing_groups
file rename -force $reports/setup_groups.rpt $reports/setup_groups_base.rpt
report_endpoint_counts base
set base_cells [placement_snapshot]

# repair setup on the base wires
# Setup is repaired 10 ps past zero, for the nets that the round reroutes.
# The base stages keep the scan flops out of repair, and the ECO lets it size
# them, since the worst paths left at 709.22 ps start on an x1 flop whose
# clock arrives late.
set eco_setup_margin 10
unset_dont_use [get_lib_cells */SDFHx*]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options

# trade hold delay for setup on the paths that are still late
# The base's hold repair left delay cells on short port paths that now miss
# setup while they meet hold by 40 ps or more at FF.
unset_dont_use [get_lib_cells $hold_cells]
trade_hold_cells $eco_setup_margin $hold_margin

# repair hold where it misses
# Hold is repaired to just under zero, so that only the ends that miss get
# delay cells. The base meets hold at FF with less than its own margin, and
# padding those ends to a margin drew 455 to 3,205 cells.
set eco_hold_margin -0.01
repair_timing -hold -hold_margin $eco_hold_margin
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

# route the changed nets in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1
for {set pass 1} {$pass <= 2 && [report_route_violations $reports/drc.rpt] > 0} {incr pass} {
  detailed_route -output_drc $reports/drc.rpt -verbose 1
}
report_changes $base_cells $reports/changes.tsv

# save before extraction, which drops the router's patches
save_stage eco

# report timing and the tree on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/$design.spef
}
report_corner_timing $reports routed
report_check_types -max_slew -max_capacitance > $reports/limits.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/limits.rpt
puts "timing: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
report_group_worst $reports
report_endpoint_counts routed
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss]
report_clock_arrivals $reports
report_utilisation $reports
report_design_area
