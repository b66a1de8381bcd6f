# SCAN SWAP
# Every plain rising-edge flop becomes its scan twin of the same drive. The twins have QN
# only, as the flops they replace, so the function is kept and the chains invert.
proc swap_scan_flops {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        lappend ::scan_left_out($master) [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      lappend ::scan_left_out($master) $name
      continue
    }
    foreach pin {D CLK QN} {
      set net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach pin {D CLK QN} {
      [$scan findITerm $pin] connect $net($pin)
    }
    [$scan findITerm SI] connect $net(D)
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan swap: $swapped flops"
  foreach master [lsort [array names ::scan_left_out]] {
    puts "scan swap: [llength $::scan_left_out($master)] $master left as they are"
  }
}

proc matches_any {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through clock gates,
# buffers and inverters. The netlist is taken before the clock tree.
proc clock_source {net} {
  if {[info exists ::clock_of_net($net)]} {
    return $::clock_of_net($net)
  }
  set source "none"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set source "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && ![$input isSpecial] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set source [clock_source [$clock_input getNet]]
    } elseif {[llength $inputs] == 1} {
      set source [clock_source [[lindex $inputs 0] getNet]]
    } else {
      set source "[$inst getName]"
    }
  }
  set ::clock_of_net($net) $source
  return $source
}

proc flop_clock {inst} {
  return [clock_source [[$inst findITerm CLK] getNet]]
}

# ORDER BY LOCATION
# Flops are split into equal columns from west to east and each column is walked south and
# north in turn, so consecutive flops are neighbours and a column pair starts and ends by
# the north edge.
proc serpentine {flops columns} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set ordered {}
  set column 0
  foreach part [cut_even $located $columns] {
    if {$column % 2 == 0} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    foreach item $part {
      lappend ordered [lindex $item 2]
    }
    incr column
  }
  return $ordered
}

# Scan flops of the design, without the spares, which stay off the chains.
proc scan_flops {} {
  set flops {}
  foreach inst [instances_of SDFH*] {
    if {![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Cuts a list into count parts whose lengths differ by one at most.
proc cut_even {items count} {
  set parts {}
  set total [llength $items]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

# A chain must not end on the first stage of a synchronizer, so such a flop at the end
# of a segment trades places with the nearest flop before it that is not one.
proc keep_off_end {segment patterns} {
  set last [expr {[llength $segment] - 1}]
  if {![matches_any [[lindex $segment $last] getName] $patterns]} {
    return $segment
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $segment $i] getName] $patterns]} {
      set flop [lindex $segment $i]
      set segment [lreplace $segment $i $i [lindex $segment $last]]
      return [lreplace $segment $last $last $flop]
    }
  }
  return $segment
}

# STITCHING
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc hook_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# The latch is transparent while its clock is low, so it holds the launching flop's value
# through the next rising edge. It is set on the flop and legalized later.
proc add_lockup {name flop data_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_cell] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Drives an output port from a new net. Whatever drove the old net is removed once the
# net has no other load, which clears the tie cells that held scan_out low.
# An old net that still connects cells keeps them, but loses the port's name: a netlist
# would otherwise hold an inner net named as the port, which reads as a second driver.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    set old_name [$old getName]
    release_net $old
    set old [$block findNet $old_name]
    if {$old ne "NULL" && $old_name eq $port && [llength [$old getITerms]] > 0} {
      $old rename "[string map {[ _ ] {}} $port]_inner"
    }
  }
  $bterm connect $net
}

proc release_net {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set others 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        incr others
      }
    }
    if {$others == 0 && ![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitches one segment from the net in_net. A latch goes in at every change of clock and
# after the last flop. Returns the net that leaves the segment and appends the elements to
# the chain list named by chain_var.
proc stitch_segment {chain segment in_net chain_var} {
  upvar $chain_var elements
  set net $in_net
  set previous {}
  set latches 0
  foreach flop $segment {
    set clock [flop_clock $flop]
    if {$previous ne "" && $clock ne [flop_clock $previous]} {
      set latch [add_lockup scan_lockup_${chain}_[incr latches] $previous $net]
      lappend elements [list latch [$latch getName] [flop_clock $previous]]
      set net [output_net $latch Q]
    }
    hook_scan_input $flop $net
    lappend elements [list flop [$flop getName] $clock]
    set net [output_net $flop QN]
    set previous $flop
  }
  set latch [add_lockup scan_lockup_${chain}_[incr latches] $previous $net]
  lappend elements [list latch [$latch getName] [flop_clock $previous]]
  return [output_net $latch Q]
}

# CHAIN FILE
# One line an element, in shift order from scan_in: chain, position, kind, instance, clock.
# A flop inverts (QN), a latch does not, and a block line stands for that block's own
# segment of the same chain, which its own file lists.
proc write_chains {path chains} {
  set file [open $path w]
  puts $file "# chain position kind instance clock"
  set index 0
  foreach chain $chains {
    set position 0
    foreach element $chain {
      lassign $element kind name clock
      puts $file "$index $position $kind [string map {\\ {}} $name] $clock"
      incr position
    }
    incr index
  }
  close $file
}

# Cell area with every flop that the swap takes counted as its scan twin, macro area, and
# the number of flops swapped. Hardened blocks count as macros.
proc area_after_scan_swap {exclude} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix] && ![matches_any [$inst getName] $exclude]} {
      set master [$db findMaster SDFHx${drive}_$suffix]
      incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  return [list $cell_area $macro_area $flops]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
