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

# Clock figures of one corner. Arrivals are midway between early and late,
# as the port budgets count them. A slice's sinks are placed at its pin's
# arrival plus the middle of its view's tree insertion.
proc clock_balance {corner} {
  set figures [dict create corner $corner]
  set slice_means {}
  set slice_lasts {}
  set pin_times {}
  foreach inst [slice_insts] {
    set pin [get_pins [$inst getName]/clk]
    lassign [clock_arrival $pin $corner] early late
    lassign [slice_tree_insertion $corner [get_property $pin slew_max]] tree_min tree_max
    set middle [expr {($early + $late) / 2}]
    lappend pin_times $middle
    lappend slice_means [expr {$middle + ($tree_min + $tree_max) / 2}]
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
    }
    foreach line $lines {
      puts $line
      puts $file $line
    }
  }
  close $file
}

# Worst distance in ps, over some corners, of the top's mean from the slices' mean
proc worst_clock_offset {corners} {
  set worst 0.0
  foreach corner $corners {
    set worst [expr {max($worst, abs([dict get [clock_balance $corner] offset]))}]
  }
  return $worst
}

# Put one buffer of a master in front of each slice clock pin, beside the pin
proc delay_slice_clocks {master_name stage} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach inst [slice_insts] {
    set iterm [$inst findITerm clk]
    set source [$iterm getNet]
    set name "clkdelay_${stage}_[$inst getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - [dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  }
  return $added
}

# Take out the buffers that delay_slice_clocks put in
proc remove_slice_clock_delays {buffers} {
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

# Hang a clock pin some levels higher on the tree, taking out each buffer
# that drove that pin alone
proc advance_clock_pin {iterm levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "clock: [[$iterm getInst] getName] is not driven by a tree buffer at level $level"
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

