source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl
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
  foreach view $block_views {
    read_liberty -corner $corner [format $view $corner]
  }
}

read_db $::env(PLACE_DIR)/6_placed.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# The platform's clock wire values are those of a thin layer. The tree's long wires run
# on M5, so it is estimated with that layer.
set_wire_rc -clock -layer $clock_wire_layer

# RING CLOCK PINS OFF THE TREE
# The ring macros are hung on the register tree once it stands. The partitions stay on
# the tree, which balances them by the clock latency in their timing views.
set clock_net [[$block findBTerm $clock_port] getNet]
set ring_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
    lappend ring_clocks $iterm
    $iterm disconnect
  }
}

# TREES OF CLK, HCLK AND TCK
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_fanout \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -max_skew $clock_max_skew

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RING CLOCKS AHEAD OF THEIR DRIVERS
# The 2,128 ring macro inputs have 50 ps hold checks, and the read paths have the setup
# margin to give.
set corner [lindex $timing_corners 0]
set ring_targets [hang_macro_clocks $ring_clocks $clock_net $corner $macro_clock_advance \
  $macro_clock_delay $macro_clock_reach $macro_clock_buffer $macro_halo]
connect_supplies

# HCLK BALANCED TO CLK
# In the test modes the tester drives hclk and clk from one waveform, and their
# crossings take hold checks. A chain of buffers at the root of hclk brings its
# registers to the mean arrival of the clk registers, one buffer at a time.
proc mean_register_arrival {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend arrivals [clock_arrival $pin $corner $clock]
    }
  }
  return [mean $arrivals]
}

proc delay_root {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::root_delay_buffer]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set start 0
  while {[$block findInst ${port}_delay_$start] ne "NULL"} {
    incr start
  }
  for {set index $start} {$index < $start + $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${port}_delay_$index]
    set next [odb::dbNet_create $block ${port}_delay_net_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next
    }
    set net $next
  }
}

foreach clock $balanced_clocks {
  estimate_parasitics -placement
  set aim [mean_register_arrival clk $corner]
  set arrival [mean_register_arrival $clock $corner]
  set step 0.0
  set count 0
  while {$arrival + $step / 2 < $aim} {
    delay_root $clock 1
    incr count
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_register_arrival $clock $corner]
    set step [expr {$arrival - $previous}]
  }
  puts [format "%s: %d delay buffers, registers at %.1f ps, clk registers at %.1f ps" $clock $count $arrival $aim]
}
connect_supplies

# PORT BUDGETS FOLLOW THE TREE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# ARRIVALS AT RING MACROS AND PARTITIONS
dict for {iterm target} $ring_targets {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  set arrival [clock_arrival $pin $corner]
  puts [format "ring clock: %s at %.1f ps, aim %.1f ps" [[$iterm getInst] getName] $arrival $target]
}
foreach inst [instances_of $partition_master] {
  puts [format "partition clock pin: %s at %.1f ps" [$inst getName] [clock_arrival [get_pins [$inst getName]/clk] $corner]]
}

report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR
# Setup is repaired with scan_en and test_mode parked as in the functional mode. Free,
# they put the scan enable tree and the test_mode paths at the functional period, which
# the test modes time at their own 10 ns.
set_case_analysis 0 [get_ports $parked_ports]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $parked_ports]

# HOLD REPAIR
# flow.sdc cuts hold from the reset pins and between clk and hclk, which have no phase
# relation in the functional mode. The test modes time both on the tester's waveform,
# so the cuts are taken back here.
unset_path_exceptions -hold -from [get_ports $tester_reset_ports]
foreach from $tester_waveform_clocks {
  foreach to $tester_waveform_clocks {
    if {$from ne $to} {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
# Only the ends that miss the margin are mended, because padding the ends that meet it
# narrowly took over 2,000 buffers. The delay cells, which the dont_use list bars
# elsewhere, give twice the delay of a BUFx2 for the same area.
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
report_worst_slack -min
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
set_case_analysis 0 [get_ports $parked_ports]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1

write_db $::env(ROUTE_DIR)/7_cts.odb
write_def $::env(ROUTE_DIR)/7_cts.def
