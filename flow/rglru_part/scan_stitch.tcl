source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rglru_part/settings.tcl
open_stage 4_gpl
set block [ord::get_db_block]

# SEGMENTS
# Two columns make one segment, so each chain runs south and back north under its pins.
set flops [scan_flops]
set order [serpentine $flops [expr {2 * $scan_chains}]]
set chains {}
set chain 0
foreach segment [cut_even $order $scan_chains] {
  set segment [keep_off_end $segment $sync_first_stage]
  set elements {}
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out_net [stitch_segment $chain $segment $in_net elements]
  drive_port scan_out\[$chain\] $out_net
  lappend chains $elements
  incr chain
}

connect_supplies
write_chains $::env(PLACE_DIR)/chains.txt $chains
save_stage 5_scan_stitch
