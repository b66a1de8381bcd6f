# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set corner_tags {slow SS fast FF typical TT}

set_thread_count $::env(THREADS)

# Cells are LVT with SLVT allowed, and each macro has one Liberty view for every corner.
proc read_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  foreach master $::macro_masters {
    read_liberty $::platform_dir/lib/NLDM/$master.lib
  }
  foreach view $::block_views {
    read_liberty [format $view $corner]
  }
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# STAGE DATABASES
proc open_stage {stage} {
  read_libraries slow
  read_db $::env(PLACE_DIR)/$stage.odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db $::env(PLACE_DIR)/$stage.odb
  write_def $::env(PLACE_DIR)/$stage.def
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# PLACED FIGURES
# Utilization counts cells, taps and macros over the core, as the floorplan targets do.
# Where hardened blocks stand in a strip along the south edge, that strip is left out
# and the figure is taken over the band above it.
proc report_placed {path {strip_master {}} {strip_halo 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strip_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_master} {
      set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] + round($strip_halo * $dbu))}]
    }
  }
  set core_area [expr {double([$core dx]) * ([$core yMax] - $strip_top) / $dbu / $dbu}]
  foreach kind {cells taps macros slvt} {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $strip_master} {
      continue
    } elseif {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr count(slvt)
      }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $inst_area}]
  }
  set used [expr {$area(cells) + $area(taps) + $area(macros)}]
  set file [open $path w]
  puts $file [format "core area     %10.1f um2%s" $core_area [expr {$strip_master eq "" ? "" : " (band)"}]]
  puts $file [format "cells         %10d  %10.1f um2" $count(cells) $area(cells)]
  puts $file [format "taps          %10d  %10.1f um2" $count(taps) $area(taps)]
  puts $file [format "macros        %10d  %10.1f um2" $count(macros) $area(macros)]
  puts $file [format "instances     %10d" [expr {$count(cells) + $count(taps) + $count(macros)}]]
  puts $file [format "utilization   %10.1f %%" [expr {100 * $used / $core_area}]]
  puts $file [format "slvt share    %10.1f %%" [expr {100.0 * $count(slvt) / max(1, $count(cells))}]]
  puts $file [format "wns           %10.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  puts $file [format "tns           %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  close $file
  puts [exec cat $path]
}

# CONSTRAINT CHECK
# Spare flops and latches have their clock tied low, so they are the only registers
# allowed without a clock. Every other check of check_setup stands as it is.
proc check_timing_setup {} {
  set complete [check_setup -verbose -unconstrained_endpoints -loops -generated_clocks]
  set spares 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    if {[string match spare_* [get_full_name $pin]]} {
      incr spares
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "unclocked register pins: $spares of spare cells, [llength $unclocked] others"
  foreach pin $unclocked {
    puts "  $pin"
  }
  if {!$complete || [llength $unclocked] > 0} {
    error "timing setup is incomplete"
  }
}
