# Repair procedures

# Step hold cells down a size where their paths miss a setup target and keep
# hold slack above a floor at every corner; returns the steps made
proc trade_hold_cells {setup_target hold_floor} {
  set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set resized 0
  foreach cell [get_cells -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    while {[get_property $output slack_max] < $setup_target} {
      set master [get_property $cell ref_name]
      regexp {^(HB\dxp67)_ASAP7_75t_(\w+)$} $master -> size vt
      set index [lsearch $sizes $size]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        break
      }
      set setup [get_property $output slack_max]
      replace_cell $cell [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
      if {[get_property $output slack_min] < $hold_floor || [get_property $output slack_max] <= $setup} {
        replace_cell $cell $master
        break
      }
      incr resized
    }
  }
  puts "timing: $resized steps down of hold cells on late paths"
  return $resized
}

# Take loads that need no hold delay off shared hold cells, where their
# setup misses a target and their hold keeps a floor; returns the loads moved
# Hold repair puts one delay cell in front of several loads of a net, so a
# load that lacks setup can pay for its neighbour's hold.
proc unshare_hold_cells {setup_target hold_floor} {
  set block [ord::get_db_block]
  set moved 0
  foreach cell [get_cells -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
    set inst [$block findInst [get_full_name $cell]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    foreach iterm $loads {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set setup [get_property $pin slack_max]
      if {$setup >= $setup_target} {
        continue
      }
      $iterm disconnect
      $iterm connect $input_net
      if {[get_property $pin slack_min] < $hold_floor || [get_property $pin slack_max] <= $setup} {
        $iterm disconnect
        $iterm connect $output_net
        continue
      }
      incr moved
    }
  }
  puts "timing: $moved loads taken off shared hold cells"
  return $moved
}
