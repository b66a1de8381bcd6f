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

read_db $::env(ROUTE_DIR)/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
# Release 1.3's fill stays where it is, since no cell moved. The flow draws no metal
# fill, so none is redone.
check_placement
drt::check_drc -output_file $::env(ROUTE_DIR)/10_final_drc.rpt

# HOLD BUFFER SHARE
# Hold repair names its buffers hold*. The partitions and ring macros are left out of
# the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# The database is written before extraction, which drops the router's patches.
write_db $::env(ROUTE_DIR)/10_final.odb
write_def $::env(ROUTE_DIR)/10_final.def
write_def $::env(FINAL_DIR)/$design.def
write_verilog $::env(FINAL_DIR)/$design.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FINAL_DIR)/$design.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(FINAL_DIR)/$design.spef
}
report_clock_skew
report_clock_skew -hold
report_worst_slack -min
report_checks -path_delay min -corner fast -digits 1
set_case_analysis 0 [get_ports $parked_ports]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -corner slow -digits 1
