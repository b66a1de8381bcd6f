source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)

# FUNCTIONAL TIMING AT ONE CORNER
# SDC_FOR_VIEWS is set by the caller, so the constraints come without set_driving_cell,
# which the model would otherwise count into every arc.
read_libraries $corner
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {$::env(WRITE_MODEL)} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_DIR)/${design}_$corner.lib
}

# PORTS ON SRAM PATHS
# The macros have a typical view only, which every corner reads. Ports whose paths start
# or end at a macro pin therefore carry typical macro timing in the model.
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set from_inputs {}
set to_outputs {}
if {[llength $macros]} {
  if {![llength [find_timing_paths -to $macros -group_path_count 1]]} {
    error "no timed path ends at a macro, so the query below would find nothing"
  }
  foreach path [find_timing_paths -from [all_inputs] -to $macros -group_path_count 100000 -endpoint_path_count 1] {
    lappend from_inputs [get_full_name [get_property [get_property $path startpoint] port]]
  }
  foreach path [find_timing_paths -from $macros -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend to_outputs [get_full_name [get_property $path endpoint]]
  }
}
set file [open $::env(OUT_DIR)/${design}_$corner.sram_ports w]
puts $file "inputs to macros: [llength [lsort -unique $from_inputs]] [lsort -unique $from_inputs]"
puts $file "macros to outputs: [llength [lsort -unique $to_outputs]] [lsort -unique $to_outputs]"
close $file
report_worst_slack -max
report_worst_slack -min

# ABSTRACT AND NETLISTS
# The top's own M8 and M9 power mesh covers the whole die, so every layer the block uses
# is written as a full obstruction and the mesh straps stand as the supply pins.
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$design.lef
}
if {$::env(WRITE_NETLISTS)} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT_DIR)/$design.v
  write_verilog -include_pwr_gnd $::env(OUT_DIR)/${design}_lvs.v
}
