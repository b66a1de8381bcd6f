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

# Release 1.1's final database, without its fill.
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
remove_fillers

set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Signals stay on M2 to M7, as in release 1.1's route.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# THE PATCH
source [regsub {\.json$} $::env(PATCH) .tcl]

proc net_of {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "net $name is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the database"
  }
  return $inst
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

set added {}
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  dict for {pin net} [dict get $cell pins] {
    attach $inst $pin [net_of $net]
  }
  lappend added $inst
}

# New registers are scan flops. Clock, scan enable and scan input are joined below.
# Their bus brackets are escaped in the database, as those of release 1.1's registers.
set scan_flop SDFHx1_ASAP7_75t_L
set new_flops {}
foreach flop [dict get $patch flops] {
  set name [string map {[ \\[ ] \\]} [dict get $flop name]]
  set inst [odb::dbInst_create $block [$db findMaster $scan_flop] $name]
  dict for {pin net} [dict get $flop pins] {
    attach $inst $pin [net_of $net]
  }
  lappend added $inst
  lappend new_flops [list $inst [dict get $flop clock]]
}

set touched {}
foreach rewire [dict get $patch rewires] {
  set iterm [[inst_of [dict get $rewire inst]] findITerm [dict get $rewire pin]]
  set before [$iterm getNet]
  if {[$before getName] ne [dict get $rewire from]} {
    error "[dict get $rewire inst]/[dict get $rewire pin] is on [$before getName], not [dict get $rewire from]"
  }
  $iterm disconnect
  $iterm connect [net_of [dict get $rewire to]]
  lappend touched [$before getName]
}

set removed 0
foreach name [dict get $patch removed] {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Nets left with no pin go too.
set kept {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept $name
  }
}
set touched $kept
puts "eco: [llength $added] cells added, $removed removed, [llength [dict get $patch rewires]] pins rewired"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it connects to. Cells that
# connect only to new cells take their places from those in a later round.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[lsearch -exact $added $peer] < 0 || [dict exists $placed [$peer getName]]} {
          lassign [pin_center $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
}

# CLOCK ROOTS
# A register's clock is traced up through buffers and inverters to a port. Gated leaves
# end at their gate and have no root here.
proc clock_root {net} {
  global root_memo
  if {[info exists root_memo($net)]} {
    return $root_memo($net)
  }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set root [clock_root [$input getNet]]
            }
          }
        }
      }
    }
  }
  set root_memo($net) $root
  return $root
}

# CHAINS OF RELEASE 1.1
set chain_of {}
set lockup_cell $::lockup_cell
set fh [open $::env(CHAINS)]
while {[gets $fh line] >= 0} {
  if {[regexp {^(\d+) \d+ flop (\S+) } $line -> chain name]} {
    dict set chain_of $name $chain
  }
}
close $fh

# A synchronizer's first stage is never the flop that a new one enters ahead of.
set scan_flops {}
foreach inst [$block getInsts] {
  set first_stage 0
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      set first_stage 1
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0 && !$first_stage} {
    set clock_net [[$inst findITerm CLK] getNet]
    lappend scan_flops [list $inst [clock_root $clock_net]]
  }
}

# CLOCK, SCAN ENABLE AND SCAN LINK OF EACH NEW FLOP
# A new flop joins the leaf net of the nearest flop on its clock, never the root, and
# takes that flop's scan enable. It enters the chain just ahead of that flop, so no
# lockup latch is needed. Release 1.1 has all its hclk flops in one chain, which would
# then grow past the balance limit, so the last flops go as one run into the shortest
# chain nearby, between a lockup latch on its clock and one on theirs.
set chain_length {}
set fh [open $::env(CHAINS)]
while {[gets $fh line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ length (\d+)} $line -> chain length]} {
    dict set chain_length $chain $length
  }
}
close $fh
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]

proc nearest_flop {x y clock chains} {
  global scan_flops chain_of
  set best ""
  set best_distance 1e30
  foreach candidate $scan_flops {
    lassign $candidate other root
    set name [$other getName]
    if {$root ne $clock || ![dict exists $chain_of $name] || [dict get $chain_of $name] ni $chains} {
      continue
    }
    lassign [pin_center [$other findITerm D]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop on $clock in chains $chains near $x $y"
  }
  return $best
}

proc new_link_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Places the new flop ahead of next in its chain.
proc insert_ahead {inst next} {
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  return [$link getName]
}

set run_size 5
set leaf_nets {}
set scan_links {}
set lockups {}
set single [lrange $new_flops 0 end-$run_size]
set run [lrange $new_flops end-[expr {$run_size - 1}] end]

foreach pair $single {
  lassign $pair inst clock
  lassign [pin_center [$inst findITerm D]] x y
  set chains [dict keys $chain_length]
  set best [nearest_flop $x $y $clock $chains]
  set chain [dict get $chain_of [$best getName]]
  dict incr chain_length $chain
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend touched [insert_ahead $inst $best]
  lappend leaf_nets [$leaf getName]
  lappend scan_links "[$inst getName] [$best getName] $chain [$leaf getName]"
  $inst setLocation {*}[$best getLocation]
}

# The run: its flops take the leaf of the nearest flop on their clock, and enter the
# shortest chain ahead of the nearest flop of another clock in it.
set xs {}
set ys {}
foreach pair $run {
  lassign [pin_center [[lindex $pair 0] findITerm D]] x y
  lappend xs $x
  lappend ys $y
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set run_clock [lindex $run 0 1]
set home [nearest_flop $x $y $run_clock [dict keys $chain_length]]
set short_chains {}
dict for {chain length} $chain_length {
  if {$length == $shortest} {
    lappend short_chains $chain
  }
}
set next [nearest_flop $x $y $::clock_port $short_chains]
set chain [dict get $chain_of [$next getName]]
set run_leaf [[$home findITerm CLK] getNet]
set next_leaf [[$next findITerm CLK] getNet]

set link [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
set entry [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_eco_${chain}_1]
[$entry findITerm D] connect $link
[$entry findITerm CLK] connect $next_leaf
[$entry findITerm Q] connect [new_link_net eco_scan_${chain}_1]
$entry setLocation {*}[$next getLocation]
$entry setPlacementStatus PLACED
set data [[$entry findITerm Q] getNet]
foreach pair $run {
  set inst [lindex $pair 0]
  [$inst findITerm CLK] connect $run_leaf
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  [$inst findITerm SI] connect $data
  set data [[$inst findITerm QN] getNet]
  $inst setLocation {*}[$home getLocation]
  lappend scan_links "[$inst getName] [$next getName] $chain [$run_leaf getName]"
}
set exit [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_eco_${chain}_2]
[$exit findITerm D] connect $data
[$exit findITerm CLK] connect $run_leaf
[$exit findITerm Q] connect [new_link_net eco_scan_${chain}_2]
[$next findITerm SI] connect [[$exit findITerm Q] getNet]
$exit setLocation {*}[$next getLocation]
$exit setPlacementStatus PLACED
lappend added $entry $exit
lappend touched [$link getName]
lappend leaf_nets [$run_leaf getName] [$next_leaf getName]
lappend scan_links "[$entry getName] [$next getName] $chain [$next_leaf getName]"
lappend scan_links "[$exit getName] [$next getName] $chain [$run_leaf getName]"
dict incr chain_length $chain $run_size

set fh [open $::env(ROUTE_DIR)/9_patch_links.txt w]
puts $fh "# new cell, flop it enters ahead of, chain, clock leaf net"
puts $fh [join $scan_links \n]
close $fh

# LEGAL PLACES
# Every cell of release 1.1 is locked, so only the new cells move.
connect_supplies
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# REPAIR OF THE NEW CELLS
# Every cell and net of release 1.1 is kept from repair, except the nets that the patch
# rewired or gave new readers. Repair can then size the new cells and buffer their nets.
set touched_names {}
foreach name $touched {
  dict set touched_names $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_names [[$iterm getNet] getName] 1
    }
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend kept_insts $inst
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_names [$net getName]]} {
    lappend kept_nets $net
    $net setDoNotTouch 1
  }
}

# Clock leaves that gained a flop and the nets of the patch are routed again globally.
foreach name [dict keys $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $leaf_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

# Hold checks as the hold ECO of release 1.1 sets them: the reset pins and the clk and
# hclk crossings as in the test modes, the input ports with their larger margin.
unset_path_exceptions -hold -from [get_ports $tester_reset_ports]
foreach from $tester_waveform_clocks {
  foreach to $tester_waveform_clocks {
    if {$from ne $to} {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
      set_clock_uncertainty -hold [expr {$hold_uncertainty + $crossing_hold_margin}] \
        -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
foreach {clock ports} $hold_input_ports {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] [get_ports $ports]
}

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $parked_ports]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
unset_case_analysis [get_ports $parked_ports]
unset_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use
detailed_placement
check_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
connect_supplies

# Repair's cells are marked as the ECO's, so that none shares a name with a cell of
# release 1.1. Hold buffers keep hold at the front of their names.
set patch_names {}
foreach inst $added {
  dict set patch_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] || [dict exists $patch_names $name]} {
    continue
  }
  if {[regexp {^hold(\d+)$} $name -> number]} {
    $inst rename hold_eco_$number
  } else {
    $inst rename eco_$name
  }
}

# Nets that reach a new, moved or resized cell lose their wires.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] &&
      [dict get $start_insts $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
global_route -end_incremental
puts "eco: wires of $changed more nets routed again"

# FIGURES BEFORE ROUTING
estimate_parasitics -global_routing
report_worst_slack -min
set_case_analysis 0 [get_ports $parked_ports]
report_worst_slack -max
unset_case_analysis [get_ports $parked_ports]
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    incr new_cells
  }
}
puts "eco: $new_cells cells not in release 1.1, [llength [dict get $patch removed]] of its cells removed"

foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
write_db $::env(ROUTE_DIR)/9_patch.odb

# DETAILED ROUTE OF THE CHANGED NETS
# It runs in the session of the incremental global route, whose guides it follows. Nets
# that kept their wires keep them.
detailed_route \
  -output_drc $::env(ROUTE_DIR)/9_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_effort_iterations \
  -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so the check is expected to find nothing.
check_antennas

write_db $::env(ROUTE_DIR)/9_eco.odb
write_def $::env(ROUTE_DIR)/9_eco.def
