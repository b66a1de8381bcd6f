source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_libraries slow
read_db $::env(DB)
set block [ord::get_db_block]

# SPARE CELLS IN USE
# SPARES_USED names a file of the spare cells that a metal-only change wired in, one at
# the start of each line. They count as design cells, and a name that is no spare cell
# stops the trace.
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
    error "$::env(SPARES_USED) names $name, which is no spare cell of $design"
  }
}

# CELL ROLES
# Scan flops are SDFH (rising edge, QN only) and lockup latches DLL (open while the clock
# is low). Buffers and inverters may sit on a link, where hold repair put them.
proc scan_role {master pin} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[regexp {^scan_in\[\d+\]$} $pin] ? "block" : ""}]
  }
  if {[string match SDFH* $name] && $pin eq "SI"} {
    return flop
  }
  if {[string match DLL* $name] && $pin eq "D"} {
    return latch
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# LINKS
# Every chain input that a net reaches through buffers and inverters, as {kind object
# inverted}. A chain net may also feed logic, which is passed over.
proc chain_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial]} {
      continue
    }
    set inst [$iterm getInst]
    set role [scan_role [$inst getMaster] [[$iterm getMTerm] getName]]
    switch $role {
      flop - latch - block {
        lappend found [list $role $iterm $inverted]
      }
      buffer - inverter {
        set output [output_iterm $inst]
        if {$output ne "NULL"} {
          set found [concat $found [chain_loads [$output getNet] [expr {$inverted ^ ($role eq "inverter")}]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list end $bterm $inverted]
    }
  }
  return $found
}

# The chain file has no column for an inverting link, so such a link stops the trace.
proc next_link {net where} {
  set found [chain_loads $net]
  if {[llength $found] != 1} {
    set names [lmap item $found {[lindex $item 1] getName}]
    error "chain break after $where: [llength $found] chain inputs on net [$net getName] ($names)"
  }
  lassign [lindex $found 0] kind object inverted
  if {$inverted} {
    error "the link after $where inverts"
  }
  return [list $kind $object]
}

# CLOCKS
# The clock port behind a clock pin, and whether the tree inverts it. Clock gates are
# followed through CLK and buffers and inverters through their one input.
proc clock_of {net} {
  if {[info exists ::clock_cache($net)]} {
    return $::clock_cache($net)
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {$result ne "" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap input [$inst getITerms] {
      expr {[$input getIoType] eq "INPUT" && ![$input isSpecial] && [$input getNet] ne "NULL" ? $input : [continue]}
    }]
    if {[$inst findITerm CLK] ne "NULL" && [string match ICG* $master]} {
      set result [clock_of [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      lassign [clock_of [[lindex $inputs 0] getNet]] port inverted
      set result [list $port [expr {$inverted ^ [string match INV* $master]}]]
    } else {
      error "clock of net [$net getName] comes from [$inst getName] ($master), which is no buffer, inverter or clock gate"
    }
  }
  if {$result eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set ::clock_cache($net) $result
  return $result
}

proc active_edge {kind inverted} {
  if {$kind eq "flop"} {
    return [expr {$inverted ? "fall" : "rise"}]
  }
  return [expr {$inverted ? "high" : "low"}]
}

# PARTITION SEGMENTS
# At the top, a partition's segment comes from the partition's own chain file, traced
# from its final database before this run. Its clock column names the partition's pin.
proc read_part_chains {path} {
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) } $line -> chain in out]} {
      set ::part_ends($chain) [list $in $out]
    } elseif {[regexp {^\d} $line]} {
      lassign $line chain position kind instance cell clock edge inverts
      lappend ::part_chain($chain) [list $kind $instance $cell $clock $edge $inverts]
    }
  }
  close $file
}

# TRACE
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set where "scan_in\[$chain\]"
  set elements {}
  while {1} {
    lassign [next_link $net $where] kind object
    if {$kind eq "end"} {
      return [list [$object getName] $elements]
    }
    set inst [$object getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {$kind eq "block"} {
      set pin [[$object getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> segment
      if {![info exists ::part_chain($segment)]} {
        error "$name/$pin: the partition's chain file has no chain $segment"
      }
      foreach element $::part_chain($segment) {
        lassign $element part_kind part_name cell clock_pin edge inverts
        lassign [clock_of [[$inst findITerm $clock_pin] getNet]] clock clock_inverted
        if {$clock_inverted} {
          set edge [dict get {rise fall fall rise low high high low} $edge]
        }
        lappend elements [list $part_kind $name/$part_name $cell $clock $edge $inverts]
      }
      set out_pin [lindex $::part_ends($segment) 1]
      set net [[$inst findITerm $out_pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$out_pin is not connected"
      }
      set where $name/$out_pin
      continue
    }
    set master [$inst getMaster]
    lassign [clock_of [[$inst findITerm CLK] getNet]] clock clock_inverted
    set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
    lappend elements [list $kind $name [$master getName] $clock [active_edge $kind $clock_inverted] [expr {$kind eq "flop" ? "yes" : "no"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "$name: scan output [[$output getMTerm] getName] is not connected"
    }
    set where $name
    if {[info exists ::seen($name)]} {
      error "$name is reached twice"
    }
    set ::seen($name) $chain
  }
}

if {[info exists ::env(PART_CHAINS)]} {
  read_part_chains $::env(PART_CHAINS)
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain $chain]
}

# COVERAGE
# Every scan flop of this level must sit on a chain, the spares in use included, and no
# other spare cell may.
set missing {}
set spares_on_chains {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name] && ![dict exists $spares_used $name]} {
    if {[info exists ::seen($name)]} {
      lappend spares_on_chains $name
    }
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists ::seen($name)]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] scan flops are on no chain, first [lindex $missing 0]"
}
if {[llength $spares_on_chains]} {
  error "[llength $spares_on_chains] spare cells are on a chain, first [lindex $spares_on_chains 0]"
}

# CHAIN FILE
set file [open $::env(OUT).new w]
puts $file "# $design scan chains, traced from the final database"
puts $file "# chain N SCAN_IN SCAN_OUT length FLOPS latches LATCHES inverts yes|no"
puts $file "# CHAIN POSITION KIND INSTANCE CELL CLOCK EDGE INVERTS"
set chain 0
set total_flops 0
set total_latches 0
foreach traced $chains {
  lassign $traced out_port elements
  set flops 0
  set latches 0
  set parity 0
  foreach element $elements {
    incr [expr {[lindex $element 0] eq "flop" ? "flops" : "latches"}]
    set parity [expr {$parity ^ ([lindex $element 5] eq "yes")}]
  }
  puts $file "chain $chain scan_in\[$chain\] $out_port length $flops latches $latches inverts [expr {$parity ? "yes" : "no"}]"
  set position 0
  foreach element $elements {
    puts $file "$chain $position [join $element]"
    incr position
  }
  incr total_flops $flops
  incr total_latches $latches
  incr chain
}
close $file
file rename -force $::env(OUT).new $::env(OUT)
if {[dict size $spares_used]} {
  set chained [lmap name [dict keys $spares_used] {expr {[info exists ::seen($name)] ? $name : [continue]}}]
  puts "chains: [dict size $spares_used] spare cells in use, on a chain: [join $chained {, }]"
}
puts "chains: $chain chains, $total_flops flops, $total_latches lockup latches"
