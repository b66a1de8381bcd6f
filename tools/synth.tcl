# ARGUMENTS
# top, output folder, constraints, threads, black boxes (comma list or none),
# the Liberty files, then -- and the RTL files in reading order
lassign $argv top out_dir sdc threads boxes
set words [lrange $argv 5 end]
set cut [lsearch -exact $words --]
set libs [lrange $words 0 [expr {$cut - 1}]]
set sources [lrange $words [expr {$cut + 1}] end]
set_thread_count $threads

# LIBRARIES
# The first file sets the units (ps, fF), so the macros come last.
foreach lib $libs {
  read_liberty $lib
}

# Every flop must have a rising-edge scan twin (SDFHx1 to SDFHx4) for the swap
# after the floorplan. Scan flops come only from that swap, and clock gates
# only from the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# REGISTERS
# Registers keep their names and values so that the RTL check of sign-off
# and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set box_words {}
if {$boxes ne "none"} {
  foreach box [split $boxes ,] {
    lappend box_words -blackbox $box
  }
}
read_rtl -top $top -ignore_assertions {*}$box_words {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated in the wrappers and stay as written, also
# where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

set cells [get_cells *]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_SL]]
set summary [open $out_dir/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / max(1, [llength $cells])}]]"
puts $summary "worst_slack_ideal_clock_ps [format %.1f [worst_slack -max]]"
close $summary
report_design_area >> $out_dir/summary.txt

write_netlist $out_dir/synth.v
