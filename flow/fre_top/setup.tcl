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

# The release FIFO stands at the east end of the spine with gaps between its
# macros wide enough for tapped rows, and room east of it for the output stage.
set fifo_gap 18.5
set output_stage_width 24.0

# pins
set stream_layers {M4 M6}
set south_layers {M3 M5}

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set top_strap_pitch 21.6

# placement
set place_density 0.60

# clock tree
# The trunk runs along the spine to the four slice clock pins. The budget is
# 280 ps from the clock port to each slice pin, and the top's own sinks are
# balanced to the slices' mean sink arrival.
set clock_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Options that only one tool takes, such as a bound on skew, come from its cts hook.
set clock_tree_options {}
set hold_margin 10

# routing
set min_layer M2
set min_clock_layer M4
set max_layer M7

# scan
set reset_ports {rst_n tb_rst_n}
set scan_chain_ports {clk {64 65 66 67 68 69 70} tb_clk {71}}
set scan_chain_limit 1000
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Slice instances, west to east
proc slice_insts {} {
  return [sort_by_index [insts_of_master fre_slice] slice]
}

# Top of the spine: the lowest edge of the slices
proc spine_top {} {
  set top [microns [[[ord::get_db_block] getDieArea] yMax]]
  foreach inst [slice_insts] {
    set top [expr {min($top, [microns [[$inst getBBox] yMin]])}]
  }
  return $top
}

# Orientation of each macro: slices with their spine edge south, FIFO macros
# with their pins east toward the output stage
proc macro_orientations {} {
  set expected {}
  foreach inst [slice_insts] {
    dict set expected [$inst getName] R0
  }
  foreach inst [insts_of_master fakeregfile_128x64] {
    dict set expected [$inst getName] MY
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
