# Top routing

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts
set_clock_uncertainty -hold $macro_hold_margin [macro_clock_pins]
run_hook route
set reports [report_dir route]

# cover the edge strips of the FIFO macros on M4
# The register file's abstract leaves 0.1 um at each edge of M4 open, where
# its supply stripes end 24 nm from the signal pins. Wires that reached the
# pins through that strip broke spacing to the stripes, so the strips are
# blocked while routing, as the SRAM abstracts block them, and cleared after.
set edge_blockages [block_macro_edges fakeregfile_128x64 M4 $macro_edge_strip]

# route globally
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -verbose]
check_overflow $route_log
estimate_parasitics -global_routing
read_sdc $sdc_file
report_corner_timing $reports global
report_clock_balance $reports global $clock_balance_corners

# repair slew and load on the global routes
# Timing is repaired on the extracted wires once they are routed. The global
# routes read the clock nets with about 60% more capacitance than extraction
# does, which put the top's registers 50 ps late against the slices and drew
# some 4,500 hold cells that extraction did not need.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# fill the rows before detailed routing, so that no filler meets a wire
filler_placement $filler_cells
global_connect
check_placement -verbose

# route in detail
detailed_route -output_drc $reports/drc_blocked.rpt -verbose 1

# clear the edge strips and route again where that leaves violations
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
detailed_route -output_drc $reports/drc_cleared.rpt -verbose 1
close_route $reports/drc_cleared.rpt

# repair timing on the extracted wires
set spef_file $results_dir/route/$design.spef
annotate_extracted $spef_file
report_corner_timing $reports extracted
remove_fillers
global_route -start_incremental

# balance the top's sinks to the slices' mean again, on the extracted wires
# The placement estimate of the clock tree stage read the loops in front of
# the top's own tree about 20% slower than their routed wires, which mostly
# run on M6, and the slices' trunk about 10% faster, so the top came 45 ps
# early at both corners. Delay buffers go in front of the top's tree, or come
# out, before the repairs time the routed clock.
report_clock_balance $reports extracted $clock_balance_corners
rebalance_top_clock clk $clock_balance_corners $clock_delay_buffer route

# size up the broadcast's repeaters
# Repair on routed wires left stages of BUFx2 with 100 ps slews on the
# 300 um runs to the outer slices, since it stopped at the port paths that
# it could not mend, and the sign-off's extraction read these stages 20 ps
# slower again.
upsize_broadcast_repeaters $broadcast_repeater_size

repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# bar the delay cells again
# Left free, the later setup and slew repairs took them as buffers, and an
# HB1 then drove 19 fF of wire from a slice output at 316 ps of slew.
set_dont_use [get_lib_cells $hold_cells]

# repair setup again around the hold cells
# Hold repair put delay cells on the parser inputs that sign-off read 3 ps
# short of setup at SS, where a second setup pass resized them and found 60 ps.
repair_timing -setup -setup_margin $route_setup_margin

# trade hold delay for setup on the paths that are still short of the margin
# Hold repair left up to four delay cells on port paths into the merge
# stages, 54 ps past hold at FF on sign-off's wires, while their setup at SS
# came to 2.3 ps.
trade_hold_cells $route_setup_margin $hold_margin

# take loads that need no hold delay off shared hold cells
# A delay cell on in_valid served a register that needed it and the skid
# buffer's clock gate, whose enable then met setup by 3.6 ps at SS with 98 ps
# of hold to spare at FF.
unshare_hold_cells $route_setup_margin $hold_margin

# repair slew again, with scan_en free
# Hold repair ends some chains on a weak delay cell that drives the long
# wires to two FIFO macros, up to 0.41 ns of slew against 0.32. Case
# analysis holds scan_en constant, so repair sees no slew on its tree, where
# sign-off read 357 ps at two buffers of the tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]

# size up the broadcast's repeaters once more
# The repairs above put BUFx2 and BUFx3 stages back on the broadcast, with
# slews of 95 to 130 ps on 20 to 35 fF, and the last of them set the path
# to the outer slices.
upsize_broadcast_repeaters $broadcast_repeater_size

# buffer the ports that the repairs left bare
# A repair buffer stood in front of the reset synchroniser on rst_n at the
# clock tree, so the port got none of its own there, and a later repair
# took that buffer out.
buffer_bare_ports $port_buffer
detailed_placement
filler_placement $filler_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# route the repairs in detail, and again where that leaves violations
# With the straps at 2.7 um the repairs' routing left four violations at a FIFO macro's corner and on M2; the
# router clears such leftovers from the routed state.
detailed_route -output_drc $reports/drc.rpt -verbose 1
close_route $reports/drc.rpt
report_route_violations $reports/drc.rpt

# repair slew on the routed wires
# A BUFx2 that the repairs put on a merge stage's select drove 80 um of wire
# at 341 ps on the extracted wires, where its global route had read under
# the margin. With scan_en free this pass sees both modes.
annotate_extracted $spef_file
report_corner_timing $reports routed_before_slew
report_slew_violations $reports/slew_before.rpt
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]

# size up the broadcast's repeaters after this pass too
# Once, with the lookup outputs' registers moved to the east edge, this pass
# put a BUFx2 on the broadcast to the east slice, where a repair's BUFx2
# already stood, and left that path 14 ps short at SS.
upsize_broadcast_repeaters $broadcast_repeater_size
buffer_bare_ports $port_buffer
detailed_placement
filler_placement $filler_cells
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_slew.rpt
detailed_route -output_drc $reports/drc_slew.rpt -verbose 1
close_route $reports/drc_slew.rpt
report_route_violations $reports/drc_slew.rpt

# time the routed wires
annotate_extracted $spef_file
report_corner_timing $reports routed
report_slew_violations $reports/slew_routed.rpt
report_clock_balance $reports routed $clock_balance_corners
report_utilisation $reports

save_stage route
