# Clock tree settings for laypnr

# Bound the spread of the tree, which the tree builder otherwise spends on timing.
lappend ::clock_tree_options -max_skew $::clock_spread
