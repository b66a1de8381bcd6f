source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
package require json::write
set corner $::env(CORNER)

# DESIGN
# The hand-off netlist and SPEF at one corner, as sign-off times a mode: one session for
# each mode and corner, macros and partitions by their Liberty and LEF.
read_libraries $corner
read_lefs
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# RECORDING
# Every SDC command is recorded with its evaluated arguments and the file and line it
# came from. Object lists are written back as the command that found them. The wrappers
# call through linsert, because OpenSTA reads each caller's command as a list.
namespace eval ::flat {
  variable origin
  variable records {}
  variable waveforms
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  rename ::$command {}
  proc ::$command {args} [format {
    set found [uplevel 1 [linsert $args 0 ::sta::%1$s]]
    if {[llength $found]} {
      set ::flat::origin($found) [list %1$s {*}$args]
    }
    return $found
  } $command]
}

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_sense set_propagated_clock set_timing_derate set_case_analysis
  set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_logic_zero set_logic_one
  group_path set_sense
}
foreach command $sdc_commands {
  rename ::$command {}
  proc ::$command {args} [format {
    ::flat::record %1$s $args [info frame -1]
    uplevel 1 [linsert $args 0 ::sta::%1$s]
  } $command]
}

proc ::flat::word {value} {
  variable origin
  if {[info exists origin($value)]} {
    return [list object $origin($value)]
  }
  if {[regexp {^_[0-9a-f]+_p_} $value]} {
    return [list pin [sta::get_full_name $value]]
  }
  return [list text $value]
}

# Port delays that name a reference pin are kept with that pin's clock arrival at this
# corner, early and late, for the edge the delay counts from.
proc ::flat::record {command arguments frame} {
  variable records
  set words [lmap value $arguments {::flat::word $value}]
  set entry [dict create command $command words $words \
    file [file normalize [dict get $frame file]] line [dict get $frame line]]
  if {$command eq "create_clock"} {
    set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
    set ::flat::waveforms($name) [lindex $arguments [expr {[lsearch -exact $arguments -waveform] + 1}]]
  }
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set pin [lindex $arguments $at+1]
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set edge [expr {"-clock_fall" in $arguments ? "fall" : "rise"}]
    dict set entry reference [list $pin $clock $edge]
  }
  lappend records $entry
}

set ::clock_tree_built 1
source $::env(SDC)
::sta::set_propagated_clock [::sta::all_clocks]

# ARRIVALS AT THE REFERENCE PINS
proc ::flat::latency {pin clock edge side} {
  set waveform $::flat::waveforms($clock)
  set edge_time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
  return [expr {[get_property $pin arrival_${side}_$edge] - $edge_time}]
}

set entries {}
foreach entry $::flat::records {
  set words [lmap word [dict get $entry words] {
    lassign $word kind value
    json::write object kind [json::write string $kind] value [json::write string $value]
  }]
  set fields [list command [json::write string [dict get $entry command]] \
    file [json::write string [dict get $entry file]] line [dict get $entry line] \
    words [json::write array {*}$words]]
  if {[dict exists $entry reference]} {
    lassign [dict get $entry reference] pin clock edge
    lappend fields reference [json::write object \
      pin [json::write string [sta::get_full_name $pin]] clock [json::write string $clock] \
      edge [json::write string $edge] \
      early [format %.4f [::flat::latency $pin $clock $edge min]] \
      late [format %.4f [::flat::latency $pin $clock $edge max]]]
  }
  lappend entries [json::write object {*}$fields]
}

# SLACK UNDER THE ORIGINAL CONSTRAINTS
# The hand-off check compares these with the flattened file.
# One path comes back for each path group, so the least of them is taken.
proc worst_of {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "null" : [format %.4f $worst]}]
}

set slacks [json::write object \
  setup [worst_of max] hold [worst_of min] \
  setup_inputs [worst_of max -from [all_inputs]] hold_inputs [worst_of min -from [all_inputs]] \
  setup_outputs [worst_of max -to [all_outputs]] hold_outputs [worst_of min -to [all_outputs]]]

set file [open $::env(OUT) w]
puts $file [json::write object corner [json::write string $corner] \
  sdc [json::write string [file normalize $::env(SDC)]] slacks $slacks \
  commands [json::write array {*}$entries]]
close $file
puts "resolved [llength $entries] commands at $corner"
