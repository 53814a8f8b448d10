# Design queries

# Instances of one master, sorted by name
proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Number that follows a word in a hierarchical name, such as way in u_table.g_way[2]
proc name_index {name word} {
  if {[regexp -nocase "${word}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
    return [scan $index %d]
  }
  return -1
}

# Sort instances by the index that follows a word in their names
proc sort_by_index {insts word} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [name_index [$inst getName] $word] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Table macros as a dict of way and word, from their names.
# The names must carry the way and the word (u_way2.u_word1) or one running
# index (g_macro[7]), which counts three words a way.
proc table_macros {master_name} {
  set insts [insts_of_master $master_name]
  set table {}
  foreach inst $insts {
    set name [$inst getName]
    set way [name_index $name way]
    set word [name_index $name word]
    if {$way < 0 && [regexp {([0-9]+)} $name -> index]} {
      set index [scan $index %d]
      set way [expr {$index / 3}]
      set word [expr {$index % 3}]
    }
    if {$way < 0 || $word < 0 || $way > 3 || $word > 2} {
      error "flow: no way and word in the macro name $name"
    }
    if {[dict exists $table $way $word]} {
      error "flow: two macros claim way $way word $word"
    }
    dict set table $way $word $inst
  }
  if {[llength $insts] != 12} {
    error "flow: [llength $insts] instances of $master_name, 12 expected"
  }
  return $table
}

# Ports whose names match a glob pattern
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Ports wired straight to the pins of an instance
proc ports_of_inst {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
  }
  return [lsort -unique -dictionary $found]
}

# Bit indices of a bus port, such as scan_in
proc bus_indices {bus} {
  set indices {}
  foreach name [ports_matching "${bus}\\\[*"] {
    lappend indices [name_index $name $bus]
  }
  return [lsort -integer $indices]
}

# Ports that are neither supplies nor matched by any pattern in a list
proc ports_except {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Registers: instances whose master has a clock pin and a data pin
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

# The driving instance term or port of a net, looking through buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none ""}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin $driver]
  }
  return {none ""}
}

# Clock port behind the clock pin of an instance, through gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "pin"} {
      return ""
    }
    set gate [$source getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}
