# Synthesis of one level

lassign $argv level out threads
set_thread_count $threads

# slow corner libraries, RVT first, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# cells kept out of the netlist
# Only flip-flops with a scan twin (SDFH) may be used, because the layout swaps every flip-flop for its scan cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# The RTL places this clock gate itself, and no others are inferred.
unset_dont_use ICGx1_ASAP7_75t_R

# register rules for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# read the design
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$env(SYNTH_RTL)
link_design

# keep the clock gates of the RTL, each placed by fre_clock_gate as u_icg
set gates [get_cells -hierarchical -quiet *u_icg]
puts "synthesis: keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, while synthesis counts a port delay on a real
# clock from the source, ahead of its estimated tree. A latency of 1 ps lets the ports count from the registers and
# still times the tree behind each clock gate.
set_clock_latency 1 [all_clocks]

puts "synthesis: building $level"
synthesize -stages $out/stages -removed $out/$level.removed.tsv

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -violators > $out/electrical.rpt
report_estimate > $out/estimate.rpt
report_memories > $out/memories.rpt

# count cells by threshold voltage
set count [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt]} {
    dict incr count $vt
  }
}
set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set mix [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d standard cells" \
  [expr {100.0 * [dict get $count R] / $total}] [expr {100.0 * [dict get $count L] / $total}] \
  [expr {100.0 * [dict get $count SL] / $total}] $total]
puts "synthesis: $mix"
set summary [open $out/vt_mix.txt w]
puts $summary $mix
close $summary

# write the netlist last, since make takes it as the mark of a finished run
write_register_record $out/$level.registers.tsv
write_netlist $out/$level.v
puts "synthesis: wrote $out/$level.v"
