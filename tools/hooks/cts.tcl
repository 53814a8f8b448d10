# Clock tree settings for laypnr

# Bound the spread of the tree, which the tree builder otherwise spends on timing.
lappend ::clock_tree_options -max_skew $::clock_spread

# Price area low against period at the top, as in placement, so that the
# repairs after the tree keep strong repeaters on the spine wires.
if {$::design eq "fre_top"} {
  set_opt_config -area_per_period 20
}
