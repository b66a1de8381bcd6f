source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

read_libraries $corner
read_db $::env(DB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# CLOCK OF EVERY REGISTER
set register_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock] {
    dict set register_clock [get_full_name $cell] [get_name $clock]
  }
}

# CLASS OF A REPAIRED PIN
# The pin is the first load past a chain of hold buffers. Scan shift paths end on a scan
# input or a lockup latch, the ring's and the partitions' pins on their macro or block,
# and the rest on a register's data pin, where the launching clock tells a crossing.
proc pin_class {iterm} {
  if {[$iterm getTypeName] eq "dbBTerm"} {
    return "output ports"
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {$master eq $::partition_master} {
    if {[string match scan_in* $pin]} {
      return "scan: into a partition"
    }
    return "partition input pins"
  }
  if {$master in $::macro_masters} {
    return "ring macro inputs"
  }
  if {[string match scan_lockup_* $name]} {
    return "scan: lockup latch"
  }
  if {$pin eq "SI"} {
    return "scan: flop to next SI"
  }
  # Past a gate, the pin is judged by the endpoint with the least hold slack.
  set sta_pin [get_pins [$inst getName]/$pin]
  set endpoint {}
  set least 1e30
  foreach candidate [get_fanout -from $sta_pin -endpoints_only -flat] {
    set slack [get_property $candidate slack_min]
    if {[string is double -strict $slack] && $slack < $least} {
      set endpoint $candidate
      set least $slack
    }
  }
  if {$endpoint eq ""} {
    return "untimed endpoints"
  }
  if {[$endpoint is_top_level_port]} {
    return "output ports"
  }
  set cell [get_full_name [get_cells -of_objects $endpoint]]
  if {[get_property [get_cells $cell] ref_name] in $::macro_masters} {
    return "ring macro inputs"
  }
  if {![dict exists $::register_clock $cell]} {
    return "other endpoints"
  }
  if {[get_name $endpoint] eq "SI"} {
    return "scan: flop to next SI"
  }
  # The worst hold path to the endpoint tells where the short path starts.
  set path [find_timing_paths -to $endpoint -path_delay min -group_path_count 1]
  set start [get_property $path startpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {[$start is_top_level_port]} {
    set class "from input ports"
  } elseif {[get_name $launch] ne [get_name $capture]} {
    set class "clock-domain crossings"
  } else {
    set class "register to register ([get_name $capture])"
  }
  if {[info exists ::env(DEBUG)]} {
    puts "endpoint: [get_full_name $endpoint] $class from [get_full_name $start]"
  }
  return $class
}

# HOLD BUFFER CHAINS
# Each chain is followed from its first buffer, whose input is driven by a cell that is
# not a hold buffer, to the pins that it serves.
proc chain_loads {inst visited_var} {
  upvar $visited_var visited
  set loads {}
  set buffers [list $inst]
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set visited [$current getName] 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend loads $bterm
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_hold_buffer $next]} {
          lappend buffers $next
          lappend pending $next
        } else {
          lappend loads $load
        }
      }
    }
  }
  return [list $buffers $loads]
}

set visited {}
set chains {}
set table {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set driver_is_hold 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      set driver_is_hold 1
    }
  }
  if {!$driver_is_hold} {
    lappend chains [chain_loads $inst visited]
  }
}

# TABLE BY CLASS
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    incr total_count
    set total_area [expr {$total_area + [um2 [$inst getMaster]]}]
  }
}
if {[dict size $visited] != $total_count} {
  error "chains cover [dict size $visited] of $total_count hold buffers"
}

foreach chain $chains {
  lassign $chain buffers loads
  # A tree of buffers serving several pins goes to the class of its first pin.
  set class [pin_class [lindex $loads 0]]
  set area 0.0
  set timed 0
  foreach buffer $buffers {
    set area [expr {$area + [um2 [$buffer getMaster]]}]
    set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
    set slack [get_property $output slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed
    }
  }
  set worst 1e9
  foreach load $loads {
    if {[$load getTypeName] eq "dbBTerm"} {
      set slack [get_property [get_ports [$load getName]] slack_min]
    } else {
      set slack [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slack_min]
    }
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  set row [value_or $table $class {}]
  dict incr row pins [llength $loads]
  dict incr row buffers [llength $buffers]
  dict incr row timed $timed
  dict set row area [expr {[value_or $row area 0.0] + $area}]
  dict set row worst [expr {min([value_or $row worst 1e9], $worst)}]
  dict set table $class $row
}

set lines {}
lappend lines [format "%-34s %8s %8s %8s %10s %9s %12s" class pins buffers timed "area um2" share "worst ps"]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [um2 $master]}]
  }
}
foreach class [lsort [dict keys $table]] {
  set row [dict get $table $class]
  set worst [dict get $row worst]
  lappend lines [format "%-34s %8d %8d %8d %10.1f %8.2f%% %12s" $class [dict get $row pins] \
    [dict get $row buffers] [dict get $row timed] [dict get $row area] \
    [expr {100 * [dict get $row area] / $cell_area}] \
    [expr {$worst > 1e6 ? "untimed" : [format %.1f $worst]}]]
}
lappend lines [format "%-34s %8s %8d %8s %10.1f %8.2f%%" "all hold buffers" - $total_count - $total_area \
  [expr {100 * $total_area / $cell_area}]]
puts "HOLD BUFFERS BY CLASS, $mode at $corner"
puts [join $lines \n]
set file [open $::env(OUT).new w]
puts $file "# $mode $corner"
puts $file [join $lines \n]
close $file
file rename -force $::env(OUT).new $::env(OUT)
