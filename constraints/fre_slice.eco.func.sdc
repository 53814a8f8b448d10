# fre_slice functional mode, ECO revision

create_clock -name clk -period 709.22 [get_ports clk]
set_clock_uncertainty -setup 22.06 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable low so that only the functional paths are timed. The flow leaves it free while it writes
# the timing views, because a view keeps only the arcs that are timed and the top needs the scan pins' arcs.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] fre_slice.sdc]
