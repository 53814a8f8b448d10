# Top floorplan

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]

# read the design
read_layout_libraries
read_libraries
read_verilog $netlist_file
link_design $design
apply_design_settings
run_hook floorplan

# swap flops for scan flops
swap_scan_flops

# take the frozen outline
# Four slices, three channels and the edge margins must fit its width.
set slice_master [[ord::get_db] findMaster fre_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set width $die_width
set height $die_height
if {4 * $slice_width + 3 * $slice_channel + 2 * $edge_margin > $width} {
  error "floorplan: four slices of $slice_width um don't fit a die of $width um"
}
lassign [placed_areas] cell_area macro_area
puts [format "floorplan: slices %.3f x %.3f um, die %.3f x %.3f um, cells %.0f um2 after the scan swap" \
  $slice_width $slice_height $width $height $cell_area]

# make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# place the slices in a row along the north edge
# A slice's origin sits on a grid that all its pin layers and its rows
# share, so that its pins land on the top's tracks.
set slice_x_grid 0.432
set slice_y_grid 4.32
set slice_y [expr {ceil(($height - $edge_margin - $slice_height) / $slice_y_grid) * $slice_y_grid}]
if {$slice_y + $slice_height > $height - $core_margin} {
  set slice_y [expr {$slice_y - $slice_y_grid}]
}
set slices [slice_insts]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices, 4 expected"
}
set index 0
foreach inst $slices {
  set x [snap [expr {$edge_margin + $index * ($slice_width + $slice_channel)}] $slice_x_grid]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  puts "floorplan: slice $index [$inst getName] at $x $slice_y"
  incr index
}
set channel [expr {[microns [[[lindex $slices 1] getBBox] xMin]] - [microns [[[lindex $slices 0] getBBox] xMax]]}]
puts [format "floorplan: spine %.2f um, channels %.2f um" [spine_top] $channel]

# place the release FIFO in one row at the east end of the spine
# The output stage stands in the middle of the row, and each half faces it:
# the west half is mirrored so that the pins, on the west edge of the
# master, face east. Every read bit then crosses at most half the row.
set fifo [sort_by_index [insts_of_master fakeregfile_128x64] bank]
set fifo_width 8.36
set track_pitch 0.048
set fifo_y [expr {ceil($core_margin / $track_pitch) * $track_pitch}]
set count [llength $fifo]
set half [expr {$count / 2}]
set east_start [expr {$width - $core_margin - $fifo_gap - $half * $fifo_width - ($half - 1) * $fifo_gap}]
set west_start [expr {$east_start - $output_stage_width - $half * $fifo_width - ($half - 1) * $fifo_gap}]
set orientations [macro_orientations]

# The pin column of each macro stands midway between two M5 tracks. Where a
# track ran right over the pins, the router stacked the pins' vias on it and
# shorted neighbouring bits.
set m5_offset 0.012
set index 0
foreach inst $fifo {
  set start [expr {$index < $half ? $west_start : $east_start}]
  set x [snap [expr {$start + ($index % $half) * ($fifo_width + $fifo_gap)}] 0.054]
  set orientation [dict get $orientations [$inst getName]]
  set pin_column [expr {$orientation eq "MY" ? $x + $fifo_width - 0.012 : $x + 0.012}]
  set x [expr {round(($x + $track_pitch / 2 - fmod($pin_column - $m5_offset, $track_pitch)) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $fifo_y] -orientation $orientation
  puts "floorplan: fifo macro $index [$inst getName] at $x $fifo_y $orientation"
  incr index
}

# place the clock pin near the middle of the south edge
set middle [snap [expr {$width / 2}] $track_pitch]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# place the parser stream on the west edge and the lookup stream on the east, within the spine
# The lookup pins stand above the FIFO row. Beside it, their wires crossed
# the east half of the row over the macros and crowded the far macros' own
# buses, which the detailed router could not close. That stretch is too short
# for the data bits in order on one layer, so they take both layers unordered.
set spine_top [spine_top]
set fifo_top [expr {$fifo_y + [microns [[[lindex $fifo 0] getMaster] getHeight]] + $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching in_*] -region left:$core_margin-$spine_top
set_io_pin_constraint -pin_names [ports_matching in_data*] -group -order
set_io_pin_constraint -pin_names [ports_matching out_*] -region right:$fifo_top-$spine_top

# place each slice's scan ports under the slice
# A slice's chains are wires from the ports straight down to the slice.
foreach inst $slices {
  set box [$inst getBBox]
  set start [expr {[microns [$box xMin]] + 0.35 * $slice_width}]
  set end [expr {[microns [$box xMin]] + 0.65 * $slice_width}]
  set ports [lsearch -all -inline -regexp [ports_of_inst $inst] {^scan_(in|out)\[}]
  set_io_pin_constraint -pin_names $ports -region bottom:$start-$end
}

# place the clocks, resets and the top's own chains around the clock pin
set control_ports [ports_except {clk in_* out_* scan_in* scan_out*}]
foreach index [concat {*}[dict values [scan_chain_ports]]] {
  lappend control_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $control_ports -region bottom:[expr {$middle - 30}]-[expr {$middle + 30}]
place_pins -hor_layers $stream_layers -ver_layers $south_layers

# insert taps, cutting rows around the slices and the FIFO
# Rows narrower than row_min_width get no tap and are dropped, which
# clears the channels between the slices.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width $row_min_width

set reports [report_dir floorplan]
report_utilisation $reports
save_stage floorplan
