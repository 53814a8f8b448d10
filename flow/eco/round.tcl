# ECO round procedures

set eco_base_dir $::env(FLOW_ECO_BASE)
set eco_dir $::results_dir/eco

# Open the base revision's final database with the ECO constraints and its parasitics
proc open_eco_base {} {
  read_libraries
  read_db $::eco_base_dir/$::design.odb
  apply_design_settings
  apply_routing_layers
  set spef_file $::eco_base_dir/$::design.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
  }
  puts "flow: opened $::eco_base_dir/$::design.odb with $spef_file"
}

# Master, place and orientation of every instance but fillers
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Instances added, resized or moved since a snapshot, and names removed
proc changes_since {snapshot} {
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $snapshot $name] old_master x y orient
    if {[$master getName] ne $old_master} {
      lappend resized $inst
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $inst
    }
  }
  set removed {}
  foreach name [dict keys $snapshot] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Lock every placed cell that the repairs left alone, so that legalisation
# moves only the new and resized ones; returns the cells locked
proc lock_unchanged {snapshot} {
  set changes [changes_since $snapshot]
  set changed [dict create]
  foreach inst [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] unchanged cells locked, [dict size $changed] free to move"
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every signal net that meets an added, resized or moved cell
proc destroy_changed_wires {snapshot} {
  set changes [changes_since $snapshot]
  set nets [dict create]
  foreach inst [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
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
  puts "eco: wires of $count nets taken off for rerouting"
}

# Write the changed instances against a snapshot and print their counts
proc report_changes {snapshot file_name} {
  set changes [changes_since $snapshot]
  set file [open $file_name w]
  puts $file "change\tinstance\tbase_master\tmaster"
  foreach kind {added resized moved} {
    foreach inst [dict get $changes $kind] {
      set name [$inst getName]
      set old [expr {[dict exists $snapshot $name] ? [lindex [dict get $snapshot $name] 0] : "-"}]
      puts $file "$kind\t$name\t$old\t[[$inst getMaster] getName]"
    }
  }
  foreach name [dict get $changes removed] {
    puts $file "removed\t$name\t[lindex [dict get $snapshot $name] 0]\t-"
  }
  close $file
  set counts {}
  foreach kind {added resized moved removed} {
    lappend counts "[llength [dict get $changes $kind]] $kind"
  }
  puts "eco: [join $counts {, }] of [dict size $snapshot] base instances"
}

# Worst setup path of each path group already defined, at the slow corner
proc report_group_worst {dir} {
  report_checks -path_delay max -corner ss -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > $dir/setup_groups.rpt
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] {
    puts [format "timing: group %-12s worst %7.1f ps, %s to %s" [$path path_group_name] \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# Endpoints that miss setup at the slow corner and hold at the fast one
proc report_endpoint_counts {label} {
  set setup [llength [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  set hold [llength [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts "timing: $label $setup endpoints miss setup at ss, $hold miss hold at ff"
}
