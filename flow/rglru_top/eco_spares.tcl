source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/rglru_top/settings.tcl

# LIBRARIES OF BOTH CORNERS
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set tag [dict get $corner_tags $corner]
  foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{LVT,SLVT}_${tag}_nldm_*.lib*] {
    read_liberty -corner $corner $file
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
  foreach view $block_views {
    read_liberty -corner $corner [format $view $corner]
  }
}

# Release 1.3's final database, fill included. No cell is added, removed, moved or
# resized: the change is made in the connections of its spare cells alone.
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# QUERIES
# Registers are found by their RTL names, nets by the pins they reach.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${name}\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The inverter that reads a net, if there is one.
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [master_of $inst]]} {
      return [pin_net $inst Y]
    }
  }
  error "no inverter reads [$net getName]"
}

# SPARE SELECTION
# A spare is free while its output is open. The nearest free one of the type in the west
# end is taken, measured from the mean of the pins it will join. Spares are don't-touch
# so that repair leaves them alone, and only a used one is released.
lassign $spare_rich_region region_x0 region_y0 region_x1 region_y1
set used_spares {}

proc nearest_spare {type nets} {
  global block dbu region_x0 region_y0 region_x1 region_y1 used_spares
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_${type}_* $name] || [dict exists $used_spares $name]} {
      continue
    }
    lassign [center $inst] sx sy
    if {$sx < $region_x0 * $dbu || $sx > $region_x1 * $dbu || $sy < $region_y0 * $dbu || $sy > $region_y1 * $dbu} {
      continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$open && $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $type spare in the west end"
  }
  return $best
}

# Takes a spare's pin off its tie net, which stays don't-touch for the other spares.
proc untie {iterm} {
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  return $tie
}

# Connects the named input pins and gives the output a net of its own. Inputs not named
# stay on the cluster's tie net. Returns the output net.
set touched_nets {}

proc use_spare {type role unit pins {output Y}} {
  global block used_spares touched_nets
  set spare [nearest_spare $type [lsort -unique [dict values $pins]]]
  $spare setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$spare findITerm $pin]
    set tie [untie $iterm]
    $iterm connect $net
    dict set touched_nets [$tie getName] 1
    dict set touched_nets [$net getName] 1
  }
  set out [odb::dbNet_create $block eco_${role}]
  [$spare findITerm $output] connect $out
  dict set touched_nets [$out getName] 1
  dict set used_spares [$spare getName] [list $unit $role]
  puts "eco: [$spare getName] ([master_of $spare]) takes $role in $unit"
  return $out
}

# Moves a pin of a design cell, or of a used spare, to another net.
proc rewire {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  set before [$iterm getNet]
  if {[$before isDoNotTouch]} {
    untie $iterm
  } else {
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$before getName] 1
  dict set touched_nets [$net getName] 1
}

# OPERAND SCHEDULER
# A decay write seen with bist_req high is acknowledged at once: the acknowledge's next
# state gains request AND bist_req, and a write so acknowledged is no longer pending.
# AO32 serves as OR2 with its AND3 and AND2 inputs each joined, and as AND2 with its
# AND2 inputs left on the tie.
set request_n [pin_net [register u_op_sched.u_decay_sync.q] QN]
set bist_n [pin_net [register u_mbist_ctrl.bist_req] QN]
set taken_flop [register u_op_sched.decay_taken]
set pending_flop [register u_op_sched.decay_pending]
set taken_n [pin_net $taken_flop QN]
set taken [inverted $taken_n]
set command_n [pin_net [register u_ahb_regs.decay_cmd] QN]
set taken_next [pin_net $taken_flop D]
set pending_next [pin_net $pending_flop D]

set refuse [use_spare nor2 refuse u_op_sched [dict create A $request_n B $bist_n]]
set taken_eco [use_spare ao32 taken_next u_op_sched \
  [dict create A1 $taken_next A2 $taken_next A3 $taken_next B1 $refuse B2 $refuse]]
rewire $taken_flop D $taken_eco
set pending_eco [use_spare ao32 pending_next u_op_sched \
  [dict create A1 $pending_next A2 $bist_n A3 $bist_n]]
rewire $pending_flop D $pending_eco

# REFUSED FLAG
# The flag loads request AND bist_req AND a write command while the acknowledge is low,
# and holds while it is high. The spare flop keeps its name.
set refused_flop [nearest_spare sdfh [list $taken_n $refuse]]
$refused_flop setDoNotTouch 0
dict set used_spares [$refused_flop getName] [list u_op_sched register u_op_sched.decay_refused]
set refused_n [odb::dbNet_create $block eco_refused_n]
[$refused_flop findITerm QN] connect $refused_n
set refused [use_spare inv refused u_op_sched [dict create A $refused_n]]
set refused_next [use_spare ao32 refused_next u_op_sched \
  [dict create A1 $taken_n A2 $refuse A3 $command_n B1 $taken B2 $refused]]
rewire $refused_flop D $refused_next
puts "eco: [$refused_flop getName] (SDFHx1) holds u_op_sched.decay_refused"

# AHB REGISTERS
# In DECAY_WAIT_ACK a seen acknowledge of a refused write sets abort, which ends the
# write with ERROR and keeps DECAY_ADDR. The set term of abort's OA21 gains it.
set ack_n [pin_net [register u_ahb_regs.u_ack_sync.q] QN]
set abort_flop [register u_ahb_regs.abort]
set abort_gate [driver_of [pin_net $abort_flop D]]
if {![string match OA21x* [master_of $abort_gate]]} {
  error "abort is driven by [master_of $abort_gate], not an OA21"
}
set abort_set [pin_net $abort_gate A2]
set set_gate [driver_of $abort_set]
# The set term is core-in-reset AND NOT ack AND the state decode; the decode is the
# input driven by an AND3 of the three state registers.
set wait_ack ""
foreach iterm [$set_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set source [driver_of [$iterm getNet]]
  if {[string match AND3x* [master_of $source]]} {
    set states 0
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        set cell [driver_of [$input getNet]]
        if {[string match INVx* [master_of $cell]]} {
          set cell [driver_of [pin_net $cell A]]
        }
        if {[string first u_ahb_regs.state [$cell getName]] == 0} {
          incr states
        }
      }
    }
    if {$states == 3} {
      set wait_ack [$iterm getNet]
    }
  }
}
if {$wait_ack eq ""} {
  error "no DECAY_WAIT_ACK decode at [$set_gate getName]"
}
set refused_ack [use_spare nor2 refused_ack u_ahb_regs [dict create A $ack_n B $refused_n]]
set abort_eco [use_spare ao32 abort_set u_ahb_regs \
  [dict create A1 $abort_set A2 $abort_set A3 $abort_set B1 $wait_ack B2 $refused_ack]]
rewire $abort_gate A2 $abort_eco

# IDCODE
# Bit 28 of the data register captures the IDCODE decode in Capture-DR, which bit 29
# already reads as the third input of its AO221.
set bit28 [register {u_tap_ctrl.dr_shift\[28\]}]
set bit29_gate [driver_of [pin_net [register {u_tap_ctrl.dr_shift\[29\]}] D]]
if {![string match AO221x* [master_of $bit29_gate]]} {
  error "bit 29 is driven by [master_of $bit29_gate], not an AO221"
}
set capture_idcode [pin_net $bit29_gate C]
set bit28_eco [use_spare ao32 idcode_28 u_tap_ctrl \
  [dict create A1 [pin_net $bit28 D] A2 [pin_net $bit28 D] A3 [pin_net $bit28 D] B1 $capture_idcode B2 $capture_idcode]]
rewire $bit28 D $bit28_eco

# CLOCK AND SCAN OF THE REFUSED FLAG
# It joins the leaf net of the nearest scheduler flop on clk, never the root, takes that
# flop's scan enable and enters its chain just ahead of it, so no lockup latch is needed.
lassign [center $refused_flop] fx fy
set neighbour ""
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match u_op_sched.* [$inst getName]] || ![string match SDFH* [master_of $inst]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$distance < $best_distance} {
    set neighbour $inst
    set best_distance $distance
  }
}
set leaf [pin_net $neighbour CLK]
foreach pin {CLK SE SI} {
  dict set touched_nets [[pin_net $refused_flop $pin] getName] 1
  untie [$refused_flop findITerm $pin]
}
[$refused_flop findITerm CLK] connect $leaf
[$refused_flop findITerm SE] connect [pin_net $neighbour SE]
set link [pin_net $neighbour SI]
[$refused_flop findITerm SI] connect $link
rewire $neighbour SI $refused_n
foreach net [list $leaf [pin_net $neighbour SE] $link] {
  dict set touched_nets [$net getName] 1
}
puts "eco: [$refused_flop getName] on [$leaf getName], ahead of [$neighbour getName] in its chain"

# USED SPARES
set fh [open $::env(FINAL_DIR)/rglru_top_spares_used.txt w]
puts $fh "# spare cell, unit, role; a register role names the RTL register the flop holds"
foreach name [lsort -dictionary [dict keys $used_spares]] {
  lassign [dict get $used_spares $name] unit role register
  puts $fh [string trim "$name $unit $role $register"]
}
close $fh

# ROUTING OF THE CHANGED NETS
# Every net that gained or lost a pin is routed again; every other wire stays.
set rerouted {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
puts "eco: [dict size $used_spares] spares used, [llength $rerouted] nets routed again"
set fh [open $::env(ROUTE_DIR)/9_eco_nets.txt w]
puts $fh [join $rerouted \n]
close $fh

estimate_parasitics -global_routing
report_worst_slack -min
set_case_analysis 0 [get_ports $parked_ports]
report_worst_slack -max
unset_case_analysis [get_ports $parked_ports]

detailed_route \
  -output_drc $::env(ROUTE_DIR)/9_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_effort_iterations \
  -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
check_antennas

# NOTHING MOVED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
    puts "eco: [$inst getName] is new, moved or resized"
  }
}
if {$moved || [dict size $start_cells] != [llength [$block getInsts]]} {
  error "the change added, moved or resized cells"
}

write_db $::env(ROUTE_DIR)/9_eco.odb
