# Placement settings for laypnr

# Price area low against period at the top, so that repairs drive the long
# spine wires with strong repeaters. The spine is under a fifth full.
if {$::design eq "fre_top"} {
  set_opt_config -area_per_period 20
}
