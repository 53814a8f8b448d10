# Flat slack against the level runs

set runs [dict create fre_slice $::env(FLAT_SLICE_RUN) fre_top $::env(FLAT_TOP_RUN)]
set failures 0
set estimates 0
set verdicts {}

# A negative flat slack counts as seen by a level run when that run's own
# worst slack of the mode, corner and check is no better, within 1 ps for
# rounding.
set tolerance 1.0

# Worst slack of a level run from its report, in ps, or empty
proc level_figure {level check mode corner} {
  set report [dict get $::runs $level]/report.json
  if {![file exists $report]} {
    return ""
  }
  set file [open $report]
  set text [read $file]
  close $file
  set key "${check}_slack_${mode}_[string toupper $corner]_ns"
  if {[regexp "\"$key\": (-?\[0-9.eE+-\]+)" $text -> value]} {
    return [expr {1000.0 * $value}]
  }
  return ""
}

if {$argc == 0} {
  puts "flat_timing: FAIL no flat timing results given"
  exit 1
}

puts "flat_timing: worst flat slack at the endpoints of each level, against the worst slack of that level's own run"
puts [format "%-6s %-6s %-6s %-9s %10s %9s %10s  %s" mode corner check level "worst ps" violating "level ps" endpoint]
foreach file_name $argv {
  if {![file exists $file_name]} {
    puts "flat_timing: FAIL $file_name is missing"
    incr failures
    continue
  }
  set file [open $file_name]
  set lines [split [string trim [read $file]] "\n"]
  close $file

  # read the header
  set current {}
  foreach line $lines {
    if {[regexp {^# mode (\S+) corner (\S+)} $line -> mode corner]} {
      continue
    }
    if {[regexp {^# views (\S+) (.*) (current|stale|none) (\S+)$} $line -> level source run spef]} {
      dict set current $level [expr {$run eq "current"}]
      if {$source eq "placement estimate"} {
        incr estimates
      }
    }
  }

  # judge each level's worst slack
  set overall {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] check inst slack endpoint count
    set level [expr {[string match u_slice* $inst] ? "fre_slice" : "fre_top"}]
    set figure ""
    if {[dict exists $current $level] && [dict get $current $level]} {
      set figure [level_figure $level $check $mode $corner]
    }
    set shown [expr {$figure eq "" ? "-" : [format %.1f $figure]}]
    if {$slack eq "none"} {
      puts [format "%-6s %-6s %-6s %-9s %10s %9s %10s  %s" $mode $corner $check $inst "-" 0 $shown "no endpoint"]
      continue
    }
    puts [format "%-6s %-6s %-6s %-9s %10.1f %9d %10s  %s" $mode $corner $check $inst $slack $count $shown $endpoint]
    if {![dict exists $overall $check] || $slack < [lindex [dict get $overall $check] 0]} {
      dict set overall $check [list $slack $endpoint]
    }
    if {$slack >= 0} {
      continue
    }
    if {$figure ne "" && $figure <= $slack + $tolerance} {
      lappend verdicts [format "flat_timing: note %s %s %s %s %.1f ps is no worse than the %s run's %.1f ps" \
        $mode $corner $check $inst $slack $level $figure]
      continue
    }
    set seen [expr {$figure eq "" ? "no current $level run to compare" : [format "the %s run gives %.1f ps" $level $figure]}]
    lappend verdicts [format "flat_timing: FAIL %s %s %s %s %.1f ps at %s, %s" $mode $corner $check $inst $slack $endpoint $seen]
    incr failures
  }
  dict for {check worst} $overall {
    puts [format "flat_timing: %s %s %s worst %.1f ps at %s" $mode $corner $check {*}$worst]
  }
}

foreach line $verdicts {
  puts $line
}
if {$estimates > 0} {
  puts "flat_timing: note the top's wires are a placement estimate, so these figures are estimates"
}
if {$failures > 0} {
  puts "flat_timing: FAIL $failures negative flat slacks that the level runs do not show"
  exit 1
}
puts "flat_timing: PASS no negative flat slack beyond the level runs'"
exit 0
