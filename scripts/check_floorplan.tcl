# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set input $::env(FLOW_CHECK_INPUT)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/$level/setup.tcl

# Targets of the specification, held against the flow's settings and the layout
set targets {
  fre_slice {utilisation 0.56 top_layer M6 supply_layers M6 chain_limit 1000 chains {clk 24}}
  fre_top {utilisation {} top_layer M7 supply_layers {M8 M9} chain_limit 1000 chains {clk 15 tb_clk 1}}
}
set target [dict get $targets $level]
set failures 0

# Print one result and count failures
proc result {passed name detail} {
  if {$passed} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

# read the layout
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_layout_libraries
  read_def $input
}
set block [ord::get_db_block]
puts "check: $level from $input"

# settings against the targets
set wanted [dict get $target utilisation]
if {$wanted ne ""} {
  result [expr {abs($target_utilisation - $wanted) < 1e-6}] "utilisation setting" \
    "target $target_utilisation, specification $wanted"
}
result [expr {$max_layer eq [dict get $target top_layer]}] "routing layer setting" \
  "top layer $max_layer, specification [dict get $target top_layer]"
result [expr {$scan_chain_limit <= [dict get $target chain_limit]}] "chain length setting" \
  "$scan_chain_limit flops, specification [dict get $target chain_limit]"

# utilisation
# A DEF carries no core area, and the rows that stand for it are cut around
# the macros, so the core of a DEF is taken as the die less the flow's margin.
set core [$block getCoreArea]
if {[file extension $input] ne ".odb"} {
  set die [$block getDieArea]
  set core [odb::new_Rect [expr {[$die xMin] + [dbu $core_margin]}] [expr {[$die yMin] + [dbu $core_margin]}] \
    [expr {[$die xMax] - [dbu $core_margin]}] [expr {[$die yMax] - [dbu $core_margin]}]]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
lassign [placed_areas] cell_area macro_area
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilisation}] $cell_area $macro_area $core_area]
if {[info exists utilisation_band]} {
  lassign $utilisation_band low high
  result [expr {$utilisation >= $low && $utilisation <= $high}] "utilisation" \
    "$detail, band [expr {100 * $low}]% to [expr {100 * $high}]%"
} else {
  puts "check: utilisation $detail"
}

# every cell placed and clear of the macros' keep-outs
set unplaced 0
set intruders {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
      [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
      [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result [expr {$unplaced == 0}] "placement" "$unplaced of [llength [$block getInsts]] instances unplaced"
result [expr {[llength $intruders] == 0}] "keep-outs" \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# macros inside the core, in their orientations
set expected [macro_orientations]
set turned {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $expected $name]} {
    lappend turned "$name has no planned orientation"
  } elseif {[$inst getOrient] ne [dict get $expected $name]} {
    lappend turned "$name is [$inst getOrient], planned [dict get $expected $name]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
}
result [expr {[dict size $expected] > 0 && [llength $turned] == 0}] "macro orientation" \
  "[dict size $expected] macros, [llength $turned] turned [lrange $turned 0 4]"
result [expr {[llength $outside] == 0}] "macros in the core" "[llength $outside] outside [lrange $outside 0 4]"

# the way rule of the slice, straight from the specification
if {$level eq "fre_slice"} {
  set wrong {}
  dict for {way words} [table_macros fakeram_256x128] {
    dict for {word inst} $words {
      set wanted [expr {$way % 2 == 0 ? "MY" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        lappend wrong "way $way word $word is [$inst getOrient]"
      }
    }
  }
  result [expr {[llength $wrong] == 0}] "way orientation" "ways 0 and 2 MY, 1 and 3 R0 [lrange $wrong 0 4]"
}

# pins on their edges, layers and stretches
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach candidate [pin_rules] {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  lassign $rule pattern edge layers low high
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $centre_x}
        top {set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $centre_x}
        left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $centre_y}
        right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $centre_y}
        default {set on_edge 0; set position 0}
      }
      if {!$on_edge || $layer ni $layers || $position < $low || $position > $high} {
        lappend misplaced "$name on $layer at [format {%.2f %.2f} $centre_x $centre_y]"
      }
    }
  }
}
result [expr {$pin_count > 0 && [llength $misplaced] == 0}] "pins" \
  "$pin_count pin shapes, [llength $misplaced] off their edge, layer or stretch [lrange $misplaced 0 4]"

# supply pins on their layer
set supply_wanted [lsort [dict get $target supply_layers]]
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[lsort [dict keys $supply_layers]] eq $supply_wanted}] "supply pins" \
  "on [lsort [dict keys $supply_layers]], specification $supply_wanted"

# no signal wire or pin above the top routing layer
set top_number [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
      incr high_wires
    }
  }
}
set routed [expr {[llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]]}]
result [expr {$high_wires == 0}] "routing layers" \
  "$high_wires wire shapes above [dict get $target top_layer] on $routed routed nets"

# Flops whose scan input a net reaches, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend flops $inst
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more_flops more_ports
      lappend flops {*}$more_flops
      lappend ports {*}$more_ports
    }
  }
  return [list $flops $ports]
}

# scan chains, traced from each scan input
set first_stages [synchroniser_first_stages $reset_ports]
set chained {}
set chain_faults {}
set chain_counts {}
set longest 0
foreach port [ports_matching scan_in*] {
  set index [name_index $port scan_in]
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set clocks {}
  set end {}
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    lassign [scan_loads $net] loads ports
    set end $ports
    if {[llength $loads] != 1} {
      if {[llength $loads] > 1} {
        lappend chain_faults "$port splits into [llength $loads] scan inputs"
      }
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $chained $flop]} {
      lappend chain_faults "$port meets [$flop getName] twice"
      break
    }
    dict set chained $flop $index
    lappend flops $flop
    dict set clocks [clock_root $flop] 1
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    continue
  }
  set longest [expr {max($longest, [llength $flops])}]
  # The last flop may also drive a functional port, through its own buffer.
  if {"scan_out\[$index\]" ni $end} {
    lappend chain_faults "$port ends at '$end'"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "$port has clocks [dict keys $clocks]"
  }
  if {[llength $flops] > [dict get $target chain_limit]} {
    lappend chain_faults "$port has [llength $flops] flops"
  }
  if {[lindex $flops end] in $first_stages} {
    lappend chain_faults "$port ends on synchroniser [[lindex $flops end] getName]"
  }
  dict incr chain_counts [lindex [dict keys $clocks] 0]
}

# every flop a scan flop on a chain, the reset synchronisers too
set loose 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained $inst]} {
      incr loose
    }
  } elseif {[is_register $inst]} {
    lappend chain_faults "[$inst getName] is no scan flop"
  }
}
result [expr {$chain_counts eq [dict get $target chains]}] "scan chains" \
  "chains per clock {$chain_counts}, specification {[dict get $target chains]}"
result [expr {[llength $chain_faults] == 0 && $loose == 0}] "scan chain rules" \
  "$scan_flops scan flops, $loose on no chain, longest chain $longest, [llength $chain_faults] faults [lrange $chain_faults 0 4]"

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
exit 0
