# ECO settings for laypnr

# Keep setup repair to sizes, threshold swaps and buffers. Without these
# options it also rebuilds cones of logic, moves cells along late paths and,
# for a miss under 4% of the period, changes the clock tree.
lappend ::eco_setup_options -skip_remap -skip_cell_moves -skip_last_gasp

# Change a few cells at a time, each step timed, and step no cell down. On
# the base of commit 48af6ca the top's repair went on to a buffering pass
# that added 2,261 buffers. On that of commit e16851a it stepped down five
# repeaters of the spine broadcast to unload late branches, and once their
# nets were routed again the broadcast read -10.4 ps on the flow's
# extraction, against -1.5 ps with these options.
lappend ::eco_setup_options -few_cells -skip_size_down

# Price area low against period, as at the top's base stages, so that
# repair buffers and sizes up where a swap of threshold is not enough.
set_opt_config -area_per_period 20
