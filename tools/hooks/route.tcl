# Routing settings for laypnr

# Price area low against period at the top, as in placement, so that the
# repairs on routed wires keep strong repeaters on the spine wires.
if {$::design eq "fre_top"} {
  set_opt_config -area_per_period 20
}
