# Arrival of the rising clock edge at a pin, midway between early and late (ps).
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no $clock arrival at [get_full_name $pin]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Buffers of the tree below a clock net, and the arrival at each one's output.
proc tree_driver_arrivals {clock_net corner} {
  set arrivals {}
  set pending [list $clock_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
        dict set arrivals $inst [clock_arrival [get_pins [$inst getName]/Y] $corner]
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $arrivals
}

# The tree buffer within reach whose arrival plus delay comes nearest the target.
proc nearest_in_time {driver_arrivals pin_x pin_y target delay reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  set best_cost {}
  dict for {driver arrival} $driver_arrivals {
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $driver
      set best_cost $cost
    }
  }
  return $best
}

# MACRO CLOCKS AHEAD OF THEIR DRIVERS
# Each macro clock pin (taken off the net before the tree was built) gets its own buffer
# beside it, fed from the tree net whose arrival puts the pin advance ps ahead of the
# registers that drive the macro's inputs. The 50 ps hold checks at the macro inputs
# then take few hold buffers, and the read paths give up that time from their setup
# margin. The buffer and its wire take longer than the first guess of delay, so each
# macro is hung again with the delay measured behind the first choice, and a second
# choice that lands further from the aim is taken back. Returns the targets by pin.
proc hang_macro_clocks {macro_clocks clock_net corner advance delay reach buffer_master halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set driver_arrivals [tree_driver_arrivals $clock_net $corner]
  set gap [expr {round(($halo + 0.5) * $dbu)}]
  set targets {}
  set buffers {}
  foreach iterm $macro_clocks {
    set macro [$iterm getInst]
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    set arrivals {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[sta::is_clock $pin]} {
        lappend arrivals [clock_arrival $pin $corner]
      }
    }
    set target [expr {[mean $arrivals] - $advance}]
    dict set targets $iterm $target

    lassign [$iterm getAvgXY] found pin_x pin_y
    set driver [nearest_in_time $driver_arrivals $pin_x $pin_y $target $delay $reach]
    set name "[$macro getName]_clock"
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set bbox [$macro getBBox]
    if {abs($pin_x - [$bbox xMin]) < abs($pin_x - [$bbox xMax])} {
      set x [expr {[$bbox xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$bbox xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    dict set buffers $iterm [list $buffer $driver]
  }
  detailed_placement
  estimate_parasitics -placement

  set first_errors {}
  dict for {iterm pair} $buffers {
    lassign $pair buffer driver
    lassign [$iterm getAvgXY] found pin_x pin_y
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]
    dict set first_errors $iterm [expr {abs($arrival - [dict get $targets $iterm])}]
    set measured [expr {$arrival - [dict get $driver_arrivals $driver]}]
    set better [nearest_in_time $driver_arrivals $pin_x $pin_y [dict get $targets $iterm] $measured $reach]
    if {$better ne $driver} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$better findITerm Y] getNet]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  dict for {iterm pair} $buffers {
    lassign $pair buffer driver
    set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]
    if {abs($arrival - [dict get $targets $iterm]) > [dict get $first_errors $iterm]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    }
  }
  detailed_placement
  return $targets
}
