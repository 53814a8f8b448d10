# Flat timing across the levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set slice_insts {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out_dir
set start [clock milliseconds]

proc progress {text} {
  puts [format "flat: %s %s, %s after %.0f s" $::mode $::corner $text \
    [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Netlist and parasitics of one level. The sign-off run's own extraction is
# taken where its report names the same DEF as the layout stage, so that flat
# and level figures rest on the same wires.
proc level_views {level stage_dir run_dir spef_fallback} {
  set def $stage_dir/$level.def
  set report $run_dir/report.json
  set run_spef $run_dir/parasitics/[string toupper $::corner].spef
  set run "none"
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set run "stale"
    if {[file exists $def] && [regexp "\"\[^\"\]*$level.def\": \"(\[0-9a-f\]+)\"" $text -> wanted]} {
      set actual [lindex [exec sha256sum $def] 0]
      if {$actual eq $wanted} {
        set run "current"
      }
    }
  }
  if {$run eq "current" && [file exists $run_dir/layout/final.v] && [file exists $run_spef]} {
    return [list $run_dir/layout/final.v $run_spef "sign-off extraction" $run]
  }
  if {[file exists $stage_dir/$level.spef]} {
    return [list $stage_dir/$level.v $stage_dir/$level.spef "layout extraction" $run]
  }
  return [list $stage_dir/$level.v $spef_fallback "placement estimate" $run]
}

# pick the views of each level
set slice [level_views fre_slice $::env(FLAT_SLICE_STAGE_DIR) $::env(FLAT_SLICE_RUN) ""]
set top [level_views fre_top $::env(FLAT_TOP_STAGE_DIR) $::env(FLAT_TOP_RUN) $::env(FLAT_TOP_ESTIMATE)]
foreach {level views} [list fre_slice $slice fre_top $top] {
  lassign $views netlist spef source run
  if {![file exists $netlist] || $spef eq "" || ![file exists $spef]} {
    puts "flat: $level has no netlist or parasitics ($netlist, '$spef')"
    exit 1
  }
  progress "$level from $netlist, $source $spef, level run $run"
}

# read libraries of the corner
define_corners $corner
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}

# link the top over the slice netlist
read_verilog [lindex $slice 0]
read_verilog [lindex $top 0]
link_design fre_top
progress "linked"

# read the parasitics of every level
read_spef [lindex $top 1]
foreach inst $slice_insts {
  read_spef -path $inst [lindex $slice 1]
}
progress "parasitics read"

# read the top's constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's constraints derate only its own register files, so the slices'
# SRAMs get the 10% that the slice's constraints give their typical views.
foreach master {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}
progress "constraints read"

# Level of a pin or port name: a slice instance or the top
proc level_of {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> inst]} {
    return $inst
  }
  return fre_top
}

# Worst slack and violations of each level, from the endpoint reports
proc endpoint_slacks {path_delay file_name} {
  report_checks -path_delay $path_delay -format end -group_path_count 1000000 -slack_max 0 \
    -no_line_splits > $file_name
  set worst {}
  set count {}
  set ends {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+) .* (-?[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
      continue
    }
    set level [level_of $endpoint]
    if {![dict exists $ends $level $endpoint]} {
      dict incr count $level
      dict set ends $level $endpoint 1
    }
    if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
      dict set worst $level [list $slack $endpoint]
    }
  }
  close $file
  return [list $worst $count]
}

# Worst slack at the registers, macros and outputs of each level
proc level_slacks {path_delay endpoints} {
  set worst {}
  dict for {level pins} $endpoints {
    with_output_to_variable text {
      report_checks -to $pins -path_delay $path_delay -format end -group_path_count 1 -no_line_splits
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) .* (-?[0-9.]+) \((VIOLATED|MET)\)} $line -> endpoint slack]} {
        if {![dict exists $worst $level] || $slack < [lindex [dict get $worst $level] 0]} {
          dict set worst $level [list $slack $endpoint]
        }
      }
    }
  }
  return $worst
}

# group the endpoints by level
set endpoints {}
foreach pin [all_registers -data_pins] {
  dict lappend endpoints [level_of [get_full_name $pin]] $pin
}
dict lappend endpoints fre_top {*}[all_outputs]

# time setup and hold
set table [open $out_dir/${mode}_${corner}.slack w]
puts $table "# mode $mode corner $corner"
foreach {level views} [list fre_slice $slice fre_top $top] {
  puts $table "# views $level [lindex $views 2] [lindex $views 3] [lindex $views 1]"
}
foreach {check path_delay} {setup max hold min} {
  set file_name $out_dir/${mode}_${corner}_${check}.end.rpt
  lassign [endpoint_slacks $path_delay $file_name] violations counts
  set worst [level_slacks $path_delay $endpoints]
  set overall [worst_slack -$path_delay]
  progress [format "%s worst %.1f ps" $check $overall]
  foreach level [concat fre_top $slice_insts] {
    set figure {}
    if {[dict exists $worst $level]} {
      set figure [dict get $worst $level]
    }
    if {[dict exists $violations $level]} {
      set figure [dict get $violations $level]
    }
    set count [expr {[dict exists $counts $level] ? [dict get $counts $level] : 0}]
    if {$figure eq ""} {
      puts $table [join [list $check $level none none 0] "\t"]
      continue
    }
    lassign $figure slack endpoint
    puts $table [join [list $check $level $slack $endpoint $count] "\t"]
  }
  report_checks -path_delay $path_delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $out_dir/${mode}_${corner}_${check}.rpt
}
close $table

# write the clock arrival at every sink
# Arrivals are the late ones, derates included, from the clock port's own arrival.
if {$mode eq "func"} {
  set sinks [open $out_dir/${mode}_${corner}.sinks w]
  puts $sinks "# mode $mode corner $corner"
  foreach {level views} [list fre_slice $slice fre_top $top] {
    puts $sinks "# views $level [lindex $views 2] [lindex $views 3] [lindex $views 1]"
  }

  # The register files' write clocks have checks but no output arc, so the
  # register query misses them, and every clock pin of a macro is added.
  set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
  set macro_clock_pins [get_pins -of_objects $macros -filter "direction == input && is_clock"]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set source_pins [get_property $clock sources]
    set origin [get_property [lindex $source_pins 0] arrival_max_rise]
    set missing 0
    set pins [all_registers -rise_clock $clock_name -clock_pins]
    foreach pin $macro_clock_pins {
      if {$clock_name in [lmap arriving [get_property $pin clocks] {get_name $arriving}] && $pin ni $pins} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr missing
        continue
      }
      set name [get_full_name $pin]
      set master [get_property [get_property $pin instance] ref_name]
      set kind [expr {[string match fake* $master] ? "macro" : "register"}]
      puts $sinks [join [list $clock_name [level_of $name] $kind [format %.2f [expr {$arrival - $origin}]] $name] "\t"]
    }
    progress "$clock_name sinks written, $missing without an arrival"
  }
  close $sinks
}
progress "done"
exit 0
