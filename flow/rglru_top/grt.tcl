source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl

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
  foreach view $block_views {
    read_liberty -corner $corner [format $view $corner]
  }
}

read_db $::env(ROUTE_DIR)/7_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL ROUTE
# M8 and M9 carry only the grid.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
  -guide_file $::env(ROUTE_DIR)/8_grt.guide \
  -congestion_report_file $::env(ROUTE_DIR)/8_grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -min
set_case_analysis 0 [get_ports $parked_ports]
report_worst_slack -max

# REPAIR ON ROUTED WIRES
# The clk and hclk crossings into the synchronizers have almost no logic, and flat timing
# of the final layout read them up to 5 ps worse than this estimate, so they are repaired
# with a larger margin.
# Slew and load are repaired again on the routed lengths, with a margin, because the
# extracted wires of the final layout are slower than global route's estimate. As after
# the tree, setup is repaired with the scan controls parked, and hold with them free and
# with the tester's hold checks.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $parked_ports]
unset_path_exceptions -hold -from [get_ports $tester_reset_ports]
foreach from $tester_waveform_clocks {
  foreach to $tester_waveform_clocks {
    if {$from ne $to} {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_margin}] \
        -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# INPUT PORTS
# Port delays count from the register nearest the mean clock arrival, and an input path
# shares no clock path with it. Sign-off's extraction put the pin registers' clock up to
# 7 ps later against that register than the flow's did, so the inputs are repaired for
# hold against an edge input_hold_margin earlier.
foreach {clock ports} $hold_input_ports {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] [get_ports $ports]
}
unset_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
detailed_placement
global_route -end_incremental
check_placement
connect_supplies

estimate_parasitics -global_routing
report_clock_skew
report_clock_skew -hold
report_worst_slack -min
report_checks -path_delay min -corner fast -digits 1
set_case_analysis 0 [get_ports $parked_ports]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -corner slow -digits 1

# Detailed routing only starts on a route that is close to timing.
set worst_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst_setup < $setup_slack_to_route} {
  error [format "setup slack %.1f ps at global route is below %s ps" $worst_setup $setup_slack_to_route]
}

write_db $::env(ROUTE_DIR)/8_grt.odb
write_def $::env(ROUTE_DIR)/8_grt.def
