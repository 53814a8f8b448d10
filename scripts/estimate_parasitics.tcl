# Parasitics estimate of a placed level

set stage_dir $::env(ESTIMATE_STAGE_DIR)
set spef_file $::env(ESTIMATE_SPEF)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# read the placed level
read_libraries
read_db $stage_dir/$design.odb

# estimate the wires as the flow does
source $platform_dir/setRC.tcl
if {[info exists signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
apply_routing_layers
estimate_parasitics -placement -spef_file $spef_file
puts "estimate: $design from $stage_dir/$design.odb into $spef_file"
