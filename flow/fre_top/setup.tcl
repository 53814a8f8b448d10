# Top settings

set design fre_top
set macro_masters {fakeregfile_128x64}
set block_lefs [list $slice_views/fre_slice.lef]
set block_views [dict create ss $slice_views/fre_slice_ss.lib ff $slice_views/fre_slice_ff.lib \
  tt $slice_views/fre_slice_tt.lib]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set aspect_ratio 2.0
set edge_margin 2.0
set slice_channel 10.0
set core_margin 0.54
set slice_halo 2.0
set macro_halo 1.5
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# The release FIFO stands at the east end of the spine in two halves with
# the output stage between them, and gaps between its macros wide enough
# for tapped rows.
set fifo_gap 18.5
set output_stage_width 60.0

# pins
set stream_layers {M4 M6}
set south_layers {M3 M5}

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set top_strap_pitch 21.6

# placement
set place_density 0.60

# The spine register that every slice taps is kept at the top of the
# spine, halfway between the request pins of the outer slices.
set spine_region_height 20.0
set spine_region_width 60.0

# Setup is repaired this far past zero, because global routing reads the
# spine broadcast to the outer slices up to about 100 ps worse than the
# placement estimate.
set setup_margin 60

# timing report groups: the spine to and from each slice, and the top's own units
set timing_groups {
  to_slice0 {to u_slice0}
  to_slice1 {to u_slice1}
  to_slice2 {to u_slice2}
  to_slice3 {to u_slice3}
  from_slice0 {from u_slice0}
  from_slice1 {from u_slice1}
  from_slice2 {from u_slice2}
  from_slice3 {from u_slice3}
  ingress {to u_ingress.*}
  spine {to u_spine.*}
  merge {to u_merge*}
  release_fifo {to u_release_fifo.*}
}

# clock tree
# The trunk runs along the spine to the four slice clock pins. The budget is
# 280 ps from the clock port to each slice pin, and the top's own sinks are
# balanced to the slices' mean sink arrival.
set clock_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Options that only one tool takes, such as a bound on skew, come from its cts hook.
set clock_tree_options {}
set clock_spread 30
set hold_margin 10

# routing
# Most nets that count at the top run along the spine on the upper layers,
# so wires are estimated with the resistance of M4 and M5, not the
# platform's average, which is about half as high again.
set signal_wire_layers {M4 M5}
set min_layer M2
set min_clock_layer M4
set max_layer M7

# scan
set reset_ports {rst_n tb_rst_n}
set scan_chain_limit 1000
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Slice instances, west to east
proc slice_insts {} {
  return [sort_by_index [insts_of_master fre_slice] slice]
}

# Scan chains by clock. The top's own chains are the scan ports that reach
# no slice, and the last of them shifts on tb_clk.
proc scan_chain_ports {} {
  set slice_ports {}
  foreach inst [slice_insts] {
    lappend slice_ports {*}[ports_of_inst $inst]
  }
  set own {}
  foreach index [bus_indices scan_in] {
    if {"scan_in\[$index\]" ni $slice_ports} {
      lappend own $index
    }
  }
  if {[llength $own] < 2} {
    error "flow: [llength $own] scan ports left for the top's own chains"
  }
  return [dict create clk [lrange $own 0 end-1] tb_clk [lrange $own end end]]
}

# Region of the spine register: name, box and instance patterns
proc spine_region {} {
  set centres {}
  foreach inst [slice_insts] {
    lassign [inst_pin_span $inst req_data*] low high
    lappend centres [expr {($low + $high) / 2}]
  }
  set middle [expr {([lindex $centres 0] + [lindex $centres end]) / 2}]
  set top [expr {[spine_top] - $::slice_halo}]
  set box [list [expr {$middle - $::spine_region_width / 2}] [expr {$top - $::spine_region_height}] \
    [expr {$middle + $::spine_region_width / 2}] $top]
  return [list spine $box {u_spine.u_req_data.*}]
}

# Top of the spine: the lowest edge of the slices
proc spine_top {} {
  set top [microns [[[ord::get_db_block] getDieArea] yMax]]
  foreach inst [slice_insts] {
    set top [expr {min($top, [microns [[$inst getBBox] yMin]])}]
  }
  return $top
}

# Orientation of each macro: slices with their spine edge south, FIFO
# macros with their pins toward the output stage in the middle of the row
proc macro_orientations {} {
  set expected {}
  foreach inst [slice_insts] {
    dict set expected [$inst getName] R0
  }
  set fifo [sort_by_index [insts_of_master fakeregfile_128x64] bank]
  set half [expr {[llength $fifo] / 2}]
  set index 0
  foreach inst $fifo {
    dict set expected [$inst getName] [expr {$index < $half ? "MY" : "R0"}]
    incr index
  }
  return $expected
}

# Pin rules: port pattern, edge, layers and the stretch of the edge in microns
proc pin_rules {} {
  set width [microns [[[ord::get_db_block] getDieArea] xMax]]
  set spine [spine_top]
  return [list \
    [list in_* left $::stream_layers 0.0 $spine] \
    [list out_* right $::stream_layers 0.0 $spine] \
    [list * bottom $::south_layers 0.0 $width]]
}

# Regions of the top for the density report: the spine, in thirds
proc top_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set spine [spine_top]
  set third [expr {($right - $left) / 3}]
  return [dict create \
    spine_west [list $left $bottom [expr {$left + $third}] $spine] \
    spine_middle [list [expr {$left + $third}] $bottom [expr {$left + 2 * $third}] $spine] \
    spine_east [list [expr {$left + 2 * $third}] $bottom $right $spine]]
}
