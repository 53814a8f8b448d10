# Flow procedures

set flow_start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)
set netlist_file $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set slice_views $::env(FLOW_SLICE_VIEWS)
set hook_dir $::env(FLOW_HOOKS)
set flow_lib_dir [file dirname [info script]]

source $flow_lib_dir/query.tcl
source $flow_lib_dir/scan.tcl
source $flow_lib_dir/reports.tcl
source $flow_lib_dir/regions.tcl
source $flow_lib_dir/repair.tcl

# Liberty of one corner, every threshold voltage
proc corner_libraries {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Read timing libraries for both corners
proc read_libraries {} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach file [corner_libraries [string toupper $corner]] {
      read_liberty -corner $corner $file
    }

    # The memories have typical views only, so one file serves both corners.
    foreach master $::macro_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$master.lib
    }
    foreach file [dict get $::block_views $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Read technology, cell and macro LEF
proc read_layout_libraries {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach file $::block_lefs {
    read_lef $file
  }
}

# Settings of every stage after the netlist is linked
proc apply_design_settings {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
  set_dont_use $::dont_use_cells
}

# Layers for routing and for its estimates
proc apply_routing_layers {} {
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
}

# Open the database that a stage saved
proc open_stage {stage} {
  read_libraries
  read_db $::results_dir/$stage/$::design.odb
  apply_design_settings
  apply_routing_layers
  puts "flow: opened $stage of $::design"
}

# Save the database, a DEF and the netlist of a stage
proc save_stage {stage} {
  set dir $::results_dir/$stage
  file mkdir $dir
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
  write_verilog $dir/$::design.v
  set minutes [format %.1f [expr {([clock seconds] - $::flow_start) / 60.0}]]
  puts "flow: saved $stage of $::design after $minutes min"
}

# Source a stage's hook once its design is open. Hooks keep the settings
# that only one tool takes apart from the flow.
proc run_hook {stage} {
  set file [file join $::hook_dir $stage.tcl]
  if {[file exists $file]} {
    puts "flow: hook $file"
    uplevel #0 [list source $file]
  }
}

# Directory for a stage's reports
proc report_dir {stage} {
  set dir $::results_dir/$stage/reports
  file mkdir $dir
  return $dir
}

# Snap a length to a grid, downwards
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Microns to database units
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Database units to microns
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
