set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# CLUSTER
# One row of cells, spares first and then their ties.
set spare_cells {}
foreach {master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells $master
  }
}
set low_loads 0
set high_loads 0
foreach master $spare_cells {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] == "RESET_B"} {
      incr high_loads
    } else {
      incr low_loads
    }
  }
}
set low_ties [expr {($low_loads + $spare_tie_loads - 1) / $spare_tie_loads}]
set high_ties [expr {($high_loads + $spare_tie_loads - 1) / $spare_tie_loads}]
set tie_cells [concat [lrepeat $low_ties $spare_tie_low] [lrepeat $high_ties $spare_tie_high]]
set cluster_width 0
foreach master [concat $spare_cells $tie_cells] {
  incr cluster_width [[$db findMaster $master] getWidth]
}

# PLACEABLE ROWS
# Rows already stop at the macros' halos, the keep-out and the inner bank gaps. The wrapper strips
# in front of the macros and any hard blockage are taken out here as well. Only where no other spot
# is within reach does a cluster go into a strip: the burst-buffer bands are strips from end to end.
set held_boxes(hard) {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend held_boxes(hard) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set held_boxes(strips) $held_boxes(hard)
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend held_boxes(strips) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set held strips

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]

proc overlapping {x1 y1 x2 y2 boxes} {
  set found {}
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      lappend found $box
    }
  }
  return $found
}

# The legal spot for a cluster closest to (x, y), as {distance x y orient}, within reach. Distance
# is taken to the nearest point of the cluster.
set cluster_boxes {}
proc nearest_spot {x y reach} {
  set best {}
  set half [expr {$::cluster_width / 2}]
  set clearance [um 2.0]
  foreach row $::rows {
    lassign $row y1 y2 x1 x2 site orient
    set dy [expr {abs(($y1 + $y2) / 2 - $y)}]
    if {$dy > $reach || $x2 - $x1 < $::cluster_width} {
      continue
    }
    set candidates [list [expr {$x - $half}]]
    set blocked [concat $::held_boxes($::held) [lmap box $::cluster_boxes {
      lassign $box bx1 by1 bx2 by2
      list [expr {$bx1 - $clearance}] $by1 [expr {$bx2 + $clearance}] $by2
    }]]
    foreach box [overlapping $x1 $y1 $x2 $y2 $blocked] {
      lappend candidates [expr {[lindex $box 0] - $::cluster_width}] [lindex $box 2]
    }
    set sites {}
    foreach left $candidates {
      set left [expr {max($x1, min($x2 - $::cluster_width, $left))}]
      set first [expr {$x1 + (($left - $x1) / $site) * $site}]
      lappend sites $first [expr {$first + $site}]
    }
    foreach left $sites {
      if {$left < $x1 || $left + $::cluster_width > $x2} {
        continue
      }
      if {[llength [overlapping $left $y1 [expr {$left + $::cluster_width}] $y2 $blocked]] > 0} {
        continue
      }
      set distance [expr {$dy + max(0, $left - $x, $x - $left - $::cluster_width)}]
      if {$distance <= $reach && ($best == {} || $distance < [lindex $best 0])} {
        set best [list $distance $left $y1 $orient]
      }
    }
  }
  return $best
}

# PLACED LOGIC
# Standard-cell area in bins of 10 um, from the global placement.
set bin [um 10.0]
array set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {![info exists occupied($key)]} {
    set occupied($key) 0
  }
  set occupied($key) [expr {$occupied($key) + double([$master getWidth]) * [$master getHeight]}]
}

proc crowding {left bottom} {
  set margin $::bin
  set total 0.0
  for {set x [expr {($left - $margin) / $::bin}]} {$x <= ($left + $::cluster_width + $margin) / $::bin} {incr x} {
    for {set y [expr {($bottom - $margin) / $::bin}]} {$y <= ($bottom + $::row_height + $margin) / $::bin} {incr y} {
      if {[info exists ::occupied($x,$y)]} {
        set total [expr {$total + $::occupied($x,$y)}]
      }
    }
  }
  return $total
}

# PLACEMENT OF THE CLUSTERS
# A grid point on a macro or in a strip moves to the nearest legal spot within a pitch, or is
# dropped. Of the legal spots near each point, within spare_shift, the one with the least logic
# around it is taken, since every cell there must make way for the cluster. A coverage pass then
# adds a cluster next to any row point left out of reach.
set core [$block getCoreArea]
set pitch [um $spare_pitch]
set shift [um $spare_shift]
set spots {}
set grid_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set offset [expr {($grid_row % 2) * $pitch}]
  for {set x [expr {[$core xMin] + $pitch / 2 + $offset}]} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
    set spot [nearest_spot $x $y $pitch]
    if {$spot == {}} {
      continue
    }
    lassign $spot distance left bottom orient
    set best [list [crowding $left $bottom] $left $bottom $orient]
    foreach dx [list -$shift [expr {-$shift / 2}] 0 [expr {$shift / 2}] $shift] {
      foreach dy [list -$shift [expr {-$shift / 2}] 0 [expr {$shift / 2}] $shift] {
        set near [nearest_spot [expr {$left + $cluster_width / 2 + $dx}] [expr {$bottom + $dy}] $shift]
        if {$near == {}} {
          continue
        }
        lassign $near distance near_left near_bottom near_orient
        if {abs($near_left - $left) + abs($near_bottom - $bottom) > $shift} {
          continue
        }
        set score [crowding $near_left $near_bottom]
        if {$score < [lindex $best 0]} {
          set best [list $score $near_left $near_bottom $near_orient]
        }
      }
    }
    lassign $best score left bottom orient
    lappend spots [list $left $bottom $orient]
    lappend cluster_boxes [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $row_height}]]
  }
  incr grid_row
}
set grid_clusters [llength $spots]

# Every row is sampled along its middle, where the cells' centres lie, and at its end. The samples
# are held a half step inside the reach, so that a cell between two samples is still within it.
set step [um $spare_sample_step]
set target [expr {[um $spare_reach] - $step / 2}]

proc distance_to {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

proc uncovered {points boxes} {
  set left {}
  foreach point $points {
    lassign $point x y
    set reached 0
    foreach box $boxes {
      if {[distance_to $box $x $y] <= $::target} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend left $point
    }
  }
  return $left
}

set samples {}
foreach row $rows {
  lassign $row y1 y2 x1 x2
  for {set x $x1} {$x < $x2} {incr x $step} {
    lappend samples [list $x [expr {($y1 + $y2) / 2}]]
  }
  lappend samples [list $x2 [expr {($y1 + $y2) / 2}]]
}

# The first point out of reach gets a cluster. Of the legal spots near it, and near points half
# a reach away on each side, the one that brings most of the other points into reach is taken.
set added 0
set open_points [uncovered $samples $cluster_boxes]
set shift [expr {$target / 2}]
while {[llength $open_points] > 0} {
  lassign [lindex $open_points 0] x y
  set best {}
  set best_count -1
  foreach {dx dy} [list 0 0 $shift 0 -$shift 0 0 $shift 0 -$shift $shift $shift -$shift $shift $shift -$shift -$shift -$shift] {
    foreach held {strips hard} {
      set spot [nearest_spot [expr {$x + $dx}] [expr {$y + $dy}] $target]
      if {$spot != {}} {
        break
      }
    }
    if {$spot == {}} {
      continue
    }
    lassign $spot distance left bottom orient
    set box [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $row_height}]]
    if {[distance_to $box $x $y] > $target} {
      continue
    }
    set count [expr {[llength $open_points] - [llength [uncovered $open_points [list $box]]]}]
    if {$count > $best_count} {
      set best_count $count
      set best [list $left $bottom $orient $box]
    }
  }
  set held strips
  if {$best == {}} {
    error "no legal spot for a spare cluster within [expr {$target / double($dbu)}] um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  lassign $best left bottom orient box
  lappend spots [list $left $bottom $orient]
  lappend cluster_boxes $box
  set open_points [uncovered $open_points [list $box]]
  incr added
}

# CELLS AND TIES
# Spares are fixed in place, and the logic that stood there is moved aside by legalization. Repair
# leaves the spares untouched. Their registers keep no such mark, since
# the tree builder stops on a register that it may not touch.
set spots [lsort -integer -index 0 [lsort -integer -index 1 $spots]]
set cluster 0
set spare_area 0
set tie_area 0
foreach spot $spots {
  lassign $spot x y orient
  set prefix [format "spare_%03d" $cluster]
  set kind_count [dict create]
  set low_nets {}
  set high_nets {}
  set placed {}
  foreach master $tie_cells {
    if {$master == $spare_tie_high} {
      set net [odb::dbNet_create $block "${prefix}_high[llength $high_nets]"]
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tiehi[llength $high_nets]"]
      [$inst findITerm L_HI] connect $net
      lappend high_nets $net
    } else {
      set net [odb::dbNet_create $block "${prefix}_low[llength $low_nets]"]
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tielo[llength $low_nets]"]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    }
    lappend placed $inst
    set tie_area [expr {$tie_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }

  set low_used 0
  set high_used 0
  foreach master $spare_cells {
    set kind [regsub {^sg13g2_} $master {}]
    set index [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    dict set kind_count $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$index"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] == "RESET_B"} {
        $iterm connect [lindex $high_nets [expr {$high_used / $spare_tie_loads}]]
        incr high_used
      } else {
        $iterm connect [lindex $low_nets [expr {$low_used / $spare_tie_loads}]]
        incr low_used
      }
    }
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend placed $inst
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }

  foreach net [concat $low_nets $high_nets] {
    $net setDoNotTouch 1
  }

  # ties in the middle, next to most of their loads
  set order [concat [lrange $placed [llength $tie_cells] end-2] [lrange $placed 0 [llength $tie_cells]-1] \
    [lrange $placed end-1 end]]
  set left $x
  foreach inst $order {
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  incr cluster
}

global_connect

set area_unit [expr {double($dbu) * $dbu}]
puts [format "spares: %d clusters (%d on the grid, %d for coverage), %d cells and %d ties a cluster" \
  $cluster $grid_clusters $added [llength $spare_cells] [llength $tie_cells]]
puts [format "spares: %.0f um2 of spare cells and %.0f um2 of ties" \
  [expr {$spare_area / $area_unit}] [expr {$tie_area / $area_unit}]]
