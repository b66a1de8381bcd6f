# SPARE CELLS
# Clusters of unused cells on a grid over the rows, for later changes in metal only. Each
# cluster has its own tie cells, every spare input is tied low, outputs stay open, and the
# cells are fixed and don't-touch before global placement, so the placer works around them.

# Free stretches of each row: {y orient x_low x_high}, in database units, with every
# placed or fixed instance taken out.
proc free_row_spans {} {
  set block [ord::get_db_block]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set taken [$inst getBBox]
      if {[$taken yMax] <= [$box yMin] || [$taken yMin] >= [$box yMax]} {
        continue
      }
      set free [cut_span $free [$taken xMin] [$taken xMax]]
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

# Masters of one cluster in placement order, from a list of cell and count pairs.
proc cluster_masters {content suffix} {
  set masters {}
  foreach {cell count} $content {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters ${cell}_$suffix
    }
  }
  return [concat $masters TIELOx1_$suffix TIEHIx1_$suffix]
}

proc cluster_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

# Creates one cluster with its cells abutted west to east from x on the row at y.
proc add_cluster {index masters x y orient} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block spare_${index}_low]
  set counts [dict create]
  set cells {}
  foreach name $masters {
    set master [$db findMaster $name]
    regexp {^([A-Z0-9]+?)x} $name -> base
    set base [string tolower $base]
    dict incr counts $base
    set inst [odb::dbInst_create $block $master spare_${index}_${base}_[expr {[dict get $counts $base] - 1}]]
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
    lappend cells $inst
  }
  $low setDoNotTouch 1
  return $cells
}

# Clusters are chosen greedily: each goes where it covers the most row area that no
# cluster covers yet, until every row lies within reach of a cluster. Rows are sampled
# every 3 um on every eighth row, and candidate places every 6 um on the same rows. No
# point of a row is more than 1.9 um from a sample, so a cluster covers a sample only 2 um
# nearer than reach. Clusters that start in
# rich_region {x0 y0 x1 y1} (um) take rich_content.
proc place_spares {reach content rich_region rich_content site_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($site_width * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set spans [free_row_spans]
  set reach_dbu [expr {round(($reach - 2.0) * $dbu)}]
  set plain_masters [cluster_masters $content ASAP7_75t_L]
  set plain_width [cluster_width $plain_masters]
  if {[llength $rich_region] == 4} {
    set rich_masters [cluster_masters $rich_content ASAP7_75t_L]
    set rich_width [cluster_width $rich_masters]
    lassign $rich_region rx0 ry0 rx1 ry1
    foreach name {rx0 ry0 rx1 ry1} {
      set $name [expr {round([set $name] * $dbu)}]
    }
  }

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
    for {set x $x0} {$x < $x1} {incr x $candidate_step} {
      set x [expr {$x0 + (($x - $x0) / $site) * $site}]
      set masters $plain_masters
      set width $plain_width
      if {[llength $rich_region] == 4 && $x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        set masters $rich_masters
        set width $rich_width
      }
      if {$x + $width <= $x1} {
        lappend candidates [list $x $y $orient $masters $width]
      }
    }
  }

  # samples each candidate covers
  set covers {}
  foreach candidate $candidates {
    lassign $candidate x y orient masters width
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
  set taken {}
  set index 0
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
    lassign [lindex $candidates $best] x y orient masters width
    add_cluster $index $masters $x $y $orient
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
      if {$cy == $y && $cx < $x + $width && $cx + [lindex $candidate 4] > $x} {
        lset covers $candidate_index {}
      }
      incr candidate_index
    }
    incr index
  }
  puts "spares: $index clusters cover [llength $samples] row samples"
  return $index
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
