# Top clock tree

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
open_stage place
run_hook cts
set reports [report_dir cts]

# build the trees of the top's own sinks on clk and tb_clk
# The slices' clock pins are taken off clk first. Given them as sinks, the
# builder balanced every other sink against each pin plus the latest sink of
# the slice view, and hung the pins four levels down on weak stages. The FIFO
# macros stay sinks. This builder makes no separate macro tree, so their pins
# hang on branches of the register tree, which the clock report below shows.
set slice_clock_pins [detach_slice_clocks]
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set register_roots [lmap iterm [[port_net clk] getITerms] {set iterm}]

# drive the slice clock pins through a trunk of their own
set trunk [build_slice_trunk $slice_clock_pins clk $slice_trunk_buffer $slice_trunk_segment]
puts "clock: slice trunk of [llength $trunk] buffers"
detailed_placement

# read the constraints on the estimated tree
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so they are read once the
# tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

# check the timebase tree
set timebase_buffers 0
foreach iterm [[port_net tb_clk] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr timebase_buffers
  }
}
if {$timebase_buffers == 0} {
  error "clock: tb_clk drives its registers with no buffer"
}

# balance the top's sinks to the slices' mean
# Where the top comes early, loops of trunk buffers go in front of the root of
# the top's own tree, one at a time while that brings the worst corner closer,
# and then single delay buffers likewise. The loops' delay is mostly wire, as
# is the slices' trunk, so that the two move alike between corners. With delay
# buffers alone the top sat 3 ps after the slices' mean at SS and 30 ps before
# it at FF in the flat check, whose hold at FF then failed at the scan outputs.
# Where the top comes late, delay buffers go in front of every slice pin
# instead.
report_clock_balance $reports built $clock_balance_corners
set offset [worst_clock_offset $clock_balance_corners]
set top_early [expr {[dict get [clock_balance [lindex $clock_balance_corners 0]] late_offset] < 0}]
puts [format "clock: top mean %.1f ps off the slices' mean at the worst corner, %s" $offset \
  [expr {$top_early ? "early" : "late"}]]
set kinds [expr {$top_early ? {loop buffer} : {slice}}]
set stage 0
foreach kind $kinds {
  while {$stage < $clock_delay_stages} {
    switch $kind {
      loop {
        set buffers [delay_clock_line $register_roots $slice_trunk_buffer $slice_trunk_segment clkdelay_${stage}_top]
      }
      buffer {
        set buffers [list [delay_clock_pins $register_roots $clock_delay_buffer clkdelay_${stage}_top]]
      }
      slice {
        set buffers [delay_slice_clocks $clock_delay_buffer $stage]
      }
    }
    estimate_parasitics -placement
    set next [worst_clock_offset $clock_balance_corners]
    if {$next >= $offset} {
      remove_clock_buffers $buffers
      estimate_parasitics -placement
      break
    }
    if {$kind ne "slice"} {
      set register_roots [list [[lindex $buffers 0] findITerm A]]
    }
    set offset $next
    puts [format "clock: delay stage %d, %s in front of the %s, worst offset %.1f ps" $stage $kind \
      [expr {$kind eq "slice" ? "slice pins" : "top's tree"}] $offset]
    incr stage
  }
}

# launch the spine broadcast early
set spine_gate [get_cells -filter "ref_name =~ ICG*" u_spine.u_req_data.*]
if {[llength $spine_gate] != 1} {
  error "clock: [llength $spine_gate] clock gates on the spine register, 1 expected"
}
set advance [advance_clock_pin [[[ord::get_db_block] findInst [get_full_name $spine_gate]] findITerm CLK] \
  $spine_clock_advance [lindex $clock_balance_corners 0]]
puts [format "clock: spine clock gate %.1f ps earlier" $advance]

# restitch the top's chains by clock leaf
# Stitched by location, about 2,800 shift paths joined flops of different
# leaves and needed hold cells. Neighbours on one leaf share their whole
# clock path.
stitch_scan_chains [placed_chain_ports] $reset_ports $scan_chain_limit $reports/scan_chains.rpt order_strip_by_leaf
puts "scan: [remove_unloaded_buffers] buffers without loads removed after the restitch"

# buffer the ports that meet logic directly
# The restitch puts each chain's output port on a flop again, so this comes after it.
buffer_bare_ports $port_buffer
detailed_placement
global_connect

# add the FIFO macros' hold margin at their clock pins
# An uncertainty on a pin replaces the clock's own, so the macro inputs end
# at least macro_hold_margin past the sign-off check.
set_clock_uncertainty -hold $macro_hold_margin [macro_clock_pins]

# repair setup on the propagated clock
# Hold is repaired on the extracted wires after routing. Repaired here on
# estimates, paths into the slices' scan inputs got 40 ps more delay than
# they needed, which sign-off then took from their setup.
estimate_parasitics -placement
read_sdc $sdc_file
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# report the trees and timing
estimate_parasitics -placement
report_clock_balance $reports placed $clock_balance_corners
tee -file $reports/clock_ss.rpt [list report_clock_skew -corner ss -include_internal_latency]
tee -append -file $reports/clock_ss.rpt [list report_clock_latency -corner ss -include_internal_latency]
report_corner_timing $reports placed
report_setup_groups $reports $timing_groups
report_utilisation $reports

save_stage cts
