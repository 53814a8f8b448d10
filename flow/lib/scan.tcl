# Scan insertion

# Scan twin of a flop master: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L
proc scan_twin {master_name} {
  if {[regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDF\1\2} twin]} {
    return $twin
  }
  return ""
}

# Net of a port, made when the port has none
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "flow: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Flops that hold the first stage of a synchroniser: their data comes from
# another clock or from an asynchronous reset port
proc synchroniser_first_stages {reset_ports} {
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && $source in $reset_ports} {
      lappend first $inst
    } elseif {$kind eq "pin" && [is_register [$source getInst]]} {
      if {[clock_root [$source getInst]] ne [clock_root $inst]} {
        lappend first $inst
      }
    }
  }
  return $first
}

# Swap every flop for its scan twin, shift enable on scan_en. The reset
# synchronisers are swapped too, so the tester sets the core reset through
# their second stages. The database has no scan commands, so each flop is made
# anew with the same name and nets.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set old_master [[$inst getMaster] getName]
    if {[string match SDF* $old_master]} {
      continue
    }
    set twin [scan_twin $old_master]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
      lappend missing "[$inst getName] ($old_master)"
      continue
    }
    set name [$inst getName]
    set flop [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $missing] > 0} {
    error "scan: no scan twin for [llength $missing] flops, such as [lrange $missing 0 4]"
  }

  # check the clock gates' test enable
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [net_source [[$inst findITerm SE] getNet]] kind source
      if {$kind ne "port" || $source ne "scan_en"} {
        error "scan: clock gate [$inst getName] has its test enable from $kind $source"
      }
    }
  }
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order one strip of flops as a loop from the south edge: up the west half, down the east half
proc order_strip {flops} {
  set placed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set by_x [lsort -real -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Order one strip of flops by the clock leaf that drives them, after the tree is built.
# Neighbours on one leaf share their whole clock path, so their shift paths carry no
# on-chip variation and need no hold cells. The leaves follow the same loop as order_strip.
proc order_strip_by_leaf {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set placed {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [inst_centre $inst] inst_x inst_y
      set x [expr {$x + $inst_x / [llength $members]}]
      set y [expr {$y + $inst_y / [llength $members]}]
    }
    lappend placed [list $members $x $y]
  }
  set by_x [lsort -real -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item $west {
    lappend order {*}[sort_by_y [lindex $item 0] -increasing]
  }
  foreach item $east {
    lappend order {*}[sort_by_y [lindex $item 0] -decreasing]
  }
  return $order
}

# Sort instances by the y of their centres
proc sort_by_y {insts direction} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst [lindex [inst_centre $inst] 1]]
  }
  set sorted {}
  foreach item [lsort -real $direction -index 1 $placed] {
    lappend sorted [lindex $item 0]
  }
  return $sorted
}

# Remove buffers and inverters whose outputs drive nothing, as a restitch leaves them
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Connect a flop's scan input to a net
proc connect_scan_input {flop net} {
  set si [$flop findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
}

# Net on a flop's output, made when the output is unused
proc flop_output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

# The buffer that stands alone between a port and the logic, or "" where the port has none
proc own_port_buffer {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Net that feeds a chain from its scan input port, behind the port's own buffer if it has one
proc scan_input_net {port_name} {
  set buffer [own_port_buffer $port_name]
  if {$buffer eq ""} {
    return [port_net $port_name]
  }
  return [[$buffer findITerm Y] getNet]
}

# Put a scan output port on a net, removing the tie cell and buffers that held it low.
# The port's own buffer stays, and only its input moves.
proc connect_scan_output {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set buffer [own_port_buffer $port_name]
  if {$buffer ne ""} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
  } else {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
    }
  }
  while {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
      break
    }
    set input_net "NULL"
    if {![string match TIE* $master]} {
      set input_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input_net
  }
  if {$buffer ne ""} {
    $input connect $net
  } else {
    $bterm connect $net
  }
}

# Stitch the scan flops into chains by location, one clock a chain.
# chain_ports is a dict from clock port to the indices of its scan ports.
proc stitch_scan_chains {chain_ports reset_ports limit report_file {order_proc order_strip}} {
  set block [ord::get_db_block]
  set first_stages [synchroniser_first_stages $reset_ports]
  set report [open $report_file w]
  puts $report "chain clock flops first last"

  # group flops by clock
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend groups [clock_root $inst] $inst
    }
  }
  foreach clock [dict keys $groups] {
    if {![dict exists $chain_ports $clock]} {
      error "scan: [llength [dict get $groups $clock]] flops on clock '$clock', which has no chains"
    }
  }

  dict for {clock indices} $chain_ports {
    if {![dict exists $groups $clock]} {
      error "scan: no flops on clock $clock"
    }
    set flops [dict get $groups $clock]
    set chain_count [llength $indices]
    if {[llength $flops] > $chain_count * $limit} {
      puts "scan: warning, [llength $flops] flops on $clock need more than $chain_count chains of $limit"
    }

    # order the ports west to east
    set ports {}
    foreach index $indices {
      set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
      lappend ports [list $index [$box xMin]]
    }
    set ports [lsort -integer -index 1 $ports]

    # cut the flops into strips of equal count, west to east
    set by_x {}
    foreach inst $flops {
      lappend by_x [list $inst [lindex [inst_centre $inst] 0]]
    }
    set by_x [lsort -real -index 1 $by_x]
    set total [llength $by_x]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set begin [expr {$chain * $total / $chain_count}]
      set end [expr {($chain + 1) * $total / $chain_count - 1}]
      set strip {}
      foreach item [lrange $by_x $begin $end] {
        lappend strip [lindex $item 0]
      }
      set order [$order_proc $strip]

      # keep a synchroniser's first stage off the end of the chain
      for {set moved 0} {$moved < [llength $order]} {incr moved} {
        set tail [lindex $order end]
        if {$tail ni $first_stages} {
          break
        }
        set order [linsert [lrange $order 0 end-1] 0 $tail]
      }
      if {[lindex $order end] in $first_stages} {
        error "scan: chain on $clock ends on a synchroniser"
      }

      # connect port, flops and port
      set index [lindex [lindex $ports $chain] 0]
      set net [scan_input_net "scan_in\[$index\]"]
      foreach flop $order {
        connect_scan_input $flop $net
        set net [flop_output_net $flop]
      }
      connect_scan_output "scan_out\[$index\]" $net
      puts $report "$index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
  }
  close $report
  puts "scan: chains written to $report_file"
}

# Cut a list of pins into groups of at most fanout by location, in columns
proc cluster_pins {pins fanout} {
  set placed {}
  foreach iterm $pins {
    lappend placed [concat [list $iterm] [inst_centre [$iterm getInst]]]
  }
  set group_count [expr {int(ceil(double([llength $placed]) / $fanout))}]
  set column_count [expr {int(ceil(sqrt($group_count)))}]
  set by_x [lsort -real -index 1 $placed]
  set total [llength $by_x]
  set groups {}
  for {set column 0} {$column < $column_count} {incr column} {
    set begin [expr {$column * $total / $column_count}]
    set end [expr {($column + 1) * $total / $column_count - 1}]
    set by_y [lsort -real -index 2 [lrange $by_x $begin $end]]
    for {set start 0} {$start < [llength $by_y]} {incr start $fanout} {
      lappend groups [lrange $by_y $start [expr {$start + $fanout - 1}]]
    }
  }
  return $groups
}

# Buffer tree on a port's net, built by location.
# Placement repair leaves case-analysed ports such as scan_en alone, so the
# tree is built here, level by level, and legalised with the other cells.
proc buffer_port_tree {port_name master_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set root [port_net $port_name]
  $root setDoNotTouch 0

  # take off the buffers that synthesis or placement put on the net
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        foreach load [$output getITerms] {
          if {![$load isOutputSignal]} {
            $load disconnect
            $load connect $root
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }

  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set added 0
  while {[llength $loads] > $fanout} {
    set inputs {}
    set index 0
    foreach group [cluster_pins $loads $fanout] {
      set name "${port_name}_tree_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      set x 0.0
      set y 0.0
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $item 1] / [llength $group]}]
        set y [expr {$y + [lindex $item 2] / [llength $group]}]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [dbu $x] [dbu $y]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr index
      incr added
    }
    set loads $inputs
    incr level
  }
  puts "scan: $removed buffers taken off $port_name, $added buffers in $level levels put on"
}

# Depth, buffer count and largest fanout of the tree on a port
proc report_port_tree {port_name} {
  set nets [list [port_net $port_name]]
  set depth 0
  set buffers 0
  set widest 0
  set loads 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr loads
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
    if {[llength $nets] > 0} {
      incr depth
    }
  }
  puts "scan: $port_name tree of $buffers buffers, $depth levels, $loads loads, largest fanout $widest"
}
