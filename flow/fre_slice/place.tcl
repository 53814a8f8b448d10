# Slice placement

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage pdn
run_hook place
set reports [report_dir place]

# find the chains' scan ports
set chain_ports [scan_chain_ports]

# place for timing
# scan_en is kept out of the placer's repairs, since it gets its own tree below.
[port_net scan_en] setDoNotTouch 1
global_placement -timing_driven -density $place_density

# stitch the scan chains by location
stitch_scan_chains $chain_ports $reset_ports $scan_chain_limit $reports/scan_chains.rpt

# buffer scan_en
buffer_port_tree scan_en $scan_enable_buffer $scan_enable_fanout
report_port_tree scan_en

# buffer every port but the clock
# The port nets are then held, because later repairs otherwise hang logic and
# their own buffers straight on them.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk" && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}
global_connect

# repair slew and load
estimate_parasitics -placement
repair_design

# legalise
detailed_placement

# repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# report timing, congestion and density
report_setup_timing $reports
report_setup_groups $reports $timing_groups
report_utilisation $reports
report_region_density $reports [slice_regions] $macro_halo
report_congestion $reports

save_stage place
