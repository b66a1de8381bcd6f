# SPARE CELLS
# Clusters of unused cells over the rows, for later changes in metal only. Each cluster
# has its own tie cells, every spare input is tied low, outputs stay open, and the cells
# are fixed and don't-touch before global placement, so the placer works around them.

# Free stretches of each row: {y orient x_low x_high}, in database units, with every
# placed or fixed instance taken out.
proc free_row_spans {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach item $taken {
      lassign $item x0 y0 x1 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
        set free [cut_span $free $x0 $x1]
      }
    }
    foreach span $free {
      lappend spans [list [$box yMin] [$row getOrient] {*}$span]
    }
  }
  return $spans
}

proc cut_span {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span x0 x1
    if {$high <= $x0 || $low >= $x1} {
      lappend kept $span
      continue
    }
    if {$low > $x0} {
      lappend kept [list $x0 $low]
    }
    if {$high < $x1} {
      lappend kept [list $high $x1]
    }
  }
  return $kept
}

# Masters of a list of cell and count pairs, in order.
proc content_masters {content suffix} {
  set masters {}
  foreach {cell count} $content {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters ${cell}_$suffix
    }
  }
  return $masters
}

proc cluster_masters {content suffix} {
  return [concat [content_masters $content $suffix] TIELOx1_$suffix TIEHIx1_$suffix]
}

proc cluster_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

# Content of one of count clusters that together hold at least totals, each at least the
# plain content.
proc rich_content {content totals count} {
  set rich {}
  foreach {cell plain} $content {
    set need $plain
    if {[dict exists $totals $cell]} {
      set need [expr {max($plain, ([dict get $totals $cell] + $count - 1) / $count)}]
    }
    lappend rich $cell $need
  }
  return $rich
}

# Adds cells to cluster index, abutted west to east from x on the row at y. A cluster's
# cells are numbered by kind across all its calls.
proc add_spares {index masters x y orient} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set low [$block findNet spare_${index}_low]
  if {$low eq "NULL"} {
    set low [odb::dbNet_create $block spare_${index}_low]
  }
  $low setDoNotTouch 0
  foreach name $masters {
    set master [$db findMaster $name]
    regexp {^([A-Z0-9]+?)x} $name -> base
    set base [string tolower $base]
    set number 0
    while {[$block findInst spare_${index}_${base}_$number] ne "NULL"} {
      incr number
    }
    set inst [odb::dbInst_create $block $master spare_${index}_${base}_$number]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
        $iterm connect $low
      }
    }
    if {$base eq "tielo"} {
      [$inst findITerm L] connect $low
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
}

# Nearest place to px, py where width fits: {span x y orient distance}, or nothing.
proc nearest_fit {spans width px py site} {
  set best {}
  set span_index 0
  foreach span $spans {
    lassign $span y orient x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($px, $x0), $x1 - $width)}]
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 4]} {
        set best [list $span_index $x $y $orient $distance]
      }
    }
    incr span_index
  }
  return $best
}

# Clusters are chosen greedily: each goes where it covers the most row area that no
# cluster covers yet, until every row lies within reach of a cluster. Rows are sampled
# every 3 um on every eighth row, and candidate places every 6 um on the same rows. No
# point of a row is more than 1.9 um from a sample, so a cluster covers a sample only 2 um
# nearer than reach.
# Clusters that start in rich_region {x0 y0 x1 y1} (um) together hold at least
# rich_totals, a list of cell and count pairs, shared out evenly among them. What a rich
# cluster holds beyond the plain content goes on the nearest free row stretch beside it.
proc place_spares {reach content rich_region rich_totals site_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($site_width * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set spans [free_row_spans]
  set reach_dbu [expr {round(($reach - 2.0) * $dbu)}]
  set plain_masters [cluster_masters $content ASAP7_75t_L]
  set width [cluster_width $plain_masters]

  # row samples and candidate places
  set samples {}
  set candidates {}
  set sample_step [expr {round(3.0 * $dbu)}]
  set candidate_step [expr {round(6.0 * $dbu)}]
  foreach span $spans {
    lassign $span y orient x0 x1
    if {($y / $row_height) % 8 != 0} {
      continue
    }
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
      lappend samples [list $x $y]
    }
    for {set x $x0} {$x + $width <= $x1} {incr x $candidate_step} {
      lappend candidates [list [expr {$x0 + (($x - $x0) / $site) * $site}] $y $orient]
    }
  }

  # samples each candidate covers
  set covers {}
  foreach candidate $candidates {
    lassign $candidate x y
    set found {}
    set index 0
    foreach point $samples {
      lassign $point px py
      set dx [expr {max($x - $px, 0, $px - $x - $width)}]
      set dy [expr {abs($y - $py)}]
      if {$dx * $dx + $dy * $dy <= $reach_dbu * $reach_dbu} {
        lappend found $index
      }
      incr index
    }
    lappend covers $found
  }

  # greedy cover
  set covered [lrepeat [llength $samples] 0]
  set left [llength $samples]
  set picks {}
  while {$left > 0} {
    set best -1
    set best_gain 0
    set candidate_index 0
    foreach found $covers {
      set gain 0
      foreach sample $found {
        if {![lindex $covered $sample]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $candidate_index
        set best_gain $gain
      }
      incr candidate_index
    }
    if {$best < 0} {
      error "spares: $left row samples lie beyond reach of every place a cluster fits"
    }
    lassign [lindex $candidates $best] x y orient
    lappend picks [list $x $y $orient]
    foreach sample [lindex $covers $best] {
      if {![lindex $covered $sample]} {
        lset covered $sample 1
        incr left -1
      }
    }

    # candidates that overlap the new cluster
    set candidate_index 0
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {$cy == $y && $cx < $x + $width && $cx + $width > $x} {
        lset covers $candidate_index {}
      }
      incr candidate_index
    }
  }

  # plain clusters
  set rich {}
  set index 0
  foreach pick $picks {
    lassign $pick x y orient
    add_spares $index $plain_masters $x $y $orient
    if {[llength $rich_region] == 4} {
      lassign $rich_region rx0 ry0 rx1 ry1
      if {$x >= $rx0 * $dbu && $x < $rx1 * $dbu && $y >= $ry0 * $dbu && $y < $ry1 * $dbu} {
        lappend rich [list $index $x $y]
      }
    }
    incr index
  }

  # the rich clusters' further cells
  if {[llength $rich_totals] > 0} {
    if {[llength $rich] == 0} {
      error "spares: no cluster starts in the rich region"
    }
    set extra {}
    foreach {cell count} [rich_content $content $rich_totals [llength $rich]] {
      lappend extra $cell [expr {$count - [dict get $content $cell]}]
    }
    set extra_masters [content_masters $extra ASAP7_75t_L]
    set extra_width [cluster_width $extra_masters]
    set spans [free_row_spans]
    foreach item $rich {
      lassign $item cluster x y
      set fit [nearest_fit $spans $extra_width $x $y $site]
      if {$fit eq ""} {
        error "spares: no room beside cluster $cluster for its further cells"
      }
      lassign $fit span_index fx fy orient
      add_spares $cluster $extra_masters $fx $fy $orient
      lassign [lindex $spans $span_index] sy sorient sx0 sx1
      set rest {}
      foreach part [cut_span [list [list $sx0 $sx1]] $fx [expr {$fx + $extra_width}]] {
        lappend rest [list $sy $sorient {*}$part]
      }
      set spans [lreplace $spans $span_index $span_index {*}$rest]
    }
  }
  puts "spares: $index clusters cover [llength $samples] row samples, [llength $rich] of them in the rich region"
  return $index
}
