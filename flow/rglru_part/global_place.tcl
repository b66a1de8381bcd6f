source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_part/settings.tcl
open_stage 3_scan_swap

set_dont_use $dont_use
# Timing drives the placement, but its buffers are not kept: the repairs after the tree
# find fewer paths to mend (2,900 placement buffers at the top, 580 in the partition).
global_placement -density $placement_density -timing_driven -keep_resize_below_overflow 0

save_stage 4_gpl

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "timing setup is incomplete"
}
