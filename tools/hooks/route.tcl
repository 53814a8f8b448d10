# Routing settings for laypnr

# Price area low against period at the top, as in placement, so that the
# repairs on routed wires keep strong repeaters on the spine wires.
if {$::design eq "fre_top"} {
  set_opt_config -area_per_period 20
}

# Keep the slice's second hold pass to the ends that miss the margin. Without
# -hold_missed_only this tool also pads ends that meet it, and the pass put
# 2,013 more delay cells on the slice where two ends missed.
lappend ::route_hold_options -hold_missed_only
