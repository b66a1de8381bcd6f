set mode $::env(MODE)
set corner $::env(CORNER)

# Output of a command as text. The timer's own with_output_to_variable drops an
# error, so this passes it on.
proc output_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# LIBRARIES OF ONE CORNER
# The standalone timer names its thread setting inside its namespace.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_DIR)/common/platform.tcl
# The partitions are read as netlists, so no timing view of them is loaded.
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x256}
set block_views {}
read_libraries $corner

# NETLISTS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rglru_top
set partitions [get_cells * -filter "ref_name == rglru_part"]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] instances of rglru_part, not 4"
}

# PARASITICS
# Each copy of the partition takes the partition's own extraction below its instance.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PART_SPEF)
}

# CONSTRAINTS
# The mode file is read after the parasitics, as at sign-off, so that its port
# delays count from the routed clock arrival.
set ::clock_tree_built 1
set sdc_messages [output_of [list read_sdc $::env(SDC)]]
puts -nonewline $sdc_messages
set unmatched {}
foreach {line site} [regexp -all -inline -line {^Warning \d+: (.+ line \d+), .*(?:not found|no valid objects).*$} $sdc_messages] {
  lappend unmatched $site
}
set unmatched [lsort -unique $unmatched]
set_propagated_clock [all_clocks]

# The sign-off timer applies 5% on-chip variation whatever the mode file says.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PINS OF THE PARTITIONS AND ENDPOINTS OF THE TOP
set boundary {}
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
  foreach pin [get_pins [get_full_name $partition]/*] {
    if {[get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
}
set top_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] ni $partition_names} {
    lappend top_ends $pin
  }
}

# SLACK
proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# Worst slack of the paths that pass the given option, such as -through or -to.
proc worst_of {side option pins} {
  set worst 1e30
  foreach end [find_timing_paths $option $pins -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [ps [$end slack]])}]
  }
  return $worst
}

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set violating [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set boundary_setup [worst_of max -through $boundary]
set boundary_hold [worst_of min -through $boundary]
set top_setup [worst_of max -to $top_ends]
set top_hold [worst_of min -to $top_ends]

set setup_check [output_of [list check_setup -unconstrained_endpoints]]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_check -> unconstrained

# PATHS
# The corner's own check comes first: setup at the slow corner, hold at the fast one.
set report $::env(OUT_DIR)/${mode}_$corner.rpt
set sides [expr {$corner eq "fast" ? {min max} : {max min}}]
file delete $report
foreach side $sides {
  set count [expr {$side eq [lindex $sides 0] ? 5 : 1}]
  report_checks -path_delay $side -group_path_count $count -digits 1 >> $report
  report_checks -path_delay $side -through $boundary -group_path_count $count \
    -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay $side -to $top_ends -group_path_count $count -digits 1 >> $report
}

# SUMMARY LINE
set failures {}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend failures "negative slack"
}
if {[llength $unmatched]} {
  lappend failures "nothing matched at [join $unmatched {, }]"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
set line [format "%-8s %-5s %8.1f %9.1f %8.1f %9.1f %9d %13d %8.1f %8.1f %8.1f %8.1f  %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $violating $unconstrained \
  $boundary_setup $boundary_hold $top_setup $top_hold $verdict]
puts $line

# The line is moved into place only now, so a run that stops early leaves none.
set summary $::env(OUT_DIR)/${mode}_$corner.txt
set file [open $summary.new w]
puts $file $line
close $file
file rename -force $summary.new $summary
