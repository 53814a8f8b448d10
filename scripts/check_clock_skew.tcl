# Clock insertion and skew over every level

set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set judged_clock clk
set failures 0

if {$argc == 0} {
  puts "clock: FAIL no sink arrivals given"
  exit 1
}

puts "clock: late arrivals from the clock port at every register and macro clock pin, derates included"

# Count, mean, first and last arrival of a list
proc spread {arrivals} {
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [list $count $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

foreach file_name $argv {
  if {![file exists $file_name]} {
    puts "clock: FAIL $file_name is missing"
    incr failures
    continue
  }

  # read the sinks of each clock and level
  set file [open $file_name]
  set corner ""
  set estimate 0
  set arrivals {}
  set first {}
  set last {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^# mode \S+ corner (\S+)} $line -> corner]} {
      continue
    }
    if {[string match "# views *placement estimate*" $line]} {
      set estimate 1
    }
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] clock level kind arrival pin
    dict lappend arrivals [list $clock $level] $arrival
    if {![dict exists $first $clock] || $arrival < [lindex [dict get $first $clock] 0]} {
      dict set first $clock [list $arrival $pin]
    }
    if {![dict exists $last $clock] || $arrival > [lindex [dict get $last $clock] 0]} {
      dict set last $clock [list $arrival $pin]
    }
  }
  close $file
  if {![dict exists $first $judged_clock]} {
    puts "clock: FAIL $file_name has no sink of $judged_clock"
    incr failures
    continue
  }

  # report each level's sinks, and judge the insertion of clk
  foreach clock [lsort [dict keys $first]] {
    set judged [expr {$clock eq $judged_clock}]
    puts [format "clock: %s at %s%s" $clock $corner [expr {$estimate ? ", the top on a placement estimate" : ""}]]
    puts [format "  %-9s %7s %9s %9s %9s  %s" level sinks "mean ps" "min ps" "max ps" [expr {$judged ? "insertion" : ""}]]
    foreach key [lsort [dict keys $arrivals [list $clock *]]] {
      set level [lindex $key 1]
      lassign [spread [dict get $arrivals $key]] count mean earliest latest
      set verdict ""
      if {$judged} {
        set verdict [expr {$latest <= $insertion_limit ? "pass" : "FAIL"}]
      }
      puts [format "  %-9s %7d %9.1f %9.1f %9.1f  %s" $level $count $mean $earliest $latest $verdict]
      if {$verdict eq "FAIL"} {
        puts [format "clock: FAIL %s %s insertion %s %.1f ps, limit %s ps" $clock $corner $level $latest $insertion_limit]
        incr failures
      }
    }
    lassign [dict get $first $clock] earliest earliest_pin
    lassign [dict get $last $clock] latest latest_pin
    puts [format "  earliest %.1f ps at %s" $earliest $earliest_pin]
    puts [format "  latest %.1f ps at %s" $latest $latest_pin]
    if {!$judged} {
      continue
    }

    # judge the skew over all levels
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "clock: %s %s %s skew %.1f ps over every level, limit %s ps" $verdict $clock $corner $skew $skew_limit]
    if {$latest <= $insertion_limit} {
      puts [format "clock: PASS %s %s insertion %.1f ps, limit %s ps" $clock $corner $latest $insertion_limit]
    }
  }
}

if {$failures > 0} {
  puts "clock: FAIL $failures limits missed"
  exit 1
}
puts "clock: PASS insertion and skew of $judged_clock at every corner given"
exit 0
