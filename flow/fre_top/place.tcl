# Top placement

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage pdn
run_hook place
set reports [report_dir place]

# keep the spine register at the middle of the spine
keep_in_region {*}[spine_region]

# keep the registers that drive the lookup outputs, and the cells between,
# beside the out_* pins, which get a slew limit of their own
keep_insts_in_region {*}[output_region]

# Find the chains' scan ports before placement, which may buffer the ports
# that lead straight to a slice.
set chain_ports [scan_chain_ports]

# place for timing
# scan_en is kept out of the placer's repairs, since it gets its own tree below.
[port_net scan_en] setDoNotTouch 1
global_placement -timing_driven -density $place_density

# stitch the top's own scan chains by location
stitch_scan_chains $chain_ports $reset_ports $scan_chain_limit $reports/scan_chains.rpt

# buffer scan_en
# Keep the tree's cells as built. On a net that case analysis holds constant,
# repair had shrunk some to BUFx2 and broke the slew limit.
buffer_port_tree scan_en $scan_enable_buffer $scan_enable_fanout
report_port_tree scan_en
set_dont_touch [get_cells scan_en_tree_*]

# give each slice's scan_en pin a buffer of its own beside it
# The slice view limits the slew there to 0.16 ns, which a common leaf of
# the tree missed.
foreach inst [slice_insts] {
  set box [[$inst findITerm scan_en] getBBox]
  set location [list [microns [$box xMin]] [expr {[microns [$box yMin]] - 2.0}]]
  set_dont_touch [insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins [$inst getName]/scan_en] \
    -location $location -buffer_name scan_en_slice -net_name scan_en_slice_net]
}
global_connect

# repair slew and load
estimate_parasitics -placement
repair_design

# legalise
detailed_placement

# repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# report timing, congestion and density
report_setup_timing $reports
report_setup_groups $reports $timing_groups
report_utilisation $reports
report_region_density $reports [top_regions] $macro_halo
report_congestion $reports

save_stage place
