# SLVT share of a level

set level $::env(FLOW_LEVEL)
set input $::env(SLVT_INPUT)
set limit $::env(SLVT_SHARE_LIMIT_PCT)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/$level/setup.tcl

# read the layout
if {![file exists $input]} {
  puts "slvt: FAIL no layout $input"
  exit 1
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_layout_libraries
  read_def $input
}
puts "slvt: $level from $input"

# count standard cells by threshold voltage
# Fillers, decaps (both of class CORE SPACER), taps and end caps are left out, as are macros and slices.
set counts {R 0 L 0 SL 0 other 0}
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt: FAIL $level has no standard cells"
  exit 1
}

# report the shares
foreach {flavour name} {R RVT L LVT SL SLVT other "no flavour"} {
  set count [dict get $counts $flavour]
  if {$count > 0 || $flavour ne "other"} {
    puts [format "slvt: %-10s %7d cells, %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
  }
}
puts "slvt: $total standard cells counted, $skipped fillers, decaps, taps and macros left out"
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "slvt: FAIL %s SLVT share %.1f%%, limit %s%%" $level $share $limit]
  exit 1
}
puts [format "slvt: PASS %s SLVT share %.1f%%, limit %s%%" $level $share $limit]
exit 0
