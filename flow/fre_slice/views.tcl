# Slice abstract and timing views

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set views_dir $::env(FLOW_VIEWS)
set view_stage $::env(FLOW_VIEW_STAGE)
file mkdir $views_dir

# read one corner only
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
define_corners $corner
foreach file [corner_libraries [string toupper $corner]] {
  read_liberty -corner $corner $file
}
foreach master $macro_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
}
read_db $results_dir/$view_stage/$design.odb

# read the constraints without a driver on the ports
# A driving cell on the clock port would be counted into every arc of the view.
set ::timing_views 1
if {$view_stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
apply_routing_layers
run_hook views
set spef_file $results_dir/$view_stage/$design.spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# write the views
write_timing_model -corner $corner -library_name fre_slice_$corner $views_dir/fre_slice_$corner.lib
puts "views: $views_dir/fre_slice_$corner.lib from $view_stage"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/fre_slice.lef
  puts "views: $views_dir/fre_slice.lef from $view_stage"
}
