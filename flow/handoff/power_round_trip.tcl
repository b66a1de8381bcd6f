package require json

# LIBRARIES AT TT
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_DIR)/common/platform.tcl
set macro_masters $::env(MACROS)
set block_views [list $::env(VIEW)]
read_libraries typical

# NETLIST AND CLOCK
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set instances [get_cells -quiet $::env(INSTANCES)]
if {![llength $instances]} {
  error "no instance $::env(INSTANCES) in $::env(TOP)"
}
if {[info exists ::env(SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} else {
  create_clock -name clk -period [expr {1e6 / $::env(CLOCK_MHZ)}] [get_ports clk]
}
set clock_mhz [expr {1e6 / [get_property [get_clocks clk] period]}]

# SIGN-OFF FIGURE
set report [json::json2dict [exec cat $::env(REPORT)]]
if {![dict exists $report figures power_mw]} {
  error "$::env(REPORT) has no figure power_mw"
}
set expected [dict get $report figures power_mw]

# EACH INSTANCE
set failed 0
set file [open $::env(OUT).new w]
puts $file [format "%-10s %-11s %9s %11s %9s %11s %10s %8s" instance cell clk_MHz internal_mW leak_mW total_mW signoff_mW diff_%]
foreach inst $instances {
  set clock_pin [get_pins [get_full_name $inst]/clk]
  set density [lindex [get_property $clock_pin activity] 0]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set total_mw [expr {1000.0 * $total}]
  set diff [expr {100.0 * ($total_mw / $expected - 1)}]
  puts $file [format "%-10s %-11s %9.2f %11.4f %9.4f %11.4f %10.4f %+8.2f" [get_full_name $inst] [get_property $inst ref_name] \
    [expr {$density / 2e6}] [expr {1000.0 * ($internal + $switching)}] [expr {1000.0 * $leakage}] $total_mw $expected $diff]
  if {abs($diff) > 1.0} {
    set failed 1
  }
}
puts $file [format "clock clk at %.2f MHz, view %s" $clock_mhz $::env(VIEW)]
if {$failed} {
  puts $file "POWER ROUND TRIP FAIL: an instance lies more than 1% from its level's sign-off power"
} else {
  puts $file "POWER ROUND TRIP PASS"
}
close $file
file rename -force $::env(OUT).new $::env(OUT)
puts [exec cat $::env(OUT)]
