# Slice routing

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold $macro_hold_margin $macro_clock_pins
set route_hold_options {}
run_hook route
set reports [report_dir route]

# route globally
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $reports global

# repair on the global routes
global_route -start_incremental
repair_slew_with_scan_enable $route_slew_margin
repair_timing -setup

# repair slew again, ahead of hold
# Setup repair builds fan-out trees of its own, and one INVx1 on the scan_en
# tree that drove ten inverters read 367 ps of slew at sign-off against
# 0.32 ns. After hold repair this pass cost one end 17 ps of hold at FF.
repair_slew_with_scan_enable $route_slew_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# repair slew at the new hold cells
# Hold repair puts delay cells on the SRAM data pins, at the far ends of the
# hold-store write-data nets. The SRAM pins carry no slew limit, so these nets
# reach 290 ps there, and the delay cells' inputs read up to 331 ps against
# 320 ps. This pass keeps scan_en held, whose tree the passes above repaired.
# It made two bank inputs 13.5 ps faster, so hold is repaired once more at the
# ends that it took below the margin.
repair_design -slew_margin $route_slew_margin
repair_timing -hold -hold_margin $hold_margin {*}$route_hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_timing $reports repaired

# fill the rows before detailed routing, so that no filler meets a wire
filler_placement $filler_cells
check_placement -verbose

# route in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1
report_route_violations $reports/drc.rpt

save_stage route
