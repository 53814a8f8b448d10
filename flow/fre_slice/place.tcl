# Slice placement

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage pdn
run_hook place
set reports [report_dir place]

# find the chains' scan ports
set chain_ports [scan_chain_ports]

# keep the release register by its pins
# The S7 flops drive rel_* straight to the spine edge. Placed by their fan-in
# from the release queue, they came out up to 270 ps from the pins, against
# the 145 ps that the port budget gives them, and the outputs were the
# slice's worst group. An inclusive region holds them in a 20 um band above
# the release pins, and other cells may still use it.
set block [ord::get_db_block]
set release_pin_xs {}
foreach bterm [$block getBTerms] {
  if {[string match rel_* [$bterm getName]]} {
    lappend release_pin_xs [[$bterm getBBox] xMin]
  }
}
set core [$block getCoreArea]
set release_band [odb::dbRegion_create $block release_band]
odb::dbBox_create $release_band [tcl::mathfunc::min {*}$release_pin_xs] [$core yMin] \
  [tcl::mathfunc::max {*}$release_pin_xs] [expr {[$core yMin] + [$block micronsToDbu $release_band_height]}]
$release_band setRegionType INCLUSIVE
set release_group [odb::dbGroup_create $release_band release_band]
foreach inst [$block getInsts] {
  if {[string match {u_release.rel_*} [$inst getName]]} {
    $release_group addInst $inst
  }
}
puts "place: [llength [$release_group getInsts]] release register flops held within $release_band_height um of their pins"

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
