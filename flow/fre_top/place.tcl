# Top placement

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
run_hook place
open_stage pdn
set reports [report_dir place]

# place for timing
# scan_en is kept out of the placer's repairs, since it gets its own tree below.
[port_net scan_en] setDoNotTouch 1
global_placement -timing_driven -density $place_density

# stitch the top's own scan chains by location
stitch_scan_chains $scan_chain_ports $reset_ports $scan_chain_limit $reports/scan_chains.rpt

# buffer scan_en
buffer_port_tree scan_en $scan_enable_buffer $scan_enable_fanout
report_port_tree scan_en

# repair slew and load
estimate_parasitics -placement
repair_design

# legalise
detailed_placement
check_placement -verbose

# report timing, congestion and density
report_setup_timing $reports
report_utilisation $reports
report_region_density $reports [top_regions] $macro_halo
report_congestion $reports

save_stage place
