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

# write the registers' mean clock latency
# The top balances its own registers to this mean. The view's tree paths
# give only the earliest and latest sink, whose middle lay 26 ps before the
# registers' mean late arrival at SS in the flat check, so the top's tree
# came out that much early and the block's port budgets, which count from
# the mean over both levels, lay later than the top's own.
set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} {
    continue
  }
  lappend clock_pins $pin
}
set file [open $views_dir/fre_slice_$corner.clock w]
puts $file "# slew_ps early_mean_ps late_mean_ps registers"
foreach slew {0 40} {
  set_input_transition $slew [get_ports clk]
  set early_sum 0.0
  set late_sum 0.0
  foreach pin $clock_pins {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
      error "views: no clk arrival at [get_full_name $pin]"
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  set count [llength $clock_pins]
  puts $file [format "%d %.2f %.2f %d" $slew [expr {$early_sum / $count}] [expr {$late_sum / $count}] $count]
  puts [format "views: %s clock at %d ps slew, %d registers, mean %.1f to %.1f ps" $corner $slew $count \
    [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}
close $file
