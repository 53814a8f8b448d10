# fre_slice ports and margins

set clk_period [get_property [get_clocks clk] period]

# propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drivers and loads
# The flow sets timing_views while it writes the slice's timing views, which must not carry a driver on the clock port.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# spine interface, against the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_inputs [all_inputs -no_clocks]
set spine_outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.55 * $clk_period}] $spine_inputs
set_input_delay {*}$outside -min [expr {0.05 * $clk_period}] $spine_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
