# Placement regions

# Keep the instances whose names match a pattern inside a box {x0 y0 x1 y1} in microns.
# The region is inclusive, so other cells may share it.
proc keep_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "flow: no instance for region $name matches $patterns"
  }
  puts [format "floorplan: region %s at %.1f %.1f %.1f %.1f um holds %d instances" $name $x0 $y0 $x1 $y1 $count]
}

# Span {low high} in microns along x of the pins of an instance that match a pattern
proc inst_pin_span {inst pattern} {
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {min($low, [microns [$box xMin]])}]
    set high [expr {max($high, [microns [$box xMax]])}]
  }
  if {$low > $high} {
    error "flow: no pin of [$inst getName] matches $pattern"
  }
  return [list $low $high]
}
