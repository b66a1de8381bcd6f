source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_part/settings.tcl
source $::env(FLOW_DIR)/common/macro_clock.tcl

# LIBRARIES OF BOTH CORNERS
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{LVT,SLVT}_${tag}_nldm_*.lib*] {
    read_liberty -corner $corner $file
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

read_db $::env(PLACE_DIR)/6_placed.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# The platform's clock wire values are those of a thin layer. The tree's long wires run
# on M5, so it is estimated with that layer.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS OFF THE TREE
# The builder would give the macros a tree of their own. They are taken off and hung on
# the register tree once it stands.
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout \
  -sink_clustering_max_diameter $clock_leaf_diameter

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCKS AHEAD OF THEIR DRIVERS
set corner [lindex $timing_corners 0]
set macro_targets [hang_macro_clocks $macro_clocks $clock_net $corner $macro_clock_advance \
  $macro_clock_delay $macro_clock_reach $macro_clock_buffer $macro_halo]
connect_supplies

# PORT BUDGETS FOLLOW THE TREE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

dict for {iterm target} $macro_targets {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  puts [format "macro clock: %s at %.1f ps, aim %.1f ps" [[$iterm getInst] getName] [clock_arrival $pin $corner] $target]
}
report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
# Only the ends that miss the margin are mended. The delay cells, which the dont_use list
# bars elsewhere, give twice the delay of a BUFx2 for the same area.
unset_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use

# LEGALIZE
detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -digits 1

write_db $::env(ROUTE_DIR)/7_cts.odb
write_def $::env(ROUTE_DIR)/7_cts.def
