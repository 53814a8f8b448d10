# Slice floorplan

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
lassign [placed_areas] cell_area macro_area
set macro_width 16.72
set site_width 0.054
set column_height [expr {3 * 84.0 + 2 * $macro_gap}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set width [expr {$core_right - $core_margin}]
set height [expr {$core_top - $core_margin}]
if {$height < $column_height + $band_min_height} {
  error "floorplan: a core of $height um leaves no band above the way columns"
}
set channel_width [expr {($width - 4 * $macro_width) / 2}]
if {$channel_width < $macro_width + 2 * ($row_min_width + $macro_halo)} {
  error "floorplan: channels of $channel_width um leave no rows beside the hold store"
}
puts [format "floorplan: cells %.0f um2 after the scan swap, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, channels %.2f um, %.1f%% before the tree" \
  $cell_area $macro_area $width $height $die_width $die_height $channel_width \
  [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# make the die, rows and tracks
# The core stays clear of the die edges so that the rails and their vias
# neither cross the edge nor become supply pins there.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# Macros must sit on the M4 track grid, or their pins miss the tracks.
set track_pitch 0.048
set band_top [snap [expr {$core_top - $column_height}] $track_pitch]

# place the table ways as columns from the north edge down
# Each way column faces its neighbour across a logic channel: ways 0 and 2
# are mirrored so that their pins, on the west edge of the master, face east.
set table [table_macros fakeram_256x128]
set way_x [list $core_margin \
  [expr {$core_margin + $macro_width + $channel_width}] \
  [expr {$core_margin + 2 * $macro_width + $channel_width}] \
  [expr {$core_margin + 3 * $macro_width + 2 * $channel_width}]]
set orientations [macro_orientations]
dict for {way words} $table {
  dict for {word inst} $words {
    set orientation [dict get $orientations [$inst getName]]
    # word 2 holds the non-key fields for the capture register, so it sits lowest
    set y [expr {$band_top + (2 - $word) * (84.0 + $macro_gap)}]
    place_macro -macro_name [$inst getName] -location [list [lindex $way_x $way] $y] -orientation $orientation
    puts "floorplan: way $way word $word [$inst getName] at [lindex $way_x $way] $y $orientation"
  }
}

# place the hold store at the lower end of each channel
# Each channel holds two banks, stacked in its middle with the pins of the
# lower bank facing west and those of the upper bank east.
set banks [sort_by_index [insts_of_master fakeram_256x64] bank]
if {[llength $banks] != 4} {
  error "floorplan: [llength $banks] hold-store macros, 4 expected"
}
foreach bank {0 1 2 3} {
  set channel [expr {$bank / 2}]
  set level [expr {$bank % 2}]
  set centre [expr {[lindex $way_x [expr {2 * $channel}]] + $macro_width + $channel_width / 2}]
  set x [snap [expr {$centre - $macro_width / 2}] $site_width]
  set y [expr {$band_top + $level * (42.0 + $macro_gap)}]
  set inst [lindex $banks $bank]
  set orientation [dict get $orientations [$inst getName]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts "floorplan: hold bank $bank [$inst getName] at $x $y $orientation"
}

# place the clock pin in the middle of the spine edge
set middle [snap [expr {$die_width / 2}] $track_pitch]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# place the other ports along the spine edge
# Requests enter west of the clock and releases leave east of it; the
# narrow control and scan ports sit around the clock.
set span_start [expr {[lindex $pin_span 0] * $die_width}]
set span_end [expr {[lindex $pin_span 1] * $die_width}]
set control_start [expr {$middle - 0.06 * $die_width}]
set control_end [expr {$middle + 0.06 * $die_width}]
set request_ports [concat {req_valid} [ports_matching req_data*] {req_credit}]
set release_ports [concat {rel_valid} [ports_matching rel_data*]]
set control_ports [ports_except {clk req_* rel_valid rel_data*}]
set_io_pin_constraint -pin_names $request_ports -region bottom:$span_start-$control_start
set_io_pin_constraint -pin_names $request_ports -group -order
set_io_pin_constraint -pin_names $control_ports -region bottom:$control_start-$control_end
set_io_pin_constraint -pin_names $release_ports -region bottom:$control_end-$span_end
set_io_pin_constraint -pin_names $release_ports -group -order
place_pins -hor_layers M4 -ver_layers $pin_layers

# insert taps, cutting rows around the macros
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

set reports [report_dir floorplan]
report_utilisation $reports
save_stage floorplan
