source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# One level's logic power during BIST, priced at the typical corner as sign-off prices
# the workload. The partitions and the macros are left out here; the drop sum adds
# their own figures.
read_libraries typical
read_lefs
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation > $::env(OUT).activity
report_power -digits 5 > $::env(OUT).report

# LOGIC GROUPS
set watts 0.0
set groups 0
foreach line [split [exec cat $::env(OUT).report] \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    set watts [expr {$watts + $total}]
    incr groups
  }
}
if {$groups != 3} {
  puts "FAIL bist_power: found $groups of 3 logic groups in $::env(OUT).report"
  exit 1
}
set file [open $::env(OUT) w]
puts $file [format "%s %.4f" $design [expr {1000 * $watts}]]
close $file
puts [exec cat $::env(OUT)]
