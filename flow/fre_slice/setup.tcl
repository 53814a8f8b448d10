# Slice settings

set design fre_slice
set macro_masters {fakeram_256x128 fakeram_256x64}
set block_lefs {}
set block_views {ss {} ff {} tt {}}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set target_utilisation 0.56
set utilisation_band {0.52 0.60}
set band_min_height 40.0
set macro_halo 1.5

# Stacked macros stand apart by this gap, a multiple of the M4 pitch. Abutted,
# the wire into the lowest pin of the upper macro broke M4 spacing to the one below.
set macro_gap 0.96
set core_margin 0.54
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# The outline is frozen at RTL freeze, so that a later RTL change can't move
# the die. The specification derives it.
set die_width 183.276
set die_height 321.570

# pins
set pin_layers {M3 M5}
set pin_span {0.2 0.8}
set port_buffer BUFx4_ASAP7_75t_SL

# power grid
set strap_pitch 5.4

# placement
set place_density 0.60
set release_band_height 20.0

# timing report groups, by the stage or unit that ends a path
set timing_groups {
  s1 {to u_fifo.*}
  s2 {to r2_*}
  s3 {to r3_*}
  s4 {to {r4_* u_table.*}}
  s5 {to {r5_* u_window.*}}
  hold_store {to u_hold.*}
  walker {to {u_walker.* walk_*}}
  release {to u_release.*}
}

# clock tree
# The clock is estimated on M5, whose resistance is a third of the
# platform's default clock wire. The budget from the slice clock pin to its
# sinks is 300 ps mean with a 60 ps spread.
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Options that only one tool takes, such as a bound on skew, come from its cts hook.
set clock_tree_options {}
set clock_spread 60

# The leaves aim at this slew in ps at SS. Clock gates whose registers span
# the slice set the depth of the tree, and with leaves at 37.5 ps it took
# eleven levels and a mean of 357.5 ps. At 50 ps it takes nine, with a mean
# of 327.1 ps and a spread of 57.9 ps after routing, and about 64 ps of slew
# at SS, which is some 55 ps at TT against sign-off's 60 ps.
set clock_leaf_slew 50
set hold_margin 10

# The platform bars the delay cells with the other weak cells. Hold repair may
# use them, and then needs about a quarter fewer cells.
set hold_cells */HB*xp67_ASAP7_75t_*

# The SRAM models are typical only, so hold at their inputs is repaired to
# this margin rather than the registers' one.
set macro_hold_margin 50

# routing
set min_layer M2
set min_clock_layer M4
set max_layer M6
set layer_adjustment 0.25

# Repair on global routes keeps this share of the library's slew limit in
# hand for the detailed routes and sign-off's extraction.
set route_slew_margin 20

# The filler placer matches the threshold voltage of the cells beside each gap,
# so every flavour needs its own fillers.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# scan
set reset_ports {}
set scan_chain_limit 1000
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Repair slew and load with scan_en free. Case analysis holds it constant,
# so repair sees no slew on its tree, while sign-off reads the tree's slews
# in every mode. Held as built instead, the tree read 477 ps there.
proc repair_slew_with_scan_enable {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Scan chains by clock: every scan port of the netlist shifts on clk
proc scan_chain_ports {} {
  return [dict create clk [bus_indices scan_in]]
}

# Regions of the slice, found from the placed macros: the band along the
# spine edge, and each logic channel in its lower part (beside the hold
# store) and its upper part
proc slice_regions {} {
  set core [[ord::get_db_block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set height [microns [$core yMax]]
  set table [table_macros fakeram_256x128]
  set band_top $height
  dict for {way words} $table {
    dict for {word inst} $words {
      set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}]
    }
  }
  set regions [dict create band [list $left $bottom $right $band_top]]
  set hold_top $band_top
  foreach inst [insts_of_master fakeram_256x64] {
    set hold_top [expr {max($hold_top, [microns [[$inst getBBox] yMax]])}]
  }
  foreach channel {0 1} {
    set west [dict get $table [expr {2 * $channel}] 0]
    set east [dict get $table [expr {2 * $channel + 1}] 0]
    set x0 [microns [[$west getBBox] xMax]]
    set x1 [microns [[$east getBBox] xMin]]
    dict set regions channel${channel}_lower [list $x0 $band_top $x1 $hold_top]
    dict set regions channel${channel}_upper [list $x0 $hold_top $x1 $height]
  }
  return $regions
}

# Orientation of each macro: way columns face their channel, and in each
# channel the lower hold bank faces west and the upper one east
proc macro_orientations {} {
  set expected {}
  dict for {way words} [table_macros fakeram_256x128] {
    dict for {word inst} $words {
      dict set expected [$inst getName] [expr {$way % 2 == 0 ? "MY" : "R0"}]
    }
  }
  set banks [sort_by_index [insts_of_master fakeram_256x64] bank]
  foreach bank {0 1 2 3} {
    dict set expected [[lindex $banks $bank] getName] [expr {$bank % 2 == 0 ? "R0" : "MY"}]
  }
  return $expected
}

# Pin rules: port pattern, edge, layers and the stretch of the edge in microns
proc pin_rules {} {
  set width [microns [[[ord::get_db_block] getDieArea] xMax]]
  set span_start [expr {[lindex $::pin_span 0] * $width}]
  set span_end [expr {[lindex $::pin_span 1] * $width}]
  return [list [list * bottom $::pin_layers $span_start $span_end]]
}
