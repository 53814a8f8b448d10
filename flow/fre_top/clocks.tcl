# Top clock procedures

# Insertion of the slice's own tree at one corner, {min max} in ps, read
# from the clock pin's clock tree path tables in the slice's timing view and
# interpolated at a slew in ps
proc slice_tree_insertion {corner slew} {
  set file [open [dict get $::block_views $corner]]
  set text [read $file]
  close $file
  regexp {lu_table_template\(template_2\)[^(]*\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "flow: no clk pin in the $corner view of the slice"
  }
  set pin_text [string range $text $start [expr {$start + 20000}]]
  set result {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(template_2\\) .\\s*values\\(\"(\[^\"\]*)\"\\)"
    if {![regexp $pattern $pin_text -> values]} {
      error "flow: no ${kind}_clock_tree_path at the clk pin of the $corner view"
    }
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      lassign [lrange $index $i [expr {$i + 1}]] x0 x1
      lassign [lrange $values $i [expr {$i + 1}]] y0 y1
      if {$slew <= $x1} {
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Clock pins of the FIFO macros
proc macro_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "is_clock"]
}

# Early and late arrival in ps of the rising clk edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean early and late clock latency in ps of the slice's registers from its
# clock pin, at a pin slew in ps, from the file that the slice's view session
# writes beside the view
proc slice_register_latency {corner slew} {
  set file [open [file rootname [dict get $::block_views $corner]].clock]
  set points {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([0-9.]+) ([0-9.]+) ([0-9.]+) [0-9]+$} $line -> at early late]} {
      lappend points [list $at $early $late]
    }
  }
  close $file
  if {[llength $points] != 2} {
    error "flow: [llength $points] clock points in the $corner view's clock file, 2 expected"
  }
  lassign $points first second
  set share [expr {($slew - [lindex $first 0]) / ([lindex $second 0] - [lindex $first 0])}]
  set result {}
  foreach index {1 2} {
    lappend result [expr {[lindex $first $index] + $share * ([lindex $second $index] - [lindex $first $index])}]
  }
  return $result
}

# Clock figures of one corner. Arrivals are midway between early and late,
# as the port budgets count them. A slice's sinks are placed at its pin's
# arrival plus its registers' mean latency. The offset that the tree is
# balanced by, late_offset, counts late arrivals, as the specification's
# budget and the flat checks of both levels do: balanced midway, the top
# came 16 ps after the slices' mean at SS in the flat check, where hold at
# the ingress registers then failed.
proc clock_balance {corner} {
  set figures [dict create corner $corner]
  set slice_means {}
  set slice_late_means {}
  set slice_lasts {}
  set pin_times {}
  foreach inst [slice_insts] {
    set pin [get_pins [$inst getName]/clk]
    lassign [clock_arrival $pin $corner] early late
    set slew [get_property $pin slew_max]
    lassign [slice_tree_insertion $corner $slew] tree_min tree_max
    lassign [slice_register_latency $corner $slew] register_early register_late
    set middle [expr {($early + $late) / 2}]
    lappend pin_times $middle
    lappend slice_means [expr {$middle + ($register_early + $register_late) / 2}]
    lappend slice_late_means [expr {$late + $register_late}]
    lappend slice_lasts [expr {$late + $tree_max}]
    dict set figures pins [$inst getName] [list $early $late $tree_min $tree_max]
  }
  set registers {}
  set register_lates {}
  set macros {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set ref [get_property [$pin instance] ref_name]
    if {$ref eq "fre_slice"} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival early late
    if {[string match fakeregfile* $ref]} {
      lappend macros [expr {($early + $late) / 2}]
    } else {
      lappend registers [expr {($early + $late) / 2}]
      lappend register_lates $late
    }
  }
  dict set figures pin_spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
  dict set figures slice_mean [mean $slice_means]
  dict set figures slice_last [tcl::mathfunc::max {*}$slice_lasts]
  dict set figures registers [llength $registers]
  dict set figures top_mean [mean $registers]
  dict set figures top_first [tcl::mathfunc::min {*}$registers]
  dict set figures top_last [tcl::mathfunc::max {*}$registers]
  dict set figures top_late_last [tcl::mathfunc::max {*}$register_lates]
  dict set figures macro_first [tcl::mathfunc::min {*}$macros]
  dict set figures macro_last [tcl::mathfunc::max {*}$macros]
  dict set figures offset [expr {[mean $registers] - [mean $slice_means]}]
  dict set figures top_late_mean [mean $register_lates]
  dict set figures late_offset [expr {[mean $register_lates] - [mean $slice_late_means]}]
  return $figures
}

# Print and write the clock figures of some corners
proc report_clock_balance {dir label corners} {
  set file [open $dir/clock_balance_$label.rpt w]
  foreach corner $corners {
    set figures [clock_balance $corner]
    set lines {}
    dict for {name times} [dict get $figures pins] {
      lassign $times early late tree_min tree_max
      lappend lines [format "clock: %s %s pin %.1f to %.1f ps, its tree %.1f to %.1f ps by the view" \
        $corner $name $early $late $tree_min $tree_max]
    }
    dict with figures {
      lappend lines [format "clock: %s slice pins within %.1f ps, slice sinks mean %.1f ps, last %.1f ps" \
        $corner $pin_spread $slice_mean $slice_last]
      lappend lines [format "clock: %s %d top registers mean %.1f ps (%.1f to %.1f), last late %.1f ps, %+.1f ps from the slices" \
        $corner $registers $top_mean $top_first $top_last $top_late_last $offset]
      lappend lines [format "clock: %s FIFO macro clock pins %.1f to %.1f ps" $corner $macro_first $macro_last]
      lappend lines [format "clock: %s late arrivals: top registers mean %.1f ps, %+.1f ps from the slices" \
        $corner $top_late_mean $late_offset]
    }
    foreach line $lines {
      puts $line
      puts $file $line
    }
  }
  close $file
}

# Worst distance in ps, over some corners, of the top's mean from the slices'
# mean, in late arrivals
proc worst_clock_offset {corners} {
  set worst 0.0
  foreach corner $corners {
    set worst [expr {max($worst, abs([dict get [clock_balance $corner] late_offset]))}]
  }
  return $worst
}

# Take the slices' clock pins off their net, so that the tree builder leaves
# them out, and return them
proc detach_slice_clocks {} {
  set pins {}
  foreach inst [slice_insts] {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend pins $iterm
  }
  return $pins
}

# Centre {x y} in microns of an instance terminal
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place a new clock buffer of a master at {x y} in microns, driven by a net,
# with a clock net of its own that takes the rule of a given net, if any;
# return {buffer net}
proc place_clock_buffer {master_name name location input_net {rule_net ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  if {$rule_net ne "" && [$rule_net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$rule_net getNonDefaultRule]
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  lassign $location x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# Drive clock pins from a net that starts at {x y} through a balanced tree of
# buffers along y = trunk_y. The pins are split into a west and an east half
# by x, and each half is reached through repeaters at most max_segment
# microns apart, up from the start and then along the trunk: a half of
# several pins ends on a buffer at its centre, from which it is split again,
# and a lone pin on a buffer beside it. The nets between buffers take the
# non-default rule of the starting net; the nets into the pins take none, as
# the builder's nets into its sinks, since the wider rule crowded the slice
# pins' edge past what the global router could fit. Returns the buffers made.
proc build_clock_trunk {net start pins master trunk_y max_segment prefix} {
  set buffers {}
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [iterm_centre $pin] 0] $pin]
  }
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  set index 0
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    if {[llength $group] == 0} {
      continue
    }
    set xs [lmap pin $group {lindex [iterm_centre $pin] 0}]
    set end [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $trunk_y]
    lassign $start x0 y0
    lassign $end x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set segments [expr {max(1, int(ceil($length / $max_segment)))}]
    set driver_net $net
    for {set step 1} {$step <= $segments} {incr step} {
      set along [expr {$length * $step / $segments}]
      if {$along <= $rise} {
        set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
      } else {
        set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
      }
      set rule_net [expr {$step == $segments && [llength $group] == 1 ? "" : $net}]
      lassign [place_clock_buffer $master "${prefix}_${index}_$step" $location $driver_net $rule_net] buffer driver_net
      lappend buffers $buffer
    }
    if {[llength $group] == 1} {
      [lindex $group 0] connect $driver_net
    } else {
      lappend buffers {*}[build_clock_trunk $driver_net $end $group $master $trunk_y $max_segment "${prefix}_$index"]
    }
    incr index
  }
  return $buffers
}

# Drive the slices' clock pins through a trunk of their own from the clock
# port, and return its buffers
proc build_slice_trunk {pins port_name master max_segment} {
  set port_net [port_net $port_name]
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  set start [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {[microns [$box yMax]] + 1.0}]]
  set trunk_y [expr {[spine_top] - $::slice_halo - 1.0}]
  lassign [place_clock_buffer $master clkslice_root $start $port_net $port_net] root net
  return [concat $root [build_clock_trunk $net $start $pins $master $trunk_y $max_segment clkslice]]
}

# Put a buffer of a master in front of some terminals on one net, beside the
# first of them, and return it. Its net takes the rule of the net it comes
# from unless it drives a block's pin.
proc delay_clock_pins {iterms master_name name} {
  set source [[lindex $iterms 0] getNet]
  set rule_net $source
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set rule_net ""
    }
  }
  lassign [iterm_centre [lindex $iterms 0]] x y
  lassign [place_clock_buffer $master_name $name [list $x [expr {$y - 2.0}]] $source $rule_net] buffer net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Put a loop of two buffers of a master in front of some terminals on one
# net: the first beside the net's driver side, at the first terminal, and the
# second a given length in microns west of it, each driving that length of
# wire, so that the loop's delay is mostly wire, as on a trunk. Returns both.
proc delay_clock_line {iterms master_name length name} {
  set source [[lindex $iterms 0] getNet]
  lassign [iterm_centre [lindex $iterms 0]] x y
  set core [[ord::get_db_block] getCoreArea]
  set far [expr {$x - $length >= [microns [$core xMin]] ? $x - $length : $x + $length}]
  lassign [place_clock_buffer $master_name ${name}_far [list $far $y] $source $source] far_buffer far_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $far_net
  }
  set near [delay_clock_pins [list [$far_buffer findITerm A]] $master_name ${name}_near]
  $near setLocation [dbu $x] [dbu [expr {$y + 1.0}]]
  return [list $near $far_buffer]
}

# Terminals on a clock port's net that lead to the top's own tree, not to the
# slices' trunk
proc top_tree_heads {port_name} {
  set heads {}
  foreach iterm [[port_net $port_name] getITerms] {
    if {[[$iterm getInst] getName] ne "clkslice_root"} {
      lappend heads $iterm
    }
  }
  return $heads
}

# Bring the top's sinks toward the slices' mean on the parasitics at hand: put
# delay buffers of a master in front of the top's own tree, or take out the
# single delay buffers that stand first on it, one at a time while that brings
# the worst corner closer. Returns the buffers added, less those taken out.
proc rebalance_top_clock {port_name corners master_name label} {
  set offset [worst_clock_offset $corners]
  set early [expr {[dict get [clock_balance [lindex $corners 0]] late_offset] < 0}]
  set change 0
  for {set step 0} {$step < $::clock_delay_stages} {incr step} {
    set heads [top_tree_heads $port_name]
    if {$early} {
      set buffers [list [delay_clock_pins $heads $master_name clkdelay_${label}_$step]]
      set next [worst_clock_offset $corners]
      if {$next >= $offset} {
        remove_clock_buffers $buffers
        break
      }
      incr change
    } else {
      set head [[lindex $heads 0] getInst]
      if {[llength $heads] != 1 || ![regexp {^clkdelay_([0-9]+_top|.*_[0-9]+)$} [$head getName]]} {
        break
      }
      # the offsets that taking it out would leave
      set next 0.0
      foreach corner $corners {
        set input [mean [clock_arrival [get_pins [$head getName]/A] $corner]]
        set output [mean [clock_arrival [get_pins [$head getName]/Y] $corner]]
        set left [expr {[dict get [clock_balance $corner] late_offset] - ($output - $input)}]
        set next [expr {max($next, abs($left))}]
      }
      if {$next >= $offset} {
        break
      }
      remove_clock_buffers [list $head]
      incr change -1
    }
    set offset $next
  }
  puts [format "clock: %+d delay buffers in front of the top's tree, worst offset %.1f ps" $change $offset]
  return $change
}

# Put one buffer of a master in front of each slice clock pin, beside the pin
proc delay_slice_clocks {master_name stage} {
  set added {}
  foreach inst [slice_insts] {
    lappend added [delay_clock_pins [list [$inst findITerm clk]] $master_name "clkdelay_${stage}_[$inst getName]"]
  }
  return $added
}

# Take out clock buffers, joining their loads to their inputs' nets
proc remove_clock_buffers {buffers} {
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Hang a clock pin higher on the tree, one tree buffer at a time while its
# clk arrival at a corner, midway between early and late, comes no more than
# a bound in ps earlier than where the builder put it, taking out each buffer
# that drove that pin alone. Returns the ps that it came earlier.
proc advance_clock_pin {iterm bound corner} {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set start [mean [clock_arrival [get_pins $pin_name] $corner]]
  set advance 0.0
  for {set level 0} {1} {incr level} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      if {$level == 0} {
        error "clock: [[$iterm getInst] getName] is not driven by a tree buffer"
      }
      break
    }
    set next [expr {$start - [mean [clock_arrival [get_pins [$driver getName]/A] $corner]]}]
    if {$next > $bound} {
      break
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    set advance $next
  }
  return $advance
}

