# A plain OpenSTA session: Liberty, the hand-off netlist and SPEF, and one flattened SDC.
proc set_thread_count {count} {}
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
package require json::write

read_libraries $::env(CORNER)
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

puts "SDC READ BEGIN"
read_sdc $::env(SDC)
puts "SDC READ END"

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
puts $file [json::write object corner [json::write string $::env(CORNER)] slacks $slacks]
close $file
