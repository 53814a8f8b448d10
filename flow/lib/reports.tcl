# Stage reports

# Setup timing at the slow corner, after placement
proc report_setup_timing {dir} {
  estimate_parasitics -placement
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $dir/setup_ss.rpt
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts "timing: ss setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
  return [list $wns $tns]
}

# Congestion from a global route that may overflow
proc report_congestion {dir} {
  tee -variable route_log [list global_route -allow_congestion -verbose]
  set file [open $dir/congestion.rpt w]
  puts $file $route_log
  close $file
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s} $line]} {
      puts "congestion: $line"
    }
  }
}

# Area of placed standard cells and taps, and of macros, in square microns
proc placed_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Utilisation as the sign-off counts it: cells, taps and macros over the core
proc report_utilisation {dir} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  lassign [placed_areas] cells macros
  set utilisation [expr {($cells + $macros) / $core_area}]
  set file [open $dir/utilisation.rpt w]
  puts $file [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2, utilisation %.1f%%" \
    $core_area $cells $macros [expr {100 * $utilisation}]]
  close $file
  puts [format "utilisation: %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilisation}] $cells $macros $core_area]
  return $utilisation
}

# Overlap of two boxes {x0 y0 x1 y1} in square microns
proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

# Cell density of named regions, a dict of boxes in microns; macros and their halo count as used
proc report_region_density {dir regions halo} {
  set blocked {}
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[[$inst getMaster] isBlock]} {
      lassign $corners x0 y0 x1 y1
      lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    } elseif {![[$inst getMaster] isFiller]} {
      lappend cells $corners
    }
  }
  set file [open $dir/region_density.rpt w]
  puts $file [format "%-16s %10s %10s %10s %8s" region area_um2 free_um2 cells_um2 density]
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set free $area
    foreach macro $blocked {
      set free [expr {$free - [box_overlap $box $macro]}]
    }
    set used 0.0
    foreach cell $cells {
      set used [expr {$used + [box_overlap $box $cell]}]
    }
    set density [expr {$free > 0 ? $used / $free : 0.0}]
    set line [format "%-16s %10.0f %10.0f %10.0f %7.1f%%" $name $area $free $used [expr {100 * $density}]]
    puts $file $line
    puts "density: $line"
  }
  close $file
}

# Worst setup path of each group at the slow corner. Groups are a dict from
# name to a list of {from|to pattern ...} in instance names.
proc report_setup_groups {dir groups} {
  group_path -name inputs -from [all_inputs -no_clocks]
  group_path -name outputs -to [all_outputs]
  dict for {name ends} $groups {
    set options {}
    foreach {side patterns} $ends {
      lappend options -$side [get_cells $patterns]
    }
    group_path -name $name {*}$options
  }
  report_checks -path_delay max -corner ss -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > $dir/setup_groups.rpt
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] {
    puts [format "timing: group %-12s worst %7.1f ps, %s to %s" [$path path_group_name] \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# Worst hold slack at the fast corner
proc report_hold_timing {dir} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts "timing: ff hold WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
}

# First, mean and last clock arrival at the register and macro clock pins, at the slow corner
proc report_clock_arrivals {dir} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set line [format "clock: %d sinks at ss, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $count \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  set file [open $dir/clock_arrivals.rpt w]
  puts $file $line
  close $file
  puts $line
}

# Setup and hold at both corners on the parasitics at hand, and the worst paths
proc report_corner_timing {dir label} {
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $dir/setup_ss_$label.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $dir/hold_ff_$label.rpt
  report_checks -path_delay min -corner ss -group_path_count 10 -digits 1 > $dir/hold_ss_$label.rpt
  set line [format "timing: %s ss setup WNS %.1f ps, TNS %.1f ps, hold WNS ff %.1f ps, ss %.1f ps, hold TNS ff %.1f ps" \
    $label [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] \
    [worst_slack -min -corner ss] [total_negative_slack -min -corner ff]]
  puts $line
  set file [open $dir/timing_$label.rpt w]
  puts $file $line
  close $file
}

# Violations that the detailed router left, from its report
proc report_route_violations {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set file [open $report_file]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*violation type:} $line]} {
        incr count
      }
    }
    close $file
  }
  puts "route: $count violations left by the detailed router"
  return $count
}

# Pins over their slew limit, into a report and the log
proc report_slew_violations {report_file} {
  report_check_types -max_slew -violators > $report_file
  set count 0
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      incr count
    }
  }
  close $file
  puts "timing: $count pins over their slew limit"
  return $count
}
