source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl
open_stage 4_gpl
set block [ord::get_db_block]
set partitions [instances_of $partition_master]
set flops [scan_flops]

# CHAIN ENDS
# Each chain ends on a top flop on clk next to its scan_out pin, so scan_out changes on the
# rising edge and not behind a latch.
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best {}
  set best_distance {}
  foreach flop $flops {
    if {[flop_clock $flop] ne $chain_end_clock || [matches_any [$flop getName] $sync_first_stage]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend chain_ends $best
  set flops [lsearch -all -inline -not -exact $flops $best]
}

# SEGMENTS
# Flops are ordered clock by clock, each clock's flops by location, and the list is cut into
# equal segments, so only a segment that spans two clocks takes an inner lockup latch.
set domains {}
foreach flop $flops {
  lappend by_clock([flop_clock $flop]) $flop
}
set order {}
foreach clock [lsort [array names by_clock]] {
  set columns [expr {max(1, round(2.0 * $scan_chains * [llength $by_clock($clock)] / [llength $flops]))}]
  set order [concat $order [serpentine $by_clock($clock) $columns]]
}

# STITCHING
# Chain i: scan_in[i], top segment i, segment i of each partition from west to east, the
# chain's end flop, scan_out[i]. The partitions already pass scan_out to the next scan_in.
set chains {}
set chain 0
foreach segment [cut_even $order $scan_chains] {
  set segment [keep_off_end $segment $sync_first_stage]
  set elements {}
  set in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set first_input [[lindex $partitions 0] findITerm scan_in\[$chain\]]
  $first_input disconnect
  $first_input connect [stitch_segment $chain $segment $in_net elements]
  foreach partition $partitions {
    lappend elements [list block [$partition getName] -]
  }
  set last_output [[[lindex $partitions end] findITerm scan_out\[$chain\]] getNet]
  set end_flop [lindex $chain_ends $chain]
  hook_scan_input $end_flop $last_output
  lappend elements [list flop [$end_flop getName] [flop_clock $end_flop]]
  drive_port scan_out\[$chain\] [output_net $end_flop QN]
  lappend chains $elements
  incr chain
}

connect_supplies
write_chains $::env(PLACE_DIR)/chains.txt $chains
save_stage 5_scan_stitch
