set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
# The standalone timer names its thread setting inside its namespace.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
# The top reads the partition's power views, so that its leakage at this corner holds theirs.
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views [list $::env(BLOCK_VIEWS)]
}
read_libraries $corner

# ROUTED NETLIST
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# WORKLOAD ACTIVITY
# Sign-off's power run leaves the toggle rate and duty of every pin in the workload as a
# Tcl file in its own namespace.
namespace eval ::so {}
source $::env(ACTIVITY)

# The timer takes no activity from the file on the nets of macro and partition outputs,
# whose arcs are clocked, and leaves them at none. They are counted apart.
set blocks $macro_masters
if {[info exists partition_master]} {
  lappend blocks $partition_master
}
set block_nets {}
foreach master $blocks {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      foreach load [get_pins -quiet -of_objects [$pin net]] {
        dict set block_nets [get_full_name $load] 1
      }
    }
  }
}

set pins 0
set annotated 0
set on_block_nets 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[dict exists $block_nets [get_full_name $pin]]} {
      incr on_block_nets
      continue
    }
    incr pins
    # Pins on the clock network take the clock's activity, which the workload's equals.
    if {[lindex [get_property $pin activity] 2] in {user clock}} {
      incr annotated
    }
  }
}
if {$pins == 0} {
  error "no pin of a cell with Liberty in $::env(NETLIST)"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
# Sign-off's own run passes with 95% of the pins annotated.
if {$annotated_pct < 95.0} {
  error [format "only %.1f%% of %d pins carry the workload's activity" $annotated_pct $pins]
}

# POWER
report_power -digits 6
set groups {Sequential Combinational Clock Macro Pad}
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 4 * ([llength $groups] + 1)} {
  error "the timer gave [llength $figures] power figures, not [expr {4 * ([llength $groups] + 1)}]"
}
lassign $figures internal switching leakage total
set file [open $::env(OUT).new w]
puts $file "level $design"
puts $file "corner $corner"
puts $file [format "annotated_pct %.2f" $annotated_pct]
puts $file "block_output_pins $on_block_nets"
foreach name {internal switching leakage total} watts [list $internal $switching $leakage $total] {
  puts $file [format "%s_mw %.6f" $name [expr {1000.0 * $watts}]]
}
foreach group $groups {
  set index [expr {4 * ([lsearch $groups $group] + 1)}]
  puts $file [format "%s_mw %.6f" [string tolower $group] [expr {1000.0 * [lindex $figures [expr {$index + 3}]]}]]
}
close $file
file rename -force $::env(OUT).new $::env(OUT)
puts [exec cat $::env(OUT)]
