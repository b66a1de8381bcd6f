source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl
open_stage 3_scan_swap

place_spares $spare_reach $spare_cluster $spare_rich_region $spare_rich_totals $site_width
connect_supplies

set_dont_use $dont_use
# Timing drives the placement, but its buffers are not kept: the repairs after the tree
# find fewer paths to mend (2,900 placement buffers at the top, 580 in the partition).
global_placement -density $placement_density -timing_driven -keep_resize_below_overflow 0

save_stage 4_gpl

check_timing_setup
