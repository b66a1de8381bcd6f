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

read_db $::env(ROUTE_DIR)/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# ROUTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ROUTE_DIR)/9_route.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(ROUTE_DIR)/9_route.spef
}

# HOLD CHECKS AS IN THE TEST MODES
# As at global route, the reset pins and the clk and hclk crossings are timed for hold on
# the tester's waveform, the crossings and the input ports with their larger margins.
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
foreach {clock ports} $hold_input_ports {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] [get_ports $ports]
}
report_worst_slack -min
report_checks -path_delay min -corner fast -digits 1

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# HOLD ECO
# Global route leaves hold with a small margin at the ends that miss it. On the routed
# wires some of those ends come out short again, and only these are mended here. Cells
# already placed stay where they are.
global_route -start_incremental
unset_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves \
  -skip_placing_again -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement
connect_supplies

# WIRES OF THE CHANGED NETS
# A net that reaches a new, moved or resized cell is routed again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "hold eco: wires of $changed nets routed again"
global_route -end_incremental

# DETAILED ROUTE OF THE CHANGED NETS
detailed_route \
  -output_drc $::env(ROUTE_DIR)/9_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_effort_iterations \
  -verbose 1

write_db $::env(ROUTE_DIR)/9_eco.odb
write_def $::env(ROUTE_DIR)/9_eco.def
