# Clock tree settings for laypnr

# Bound the spread of the tree, which the tree builder otherwise spends on timing.
lappend ::clock_tree_options -max_skew $::clock_spread

# Aim the leaves at the level's clock slew where it gives one. This builder
# reads set_max_transition -clock_path as a bound on its own aim, not as the
# aim, and then built the slice's tree for 38.5 ps.
if {[info exists ::clock_leaf_slew]} {
  lappend ::clock_tree_options -max_slew $::clock_leaf_slew
}

# Price area low against period at the top, as in placement, so that the
# repairs after the tree keep strong repeaters on the spine wires.
if {$::design eq "fre_top"} {
  set_opt_config -area_per_period 20
}
