set level $::env(LEVEL)
set figure $::env(FIGURE)
set rows {}

# PLATFORM
# The standalone timer names its thread setting inside its namespace.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source $::env(FLOW_DIR)/common/platform.tcl

# PROCEDURES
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

proc row {name value {limit -} {result -}} {
  lappend ::rows [format "%-50s %-32s %-8s %s" $name $value $limit $result]
}

proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fill and decap are spacers and taps are counted apart, so a cell here is a logic,
# clock or repair cell.
proc is_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# repair_timing -hold names each buffer it inserts hold followed by a number, after
# the tree and again at global route.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

if {$figure eq "area"} {
  # UTILIZATION
  # As at placement, cells, taps and macros count over the core. At the top the
  # partitions' strip along the south edge is left out and the band above it is taken.
  source $::env(FLOW_DIR)/$level/settings.tcl
  read_db $::env(ROUTE_DIR)/10_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strip_top [$core yMin]
  set strip_master [expr {$level eq "rglru_top" ? $partition_master : ""}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_master} {
      set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] + round($partition_halo * $dbu))}]
    }
  }
  set core_area [expr {double([$core dx]) * ([$core yMax] - $strip_top) / $dbu / $dbu}]

  # SPARE CELLS IN USE
  # SPARES_USED names a file of the spare cells that a metal-only change wired in, one at
  # the start of each line, and these count as design cells. Every other spare must still
  # read only its cluster's tie net and drive nothing, so a list that leaves out a wired
  # spare stops the run, as does a name that is no spare cell.
  set spares_used {}
  if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        dict set spares_used [lindex [split $line] 0] 1
      }
    }
    close $file
  }
  foreach name [dict keys $spares_used] {
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
      error "$::env(SPARES_USED) names $name, which is no spare cell of $level"
    }
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [dict exists $spares_used [$inst getName]]} {
      continue
    }
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT" ? [$net getName] ne "spare_${cluster}_low" \
        : [$net getName] ne "spare_${cluster}_low" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is wired to [$net getName], but the spare is not in use"
      }
    }
  }

  set used 0.0
  set cell_area 0.0
  set cells 0
  set instances 0
  set spare_count 0
  set spare_area 0.0
  set slvt 0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $strip_master || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [um2 $master]}]
    incr instances
    if {![is_cell $master]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {[string match spare_* [$inst getName]] && ![dict exists $spares_used [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + [um2 $master]}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[is_hold_buffer $inst]} {
      incr hold_count
      set hold_area [expr {$hold_area + [um2 $master]}]
    }
  }
  if {$core_area <= 0 || $cells == 0} {
    error "no core area or no cells in $::env(ROUTE_DIR)/10_final.odb"
  }

  set where [expr {$strip_master eq "" ? "core" : "band"}]
  row "utilization over the $where" [format "%.1f %% of %.0f um2" [expr {100 * $used / $core_area}] $core_area]
  row "utilization over the $where without spares" \
    [format "%.1f %% of %.0f um2" [expr {100 * ($used - $spare_area) / $core_area}] $core_area]
  row "instances without fill" $instances
  row "instances without fill and spares" [expr {$instances - $spare_count}]
  row "cells" $cells
  row "cells without spares" [expr {$cells - $spare_count}]
  row "spare cells, share of cell area" \
    [format "%d (%.1f um2, %.2f %%)" $spare_count $spare_area [expr {100 * $spare_area / $cell_area}]]
  if {[dict size $spares_used]} {
    row "spare cells in use, counted as design cells" [dict size $spares_used]
  }
  set share [expr {100.0 * $slvt / $cells}]
  set limit $::env(SLVT_LIMIT)
  row "slvt share of cells" [format "%.1f %% of %d" $share $cells] "$limit %" \
    [expr {$share <= $limit ? "pass" : "FAIL"}]
  row "hold buffers inserted" \
    [format "%.2f %% (%d, %.1f um2)" [expr {100 * $hold_area / $cell_area}] $hold_count $hold_area]

} elseif {$figure eq "hold"} {
  # HOLD BUFFERS ON HOLD PATHS OF ONE MODE
  source $::env(FLOW_DIR)/$level/settings.tcl
  read_libraries fast
  read_db $::env(ROUTE_DIR)/10_final.odb
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # A buffer lies on a hold-timed path of the mode when its output has a finite hold
  # slack. Case analysis, false paths and clock groups leave the slack infinite.
  set cell_area 0.0
  set timed_count 0
  set timed_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_cell $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [um2 $master]}]
    if {![is_hold_buffer $inst]} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slack [get_property $output slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      incr timed_count
      set timed_area [expr {$timed_area + [um2 $master]}]
    }
  }

  set share [expr {100 * $timed_area / $cell_area}]
  set limit $::env(HOLD_LIMIT)
  row "hold buffers on hold paths, $::env(MODE) (fast)" \
    [format "%.2f %% (%d, %.1f um2)" $share $timed_count $timed_area] "< $limit %" \
    [expr {$share < $limit ? "pass" : "FAIL"}]

} elseif {$figure eq "ports"} {
  # FLAT TOP AT ONE CORNER
  # As for flat timing, the partitions are read as netlists with their own extraction.
  set corner $::env(CORNER)
  set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x256}
  set block_views {}
  read_libraries $corner
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design rglru_top
  set partitions [get_cells * -filter "ref_name == rglru_part"]
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PART_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # CLOCK PINS OF THE REGISTERS
  set clock_pin {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
  }

  # Midway between the early and late arrival of the rising clk edge, as the port
  # budgets take it.
  proc arrival {pin} {
    set text [output_of [list report_arrival -digits 3 $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
  }

  proc register_clocks {pins} {
    set found {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::clock_pin $cell]} {
        lappend found [dict get $::clock_pin $cell]
      }
    }
    return $found
  }

  # PORT REGISTERS
  # Each partition pin other than the clock and the scan pins is one wire between a
  # top register and a partition register. The scan pins end on lockup latches,
  # which are timed on the other edge. A pin that the other side leaves unread, such
  # as res_valid of all partitions but the first, has no pair.
  foreach group {to_partitions partition_inputs partition_outputs from_partitions} {
    set members($group) {}
  }
  set skew(into) {}
  set skew(out) {}
  set unloaded {}
  foreach partition $partitions {
    foreach pin [get_pins [get_full_name $partition]/*] {
      if {[regexp {^(clk|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_name $pin]]} {
        continue
      }
      set launches [register_clocks [get_fanin -to $pin -startpoints_only -flat]]
      set captures [register_clocks [get_fanout -from $pin -endpoints_only -flat]]
      if {![llength $launches] || ![llength $captures]} {
        lappend unloaded [get_full_name $pin]
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lassign {to_partitions partition_inputs into} launch_group capture_group direction
      } else {
        lassign {partition_outputs from_partitions out} launch_group capture_group direction
      }
      foreach launch $launches {
        dict set members($launch_group) [get_full_name $launch] [arrival $launch]
      }
      foreach capture $captures {
        dict set members($capture_group) [get_full_name $capture] [arrival $capture]
      }
      foreach launch $launches {
        foreach capture $captures {
          lappend skew($direction) [expr {[dict get $members($capture_group) [get_full_name $capture]] \
            - [dict get $members($launch_group) [get_full_name $launch]]}]
        }
      }
    }
  }

  # INSERTION DELAY AND SKEW
  set labels {
    to_partitions "top registers driving partitions"
    partition_inputs "partition input registers"
    partition_outputs "partition output registers"
    from_partitions "top registers fed by partitions"
  }
  set all {}
  foreach {group label} $labels {
    set times [dict values $members($group)]
    lappend all {*}$times
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    row "insertion $corner, $label" [format "%.1f ps (%.1f to %.1f, %d)" $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  # The partition's port budgets allow PORT_SKEW_LIMIT of skew either way across the
  # wire (constraints/README.rst).
  set limit $::env(PORT_SKEW_LIMIT)
  foreach {direction label} {into "into partitions" out "out of partitions"} {
    set least [tcl::mathfunc::min {*}$skew($direction)]
    set most [tcl::mathfunc::max {*}$skew($direction)]
    set over [expr {max(abs($least), abs($most)) > $limit}]
    row "skew $corner, capture less launch, $label" \
      [format "%.1f to %.1f ps (%d paths)" $least $most [llength $skew($direction)]] \
      "$limit ps" [expr {$over ? "FAIL" : "pass"}]
  }
  row "spread $corner, all port registers" [format "%.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  row "unread partition pins" [llength $unloaded]
  puts "unread partition pins: $unloaded"

} elseif {$figure eq "clock_cells"} {
  # CLOCK CELLS ON DATA PATHS
  # The kit's clock-only masters are the CKINVDC inverters and the ICG clock gates. One
  # counts when its output reaches a register or macro data pin or an output port and no
  # pin that the libraries mark as a clock. The top is read flat, so a path into the
  # partitions ends on their registers, and only the top's own cells count.
  set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x256}
  set block_views {}
  read_libraries slow
  read_verilog $::env(PART_NETLIST)
  if {$level eq "rglru_top"} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $level

  set clock_masters {CK* ICG*}
  set candidates 0
  set on_data {}
  foreach pattern $clock_masters {
    foreach cell [get_cells * -filter "ref_name =~ $pattern"] {
      incr candidates
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set clocked 0
      foreach pin [get_fanout -from $outputs -flat] {
        if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
          set clocked 1
          break
        }
      }
      if {!$clocked && [llength [get_fanout -from $outputs -flat -endpoints_only]]} {
        lappend on_data "[get_full_name $cell] [get_property $cell ref_name]"
      }
    }
  }
  foreach cell $on_data {
    puts "clock cell on a data path: $cell"
  }

  set count [llength $on_data]
  set value [format "%d of %d clock-only cells" $count $candidates]
  set limit $::env(CLOCK_CELL_LIMIT)
  if {$limit eq ""} {
    row "clock cells on data paths" $value
  } else {
    row "clock cells on data paths" $value $limit [expr {$count <= $limit ? "pass" : "FAIL"}]
  }

} else {
  error "unknown figure $figure"
}

# ROWS
# They are moved into place only now, so a run that stops early leaves none.
puts [join $rows \n]
set file [open $::env(OUT).new w]
puts $file [join $rows \n]
close $file
file rename -force $::env(OUT).new $::env(OUT)
