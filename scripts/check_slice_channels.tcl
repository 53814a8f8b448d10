# Channels between the slices

set input $::env(CHANNEL_INPUT)
set limit $::env(SLICE_CHANNEL_LIMIT_UM)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/fre_top/setup.tcl

# read the layout
if {![file exists $input]} {
  puts "channels: FAIL no layout $input"
  exit 1
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_layout_libraries
  read_def $input
}
puts "channels: fre_top from $input"

# order the slices west to east
set slices {}
foreach inst [insts_of_master fre_slice] {
  lappend slices [list [microns [[$inst getBBox] xMin]] $inst]
}
set slices [lmap pair [lsort -real -index 0 $slices] {lindex $pair 1}]
if {[llength $slices] != 4} {
  puts "channels: FAIL [llength $slices] slices placed, 4 expected"
  exit 1
}

# measure each channel
set failures 0
set previous ""
foreach inst $slices {
  set box [$inst getBBox]
  puts [format "channels: %s at x %.2f to %.2f um, y %.2f to %.2f um" [$inst getName] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  if {$previous ne ""} {
    set width [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set name "[$previous getName] to [$inst getName]"
    if {$width > $limit || $width < 0} {
      puts [format "channels: FAIL %s %.2f um, limit %s um" $name $width $limit]
      incr failures
    } else {
      puts [format "channels: PASS %s %.2f um, limit %s um" $name $width $limit]
    }
  }
  set previous $inst
}
exit [expr {$failures > 0}]
