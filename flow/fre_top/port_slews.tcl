# Worst slew at the top's output ports and at the lookup interface's ports, on
# the extracted wires of one stage (final for the base revision, eco for the
# ECO revision). It prints figures and judges nothing: sign-off's electrical
# check judges the constraints' limits.

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set stage $::env(FLOW_SLEW_STAGE)
open_stage $stage
annotate_extracted $results_dir/$stage/$design.spef

set file [open $results_dir/$stage/reports/port_slews.rpt w]
puts $file "# group worst_ps port ports"
foreach {group ports} [list outputs [get_ports -filter "direction == output"] out_* [get_ports out_*]] {
  set worst -1.0
  set worst_port ""
  foreach port $ports {
    set slew [get_property $port slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_port [get_full_name $port]
    }
  }
  if {$worst_port eq ""} {
    error "slews: no port in group $group"
  }
  puts $file [format "%s %.1f %s %d" $group $worst $worst_port [llength $ports]]
  puts [format "slews: %s %s worst %.1f ps at %s, %d ports" $stage $group $worst $worst_port [llength $ports]]
}
close $file
