source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
# A final layout is checked with DEF and CHAINS set, and needs no placement folder.
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(PLACE_DIR)/6_placed.def"}]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$::env(PLACE_DIR)/chains.txt"}]

# TARGETS
set target(utilization) 56.0
set target(utilization_slack) 2.0
set target(chains) 24
set target(chain_spread) 0.02
set target(channel) 10.0
set target(rglru_part,aspect) {1.8 2.2}   ;# height over width
set target(rglru_top,aspect) {1.2 1.4}    ;# width over height
set target(rglru_part,top_layer) M6
set target(rglru_top,top_layer) M7
set target(spare_share) 2.0               ;# percent of standard-cell area
set target(rglru_top,west_spares) {sdfh 16 ao32 70 dll 2 inv 2}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

read_lefs
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# A DEF has no core area of its own, so the core is taken as the die less the flow's margin.
set margin [expr {round($core_margin * $dbu)}]
set core_xmin [expr {[$die xMin] + $margin}]
set core_ymin [expr {[$die yMin] + $margin}]
set core_xmax [expr {[$die xMax] - $margin}]
set core_ymax [expr {[$die yMax] - $margin}]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SETTINGS
check settings:layers [expr {$max_routing_layer eq $target($level,top_layer)}] "signals up to $max_routing_layer"
check settings:chains [expr {$scan_chains == $target(chains)}] "$scan_chains chains"
check settings:utilization [expr {abs(100 * $target_utilization - $target(utilization)) < 0.01}] "target [expr {100 * $target_utilization}]%"

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$level eq "rglru_part" ? $height / $width : $width / $height}]
lassign $target($level,aspect) low high
check outline:aspect [expr {$aspect >= $low && $aspect <= $high}] [format "%.1f x %.1f um, %.2f:1" $width $height $aspect]

# UTILIZATION
# At the top the figure is taken over the band above the partitions and their channels.
# Fill is left out. The flow places decaps as fill, and a kit may class them as plain core
# cells, so they are also told by name.
set strip_top $core_ymin
set partitions {}
foreach inst [$block getInsts] {
  if {$level eq "rglru_top" && [[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
    set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] + round($partition_halo * $dbu))}]
  }
}
set used 0.0
set fill 0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $partitions $inst] >= 0} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    incr fill
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area [expr {[um [expr {$core_xmax - $core_xmin}]] * [um [expr {$core_ymax - $strip_top}]]}]
set utilization [expr {100 * $used / $area}]
set fill_note [expr {$fill ? ", $fill fill and decap cells left out" : ""}]
check utilization [expr {abs($utilization - $target(utilization)) <= $target(utilization_slack)}] \
  [format "%.1f%% of %.0f um2 (target %.0f%% within %.0f points)%s" $utilization $area $target(utilization) $target(utilization_slack) $fill_note]

# MACROS
# Inside the core, placed and fixed, in the orientation that faces their pins to the logic,
# with no cell within the keep-out.
proc expected_orient {name master} {
  set name [string map {\\ {}} $name]
  if {[regexp {g_macro\[(\d)\]} $name -> side]} {
    return [expr {$side == 0 ? "MY" : "R0"}]
  }
  if {[info exists ::state_macro] && $master eq $::state_macro} {
    return [expr {$name eq [lindex $::state_names 0] ? "MY" : "R0"}]
  }
  return R0
}
set state_names {}
if {$level eq "rglru_part"} {
  set located {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $state_macro} {
      lappend located [list [[$inst getBBox] xMin] [$inst getName]]
    }
  }
  foreach item [lsort -integer -index 0 $located] {
    lappend state_names [string map {\\ {}} [lindex $item 1]]
  }
}
foreach inst [concat $macros $partitions] {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= $core_xmin && [$box yMin] >= $core_ymin && [$box xMax] <= $core_xmax && [$box yMax] <= $core_ymax}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check macro:place:$name [expr {$inside && $fixed}] "[$inst getPlacementStatus] at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
  set orient [expected_orient $name [[$inst getMaster] getName]]
  check macro:orient:$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], wants $orient"
}
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
  if {[$box yMin] < $strip_top && $level eq "rglru_top"} {
    incr intruders
  }
}
check macro:keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro or in the partition strip"

# PARTITION ROW
if {$level eq "rglru_top"} {
  set row {}
  foreach inst $partitions {
    lappend row [list [[$inst getBBox] xMin] [$inst getName] $inst]
  }
  set row [lsort -integer -index 0 $row]
  set names {}
  foreach item $row {
    lappend names [lindex $item 1]
  }
  check partitions:order [expr {$names eq [lsort -dictionary $names]}] "west to east: $names"
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}] 2] getBBox]
    set east [[lindex $row $i 2] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    check partitions:channel:$i [expr {$gap <= $target(channel)}] "$gap um"
  }
  foreach item $row {
    check partitions:south:[lindex $item 1] [expr {[[[lindex $item 2] getBBox] yMin] == $core_ymin}] "on the south edge of the core"
  }
}

# PINS
proc pin_edge {name} {
  if {$::level eq "rglru_part"} {
    return north
  }
  if {[regexp {^(op_|kv_)} $name]} {
    return west
  }
  if {[regexp {^(res_|win_)} $name]} {
    return east
  }
  return north
}
set wrong_edge {}
set wrong_layer {}
set top_layer [[$tech findLayer $target($level,top_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      switch [pin_edge $name] {
        north {set ok [expr {[$box yMax] == [$die yMax]}]}
        west {set ok [expr {[$box xMin] == [$die xMin]}]}
        east {set ok [expr {[$box xMax] == [$die xMax]}]}
      }
      if {!$ok} {
        lappend wrong_edge $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend wrong_layer $name
      }
    }
  }
}
check pins:edges [expr {[llength $wrong_edge] == 0}] "[llength $wrong_edge] off their edge [lrange $wrong_edge 0 4]"
check pins:layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] above $target($level,top_layer)"

# SIGNAL WIRES
# A placed DEF has none. A routed one is decoded, and each point or rectangle of a wire
# above the top layer counts.
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT] \
      && [[$decoder getLayer] getRoutingLevel] > $top_layer} {
      incr high_wires
    }
  }
}
check routing:layers [expr {$high_wires == 0}] "$high_wires signal shapes above $target($level,top_layer)"

# SCAN CHAINS
# Lengths count flops, the partitions' segments included at the top. Every segment ends on
# a latch, a latch stands at every change of clock, and each link is checked in the netlist.
# The placement's chain file gives a partition's segment one block line, and the partition's
# own file lists its cells. A chain file traced from a final layout (the hand-off's) lists
# them under the partition's name instead, and each such run is read as one block element
# that carries its flop count, its last kind and its cells.
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match "chain *" $line] || [string trim $line] eq ""} {
      continue
    }
    switch [llength $line] {
      5 {lassign $line chain position kind name clock}
      8 {lassign $line chain position kind name cell clock}
      default {error "$path: no chain element in line: $line"}
    }
    if {![regexp {^([^/]+)/} $name -> part]} {
      dict lappend chains $chain [list $kind $name $clock]
      continue
    }
    set elements [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
    lassign [lindex $elements end] last_kind last_name - flops - members
    if {$last_kind ne "block" || $last_name ne $part} {
      lappend elements [list block $part - 0 {} {}]
      set flops 0
      set members {}
    }
    lset elements end [list block $part - [expr {$flops + ($kind eq "flop")}] $kind [lappend members $name]]
    dict set chains $chain $elements
  }
  close $file
  return $chains
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
# Buffers and inverters that repair put on a link are looked through, so a net is named by
# the net that drives the first of them. Routing repair leaves inverter pairs on some links,
# and an odd number of inverters marks the name with a !, so an inverting link breaks.
proc source_net {net {inverted 0}} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]
      return [source_net [[[$iterm getInst] findITerm A] getNet] $inverted]
    }
  }
  return [expr {$inverted ? "!" : ""}][$net getName]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [source_net [$iterm getNet]]
}
proc port_net {name} {
  return [source_net [[$::block findBTerm $name] getNet]]
}

set chains [read_chains $chain_file]
set segment_ends {}
dict for {chain elements} $chains {
  foreach element $elements {
    if {[lindex $element 0] eq "block" && [llength $element] > 3} {
      dict lappend segment_ends $chain [lindex $element 4]
    }
  }
}
set block_lengths {}
if {$level eq "rglru_top" && [dict size $segment_ends] == 0} {
  foreach {chain elements} [read_chains [file dirname $::env(PLACE_DIR)]/../rglru_part/place/chains.txt] {
    set flops 0
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        incr flops
      }
    }
    dict set block_lengths $chain $flops
    check scan:partition_end:$chain [expr {[lindex $elements end 0] eq "latch"}] "partition segment ends on [lindex $elements end 0]"
  }
} elseif {$level eq "rglru_top"} {
  dict for {chain elements} $chains {
    set ends [expr {[dict exists $segment_ends $chain] ? [dict get $segment_ends $chain] : {}}]
    check scan:partition_end:$chain [expr {[llength $ends] > 0 && [lsort -unique $ends] eq "latch"}] \
      "[llength $ends] partition segments end on [join [lsort -unique $ends] {, }]"
  }
}
check scan:count [expr {[dict size $chains] == $target(chains)}] "[dict size $chains] chains"
set lengths {}
set broken {}
dict for {chain elements} $chains {
  set length 0
  set net [port_net scan_in\[$chain\]]
  set previous {}
  foreach element $elements {
    lassign $element kind name clock
    switch $kind {
      flop {
        incr length
        set inst [find_inst $name]
        if {$inst eq "NULL" || [pin_net $inst SI] ne $net} {
          lappend broken "$chain:$name"
        }
        if {$previous ne "" && [lindex $previous 0] eq "flop" && [lindex $previous 2] ne $clock} {
          lappend broken "$chain:$name:no-lockup"
        }
        if {$inst ne "NULL"} {
          set net [pin_net $inst QN]
        }
      }
      latch {
        set inst [find_inst $name]
        if {$inst eq "NULL" || [pin_net $inst D] ne $net || [string match SDFH* [[$inst getMaster] getName]]} {
          lappend broken "$chain:$name"
        }
        if {$inst ne "NULL"} {
          set net [pin_net $inst Q]
        }
      }
      block {
        incr length [expr {[llength $element] > 3 ? [lindex $element 3] : [dict get $block_lengths $chain]}]
        set inst [find_inst $name]
        if {$inst eq "NULL" || [lindex $previous 0] ni {latch block} || [pin_net $inst scan_in\[$chain\]] ne $net} {
          lappend broken "$chain:$name"
        }
        set net [expr {$inst eq "NULL" ? "NULL" : [pin_net $inst scan_out\[$chain\]]}]
      }
    }
    set previous $element
  }
  if {$level eq "rglru_part" && [lindex $elements end 0] ne "latch"} {
    lappend broken "$chain:no-end-latch"
  }
  if {$net ne [port_net scan_out\[$chain\]]} {
    lappend broken "$chain:scan_out"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan:balance [expr {($longest - $shortest) <= $target(chain_spread) * $shortest}] "flops per chain $shortest to $longest"
check scan:links [expr {[llength $broken] == 0}] "[llength $broken] broken [lrange $broken 0 4]"

# SPARE CELLS
# Clusters are told apart by the number in their names, and a cluster is rich when its
# west end starts inside spare_rich_region, as the placement chose it. The rich clusters
# share spare_rich_totals evenly.
proc is_register {master} {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
}

# SPARES_USED names a file of the spare cells that a metal-only change wired in, one at
# the start of each line. They are design cells for the ties, outputs, chains, reach and
# share. The content and the west end count every placed cell, since such a change can
# neither add nor move one.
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
proc in_use {inst} {
  return [dict exists $::spares_used [$inst getName]]
}

set spares {}
set free {}
set spare_names {}
set clusters {}
foreach inst $cells {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    if {![in_use $inst]} {
      lappend free $inst
    }
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind]} {
      dict lappend clusters $cluster $inst
    } else {
      lappend spare_names $name
    }
  }
}

# in use
# Every listed cell must be a spare cell that has left its tie net or drives a net.
set unknown [lmap name [dict keys $spares_used] {
  expr {[string match spare_* $name] && [$block findInst $name] ne "NULL" ? [continue] : $name}
}]
set unwired {}
foreach inst $spares {
  if {![in_use $inst]} {
    continue
  }
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT" ? [$net getName] ne "spare_${cluster}_low" \
      : [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set wired 1
    }
  }
  if {!$wired} {
    lappend unwired [$inst getName]
  }
}
set in_use_note ""
if {[dict size $spares_used]} {
  check spares:in_use [expr {[llength $unknown] == 0 && [llength $unwired] == 0}] \
    "[dict size $spares_used] listed, [llength $unknown] no spare cell, [llength $unwired] not wired [lrange [concat $unknown $unwired] 0 4]"
  set in_use_note " ([dict size $spares_used] more in use)"
}

# placed and fixed
set loose {}
foreach inst $free {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend loose "[$inst getName]:[$inst getPlacementStatus]"
  }
}
check spares:fixed [expr {[llength $free] > 0 && [llength $loose] == 0}] \
  "[llength $free] spare cells$in_use_note in [dict size $clusters] clusters, [llength $loose] not FIXED [lrange $loose 0 4]"

# content against the settings
proc expected_content {content} {
  set expected [dict create TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1]
  foreach {cell count} $content {
    dict incr expected ${cell}_ASAP7_75t_L $count
  }
  return [lsort -stride 2 $expected]
}
set rich_clusters {}
set cluster_box {}
dict for {cluster members} $clusters {
  set x0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] yMax}]]
  set reachable [lmap inst $members {expr {[in_use $inst] ? [continue] : $inst}}]
  if {[llength $reachable]} {
    dict set cluster_box $cluster [list \
      [tcl::mathfunc::min {*}[lmap inst $reachable {[$inst getBBox] xMin}]] \
      [tcl::mathfunc::min {*}[lmap inst $reachable {[$inst getBBox] yMin}]] \
      [tcl::mathfunc::max {*}[lmap inst $reachable {[$inst getBBox] xMax}]] \
      [tcl::mathfunc::max {*}[lmap inst $reachable {[$inst getBBox] yMax}]]]
  }
  if {[llength $spare_rich_region] == 4} {
    lassign $spare_rich_region rx0 ry0 rx1 ry1
    if {[um $x0] >= $rx0 && [um $x0] < $rx1 && [um $y0] >= $ry0 && [um $y0] < $ry1} {
      lappend rich_clusters $cluster
    }
  }
}
if {[llength $rich_clusters] > 0} {
  set rich_cluster [rich_content $spare_cluster $spare_rich_totals [llength $rich_clusters]]
}
set wrong_content $spare_names
dict for {cluster members} $clusters {
  set content [expr {$cluster in $rich_clusters ? $rich_cluster : $spare_cluster}]
  set found [dict create]
  foreach inst $members {
    set master [[$inst getMaster] getName]
    dict incr found $master
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    if {![regexp {^([A-Z0-9]+?)x} $master -> base] || [string tolower $base] ne $kind} {
      lappend wrong_content [$inst getName]
    }
  }
  if {[lsort -stride 2 $found] ne [expected_content $content]} {
    lappend wrong_content spare_$cluster
  }
}
check spares:content [expr {[llength $wrong_content] == 0}] \
  "[dict size $clusters] clusters, [llength $rich_clusters] rich, [llength $wrong_content] differ from the settings [lrange $wrong_content 0 4]"

# ties and open outputs
# Each cluster's net spare_N_low must have its own TIELO as its one driver. A cell in use
# may keep unused inputs on it.
set untied {}
set tied_pins 0
set flop_pins 0
set open_flop_pins {}
set driving {}
dict for {cluster members} $clusters {
  set low [$block findNet spare_${cluster}_low]
  set drivers {}
  if {$low ne "NULL"} {
    foreach iterm [$low getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set tie_ok [expr {$drivers eq [list spare_${cluster}_tielo_0/L] && [llength [$low getBTerms]] == 0}]
  foreach inst $members {
    if {[in_use $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        incr tied_pins
        set ok [expr {$tie_ok && $net ne "NULL" && [$net getName] eq "spare_${cluster}_low"}]
        if {!$ok} {
          lappend untied [$inst getName]/$pin
        }
        if {([string match SDFH* $master] && $pin in {CLK SE SI}) || ([string match DLL* $master] && $pin eq "CLK")} {
          incr flop_pins
          if {!$ok} {
            lappend open_flop_pins [$inst getName]/$pin
          }
        }
      } elseif {$net ne "NULL" && !([string match TIELO* $master] && $pin eq "L")} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend driving [$inst getName]/$pin
        }
      }
    }
  }
}
check spares:ties [expr {$tied_pins > 0 && [llength $untied] == 0}] \
  "$tied_pins input pins, [llength $untied] not on their cluster's TIELO net [lrange $untied 0 4]"
check spares:clock_scan_ties [expr {$flop_pins > 0 && [llength $open_flop_pins] == 0}] \
  "$flop_pins flop CLK, SE, SI and latch CLK pins, [llength $open_flop_pins] not tied low [lrange $open_flop_pins 0 4]"
check spares:outputs [expr {[llength $driving] == 0}] "[llength $driving] spare outputs drive a net [lrange $driving 0 4]"

# off the chains
set chained {}
dict for {chain elements} $chains {
  foreach element $elements {
    foreach name [concat [list [lindex $element 1]] [lindex $element 5]] {
      if {[string match spare_* [lindex [split $name /] end]] && ![dict exists $spares_used $name]} {
        lappend chained $chain:$name
      }
    }
  }
}
check spares:chains [expr {[llength $chained] == 0}] "[llength $chained] spare cells in [file tail $chain_file] [lrange $chained 0 4]"

# reach
# Every register but the free spares, from its centre to the nearest cluster's bounding
# box of free cells.
set registers 0
set worst 0.0
set worst_name none
foreach inst $cells {
  if {![is_register [$inst getMaster]] || ([string match spare_* [$inst getName]] && ![in_use $inst])} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  dict for {cluster bounds} $cluster_box {
    set nearest [expr {min($nearest, [box_distance $bounds $x $y])}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set worst [expr {$worst / $dbu}]
check spares:coverage [expr {[dict size $clusters] > 0 && $registers > 0 && $worst <= $spare_reach}] \
  [format "%d registers, farthest %.1f um from a cluster (%s), reach %.0f um" $registers $worst $worst_name $spare_reach]

# share of cell area
set spare_area 0.0
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]] && ![in_use $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set spare_share [expr {100 * $spare_area / $cell_area}]
check spares:area [expr {$spare_area > 0 && $spare_share <= $target(spare_share)}] \
  [format "%.2f%% of standard-cell area (%.1f of %.1f um2), limit %.0f%%" $spare_share $spare_area $cell_area $target(spare_share)]

# west end capacity
if {[info exists target($level,west_spares)]} {
  set carried [dict create sdfh 0 ao32 0 dll 0 inv 0]
  set taken [dict create sdfh 0 ao32 0 dll 0 inv 0]
  foreach cluster $rich_clusters {
    foreach inst [dict get $clusters $cluster] {
      regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
      if {[dict exists $carried $kind]} {
        dict incr carried $kind
        dict incr taken $kind [in_use $inst]
      }
    }
  }
  set short {}
  set figures {}
  foreach {kind least} $target($level,west_spares) {
    set note [expr {[dict get $taken $kind] ? " ([dict get $taken $kind] in use)" : ""}]
    lappend figures "$kind [dict get $carried $kind] of $least$note"
    if {[dict get $carried $kind] < $least} {
      lappend short $kind
    }
  }
  check spares:west_end [expr {[llength $short] == 0}] \
    "[llength $rich_clusters] clusters west of [lindex $spare_rich_region 2] um: [join $figures {, }]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
