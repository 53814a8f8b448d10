# Top settings

set design fre_top
set macro_masters {fakeregfile_128x64}
set block_lefs [list $slice_views/fre_slice.lef]
set block_views [dict create ss $slice_views/fre_slice_ss.lib ff $slice_views/fre_slice_ff.lib \
  tt $slice_views/fre_slice_tt.lib]
# Scan flops stay usable, so that repair can size the ones that the floorplan
# put in. The spine register's SDFHx1 took 126 ps from clock to output.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# floorplan
# The outline is frozen at RTL freeze, so that a later RTL change can't move
# the die. The specification derives it.
set die_width 768.4
set die_height 384.2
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
# The top's whole sign-off run read a drop of 2.54% at the release FIFO's register files, with straps at 5.4 um
# on M5 and M6, 10.8 um on M7 and 21.6 um on M8 and M9. With M5 and M6 at 2.7 um the spine read 0.8%, but the
# slices, each drawing its own run's 130 mW through its M6 pins from the M7 straps above, read 2.1% (run
# s7.top_check). M7 carries 1% of the top's routing, so its straps go to 2.7 um as well, and the power-only M8
# and M9 to 5.4 um, which leaves 4.2 um of each 5.4 um to the straps and 1.2 um between pairs.
set strap_pitch 2.7
set upper_strap_pitch 2.7
set top_strap_pitch 5.4

# resistance of the power layers in kilohm per micron, from the extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density 0.60

# The lookup outputs' registers, and the cells between them and the out_*
# pins, stand in a strip this many microns wide along the east edge. Placed by
# timing alone, the release FIFO's output register spread over the FIFO row,
# up to 200 um from the pins, and its nets ran through BUFx2 stages at up to
# 180 ps of slew. In the band above the whole east half of the FIFO, 108 um
# wide, the registers still drove up to 65 um of wire at 182 ps.
set output_region_width 30

# Repair on routed wires keeps this share of the library's slew limit in
# hand, because the nets that it changes are routed again and some long ones
# then land on the thin lower layers.
set route_slew_margin 20

# The spine register that every slice taps is kept at the top of the
# spine, halfway between the request pins of the outer slices.
set spine_region_height 20.0
set spine_region_width 60.0

# Setup is repaired this far past zero before routing, because the first
# routed wires read the spine broadcast to the outer slices up to about
# 100 ps worse than the placement estimate.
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
# The trunk runs along the spine to the four slice clock pins, and the top's
# own sinks are balanced to the slices' mean sink arrival. The specification
# budgets at most 250 ps from the clock port to each slice pin.
set clock_layer M5

# The slices' clock pins get a trunk of their own, a balanced tree of these
# buffers from beside the clock port, with a repeater at most this many
# microns apart and a buffer beside each pin. The tree builder, given the
# slice pins as sinks, hung them four levels down on BUFx4 stages (224 to
# 253 ps at the tree stage, with two delay buffers) and balanced the top's
# registers to each pin plus the latest sink of the slice view, 65 ps past the
# slices' mean. The slices' sinks, which set the insertion, then came last.
set slice_trunk_buffer BUFx16f_ASAP7_75t_SL
set slice_trunk_segment 130

# The tree uses the slice's SLVT buffers, so that both levels move alike
# between corners. With RVT buffers the top's mean sat 29 ps after the
# slices' mean at SS and 39 ps before it at FF.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Options that only one tool takes, such as a bound on skew, come from its cts hook.
set clock_tree_options {}
set clock_spread 30
set clock_balance_corners {ss ff}

# The tree of the top's own sinks comes out about 200 ps earlier than the
# slices' mean sink, so it is delayed at its root: first by loops of two trunk
# buffers, each driving a trunk segment of wire, then by these buffers, up to
# this many stages in all. The route stage adds or takes out these buffers
# again on the extracted wires. Where the top came out late, these buffers
# would go in front of the slice pins instead.
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_stages 16

# The spine register launches the broadcast to all four slices, the longest
# wires of the top, and its own inputs have about 200 ps of setup to spare.
# Its clock gate hangs higher on the tree than the builder put it, by whole
# buffers, up to this many ps earlier at SS. Two buffers had come to about
# 30 ps on the builder's own tree, and to 58 ps on the tree of the top's own
# sinks, where the spine's registers then set the skew over both levels.
set spine_clock_advance 40
set hold_margin 10

# The platform bars the delay cells with the other weak cells. Hold repair may use them.
set hold_cells */HB*xp67_ASAP7_75t_*

# The register files have a typical view only, so hold at their inputs is
# repaired to this margin rather than the registers' one.
set macro_hold_margin 50

# routing
# Most nets that count at the top run along the spine on the upper layers,
# so wires are estimated with the resistance of M4 and M5, not the
# platform's average, which is about half as high again.
set signal_wire_layers {M4 M5}
set min_layer M2
set min_clock_layer M4
set max_layer M7
# The sign-off's own extraction reads the long spine wires about 5% slower
# than the router's, about 20 ps on the broadcast, so repair on routed wires
# aims this far past zero.
set route_setup_margin 35
set broadcast_repeater_size x6f
set macro_edge_strip 0.1

# Where further passes of the router leave violations, the nets with a pin
# this close to one, in microns, are routed anew. Two violations at a
# register file's pin column outlasted 20 rounds of the router, and routing
# the 21 nets around them from scratch cleared them.
set reroute_distance 1.5

# The filler placer matches the threshold voltage of the cells beside each gap,
# so every flavour needs its own fillers.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# scan
set reset_ports {rst_n tb_rst_n}
set scan_chain_limit 1000
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# ports
set clock_ports {clk tb_clk}
set port_buffer BUFx4_ASAP7_75t_R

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

# Chain ports by clock as the placement stitched them. Once the ports that
# lead to a slice carry buffers, scan_chain_ports can no longer tell them.
proc placed_chain_ports {} {
  set file [open $::results_dir/place/reports/scan_chains.rpt]
  set chains {}
  foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[llength $line] >= 2} {
      dict lappend chains [lindex $line 1] [lindex $line 0]
    }
  }
  close $file
  dict for {clock indices} $chains {
    dict set chains $clock [lsort -integer $indices]
  }
  return $chains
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

# The cells between each out_* port and the register that drives it: the
# register, and the buffers and inverters on the way, as instances
proc output_port_drivers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [dict exists $found [$driver getName]]} {
        break
      }
      dict set found [$driver getName] $driver
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [dict values $found]
}

# Region of the lookup outputs: a strip along the core's east edge, above the
# FIFO row, where the out_* pins stand, with the registers that drive those
# pins and the cells between
proc output_region {} {
  set fifo [insts_of_master fakeregfile_128x64]
  set bottom [expr {[microns [[[lindex $fifo 0] getBBox] yMax]] + $::macro_halo}]
  set east [microns [[[ord::get_db_block] getCoreArea] xMax]]
  set top [expr {[spine_top] - $::slice_halo}]
  set box [list [expr {$east - $::output_region_width}] $bottom $east $top]
  return [list outputs $box [output_port_drivers out_*]]
}

# Keep instances inside a box {x0 y0 x1 y1} in microns. The region is
# inclusive, so other cells may share it.
proc keep_insts_in_region {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "floorplan: region %s at %.1f %.1f %.1f %.1f um holds %d instances" $name $x0 $y0 $x1 $y1 [llength $insts]]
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

# Size the weak repeaters ahead of the slices' input pins up to a master of
# the same threshold voltage. Besides the spine's request broadcast, the
# timebase's time_now runs the length of the spine to all four slices.
proc upsize_broadcast_repeaters {size} {
  set seen {}
  set count 0
  foreach inst [slice_insts] {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin_name eq "clk" || [string match scan_* $pin_name]} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || [dict exists $seen [$driver getName]]} {
          break
        }
        dict set seen [$driver getName] 1
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
          break
        }
        if {[regexp {^BUFx(2|3|4f?)_ASAP7_75t_(\w+)$} $master -> old vt]} {
          replace_cell [get_cells [list [$driver getName]]] BUF${size}_ASAP7_75t_$vt
          incr count
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts "route: $count repeaters ahead of the slices' inputs sized to $size"
}

# Put a buffer beside every port whose net meets logic or a block pin with
# no buffer between
proc buffer_bare_ports {master_name} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell $master_name -net [get_nets -of_objects [get_ports [list [$bterm getName]]]] \
      -location $location -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    incr count
  }
  puts "flow: $count ports buffered"
}

# Stop on a global route that overflows, from its log
proc check_overflow {route_log} {
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      puts "congestion: $line"
      if {$total > 0} {
        error "route: global routing overflows on $total tracks"
      }
      return
    }
  }
  error "route: no congestion total in the global route log"
}

# Extract the routed wires, give the timer their parasitics at both corners
# and read the constraints again, so that the port budgets count from the
# register that is nearest the mean on these wires, as at sign-off
proc annotate_extracted {spef_file} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
  read_sdc $::sdc_file
}

# Boxes {x0 y0 x1 y1} in microns of the violations in a router report
proc violation_boxes {report_file} {
  set boxes {}
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

# Take the wires off every signal and clock net with a pin within a distance
# in microns of a violation, and return how many nets lost theirs
proc clear_nets_near {boxes distance} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[microns [$pin xMax]] >= $x0 - $distance && [microns [$pin xMin]] <= $x1 + $distance &&
            [microns [$pin yMax]] >= $y0 - $distance && [microns [$pin yMin]] <= $y1 + $distance} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Route again where the router left violations: up to two more passes, and
# then once more with the wires taken off the nets next to what is left
proc close_route {report_file} {
  for {set pass 1} {$pass <= 2 && [report_route_violations $report_file] > 0} {incr pass} {
    detailed_route -output_drc $report_file -verbose 1
  }
  if {[report_route_violations $report_file] == 0} {
    return
  }
  set count [clear_nets_near [violation_boxes $report_file] $::reroute_distance]
  puts "route: wires of $count nets near the violations taken off"
  detailed_route -output_drc $report_file -verbose 1
}

# Routing obstructions on one layer over both side strips of every macro of
# a master, each a given width in microns
proc block_macro_edges {master_name layer_name width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set blockages {}
  foreach inst [insts_of_master $master_name] {
    set box [$inst getBBox]
    set strip [dbu $width]
    foreach {x0 x1} [list [$box xMin] [expr {[$box xMin] + $strip}] [expr {[$box xMax] - $strip}] [$box xMax]] {
      lappend blockages [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
    }
  }
  return $blockages
}

source [file join [file dirname [info script]] clocks.tcl]
