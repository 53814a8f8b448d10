# ECO settings for laypnr

# Keep setup repair to sizes, threshold swaps and buffers. Without these
# options it also rebuilds cones of logic, moves cells along late paths and,
# for a miss under 4% of the period, changes the clock tree.
lappend ::eco_setup_options -skip_remap -skip_cell_moves -skip_last_gasp

# Price area low against period, as at the top's base stages, so that
# repair buffers and sizes up where a swap of threshold is not enough.
set_opt_config -area_per_period 20
