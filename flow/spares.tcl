set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc width_of {master} {
  return [[$::db findMaster $master] getWidth]
}

# CLUSTER CELLS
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

# CLUSTER LAYOUT
# Two rows. A kind with two copies has one at the west end of one row and one at the east end of
# the other. The single kinds fill the middle of both rows, so every kind comes within 16 um of the
# cluster's centre, and the ties stand between them and the ends.
set west {0 {} 1 {}}
set east {0 {} 1 {}}
set middle {0 {} 1 {}}
set ties {0 {} 1 {}}
set row_widths {0 0 1 0}
proc lighter_row {} {
  return [expr {[dict get $::row_widths 0] <= [dict get $::row_widths 1] ? 0 : 1}]
}
set row 0
foreach {master count} $spare_mix {
  for {set index 0} {$index < $count / 2} {incr index} {
    dict lappend west $row $master
    dict set east [expr {1 - $row}] [linsert [dict get $east [expr {1 - $row}]] 0 $master]
    dict incr row_widths 0 [width_of $master]
    dict incr row_widths 1 [width_of $master]
    set row [expr {1 - $row}]
  }
}
set singles {}
foreach {master count} $spare_mix {
  if {$count % 2} {
    lappend singles [list $master [width_of $master]]
  }
}
foreach single [lsort -integer -decreasing -index 1 $singles] {
  set row [lighter_row]
  dict lappend middle $row [lindex $single 0]
  dict incr row_widths $row [lindex $single 1]
}
foreach tie $tie_cells {
  set row [lighter_row]
  dict lappend ties $row $tie
  dict incr row_widths $row [width_of $tie]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width [expr {max([dict get $row_widths 0], [dict get $row_widths 1])}]
set cluster_width [expr {(($cluster_width + $site_width - 1) / $site_width) * $site_width}]
set cluster_height [expr {2 * $row_height}]

proc total_width {masters} {
  set total 0
  foreach master $masters {
    incr total [width_of $master]
  }
  return $total
}

# cells as {master x row}, x from the west edge
set cluster_cells {}
foreach row {0 1} {
  set x [expr {(($cluster_width - [dict get $row_widths $row]) / 2 / $site_width) * $site_width}]
  set row_ties [dict get $ties $row]
  set west_space [expr {$cluster_width / 2 - $x - [total_width [dict get $west $row]] \
    - [total_width [dict get $middle $row]] / 2}]
  set west_ties 0
  if {[llength $row_ties] > 0} {
    set tie_width [width_of [lindex $row_ties 0]]
    set west_ties [expr {max(0, min([llength $row_ties], round($west_space / double($tie_width))))}]
  }
  set order [concat [dict get $west $row] [lrange $row_ties 0 $west_ties-1] [dict get $middle $row] \
    [lrange $row_ties $west_ties end] [dict get $east $row]]
  foreach master $order {
    lappend cluster_cells [list $master $x $row]
    incr x [width_of $master]
  }
}

# PLACEABLE ROWS
# Rows already stop at the macros' halos, the keep-out and the inner bank gaps. The wrapper strips
# and any hard blockage are held as well, so no cluster stands between a macro and its registers.
set held_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tap_store_held $held_boxes
set buffer_strips {}
foreach region [$block getRegions] {
  set macro [$block findInst [string range [$region getName] 0 end-[string length _pins]]]
  foreach box [$region getBoundaries] {
    set held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend held_boxes $held
    if {$macro == "NULL" || [[$macro getMaster] getName] != $burst_buffer_master} {
      lappend tap_store_held $held
    } else {
      lappend buffer_strips $held
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_base [lindex $rows 0 0]
foreach row $rows {
  lappend rows_from([lindex $row 0]) $row
}

# row pairs that share a stretch a cluster long
set double_rows {}
foreach lower $rows {
  lassign $lower y1 y2 x1 x2 orient
  if {![info exists rows_from($y2)]} {
    continue
  }
  foreach upper $rows_from($y2) {
    lassign $upper upper_y1 upper_y2 upper_x1 upper_x2 upper_orient
    set left [expr {max($x1, $upper_x1)}]
    set right [expr {min($x2, $upper_x2)}]
    if {$right - $left >= $cluster_width} {
      lappend double_rows [list $y1 $upper_y2 $left $right $orient $upper_orient]
    }
  }
}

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

# nearest legal spot as {distance x y orients}, distance to the cluster's outline
set cluster_boxes {}
proc nearest_spot {x y reach {held {}}} {
  if {$held == {}} {
    set held $::held_boxes
  }
  set best {}
  set half [expr {$::cluster_width / 2}]
  set clearance [um 2.0]
  set blocked [concat $held [lmap box $::cluster_boxes {
    lassign $box bx1 by1 bx2 by2
    list [expr {$bx1 - $clearance}] $by1 [expr {$bx2 + $clearance}] $by2
  }]]
  foreach double $::double_rows {
    lassign $double y1 y2 x1 x2 lower_orient upper_orient
    set dy [expr {max(0, $y1 - $y, $y - $y2)}]
    if {$dy > $reach} {
      continue
    }
    set candidates [list [expr {$x - $half}]]
    set in_rows [overlapping $x1 $y1 $x2 $y2 $blocked]
    foreach box $in_rows {
      lappend candidates [expr {[lindex $box 0] - $::cluster_width}] [lindex $box 2]
    }
    set sites {}
    foreach left $candidates {
      set left [expr {max($x1, min($x2 - $::cluster_width, $left))}]
      set first [expr {$x1 + (($left - $x1) / $::site_width) * $::site_width}]
      lappend sites $first [expr {$first + $::site_width}]
    }
    foreach left $sites {
      if {$left < $x1 || $left + $::cluster_width > $x2} {
        continue
      }
      if {[llength [overlapping $left $y1 [expr {$left + $::cluster_width}] $y2 $in_rows]] > 0} {
        continue
      }
      set distance [expr {$dy + max(0, $left - $x, $x - $left - $::cluster_width)}]
      if {$distance <= $reach && ($best == {} || $distance < [lindex $best 0])} {
        set best [list $distance $left $y1 [list $lower_orient $upper_orient]]
      }
    }
  }
  return $best
}

# GRID
# Points lie on the core's edges, so both pitches are rounded to divide the core. A point on a
# macro, a halo or a strip moves to the nearest legal spot within a pitch, or is dropped.
set core [$block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double([um $pitch_x])))}]
set grid_rows [expr {max(1, round(([$core yMax] - [$core yMin]) / double([um $pitch_y])))}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $grid_rows}]
set spots {}
for {set grid_row 0} {$grid_row <= $grid_rows} {incr grid_row} {
  set y [expr {[$core yMin] + $grid_row * $pitch_y}]
  for {set column [expr {$grid_row % 2}]} {$column <= $columns} {incr column 2} {
    set x [expr {[$core xMin] + $column * $pitch_x}]
    set spot [nearest_spot $x $y [expr {max($pitch_x, $pitch_y)}]]
    if {$spot == {}} {
      continue
    }
    lassign $spot distance left bottom orients
    lappend spots [list $left $bottom $orients]
    lappend cluster_boxes [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
  }
}
set grid_clusters [llength $spots]

# BURST-BUFFER BANDS
# The strips of a pair of burst buffers fill the band between them from end to end. Its middle
# lies 208 um from the band's ends and 187 to 191 um from the rows beyond the macros, which leaves
# a kind there 9 to 13 um in x, so each band gets a cluster at its middle, inside the strips. The
# burst buffers' read paths keep over 2 ns of slack, and no cluster goes into a tap-store strip.
set bands {}
foreach strip [lsort -integer -index 1 $buffer_strips] {
  lassign $strip x1 y1 x2 y2
  lassign [lindex $bands end] last_x1 last_y1 last_x2 last_y2
  if {[llength $bands] > 0 && $last_x1 == $x1 && $last_x2 == $x2 && $last_y2 == $y1} {
    set bands [lreplace $bands end end [list $x1 $last_y1 $x2 $y2 2]]
  } else {
    lappend bands [list $x1 $y1 $x2 $y2 1]
  }
}
set band_clusters 0
foreach band $bands {
  lassign $band x1 y1 x2 y2 strip_count
  if {$strip_count < 2} {
    continue
  }
  set spot [nearest_spot [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $pitch_y $tap_store_held]
  if {$spot == {}} {
    continue
  }
  lassign $spot distance left bottom orients
  lappend spots [list $left $bottom $orients]
  lappend cluster_boxes [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
  incr band_clusters
}

# REACH OF EACH KIND
# A cell's centre lies on the middle line of its row, at least half the narrowest cell from the
# row's ends, so reach is kept along those lines. What no spare of a kind reaches is a gap of that
# kind.
set reach [um $spare_reach]
set kinds [lsort -unique $spare_cells]

set narrowest {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" && ($narrowest == {} || [$master getWidth] < $narrowest)} {
    set narrowest [$master getWidth]
  }
}
# lines as {row index, start, end, limit}
set lines {}
foreach row $rows {
  lassign $row y1 y2 x1 x2
  set index [expr {($y1 - $row_base) / $row_height}]
  lappend lines [list $index [expr {$x1 + $narrowest / 2}] [expr {$x2 - $narrowest / 2}] $reach]
}

proc kind_boxes {left bottom} {
  set boxes [dict create]
  foreach cell $::cluster_cells {
    lassign $cell master x row
    if {$master ni $::kinds} {
      continue
    }
    set x1 [expr {$left + $x}]
    set y1 [expr {$bottom + $row * $::row_height}]
    dict lappend boxes $master [list $x1 $y1 [expr {$x1 + [width_of $master]}] [expr {$y1 + $::row_height}]]
  }
  return $boxes
}

# stretch of a line that a box reaches, or {}
proc stretch {box index limit} {
  lassign $box x1 y1 x2 y2
  set middle [expr {$::row_base + $index * $::row_height + $::row_height / 2}]
  set slack [expr {$limit - max(0, $y1 - $middle, $middle - $y2)}]
  if {$slack < 0} {
    return {}
  }
  return [list [expr {$x1 - $slack}] [expr {$x2 + $slack}]]
}

# each kind's boxes by row index, for the rows within reach
proc cover {left bottom} {
  dict for {master boxes} [kind_boxes $left $bottom] {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set first [expr {max(0, ($y1 - $::reach - $::row_base) / $::row_height - 1)}]
      set last [expr {($y2 + $::reach - $::row_base) / $::row_height + 1}]
      for {set index $first} {$index <= $last} {incr index} {
        lappend ::covered($master,$index) $box
      }
    }
  }
}

foreach spot $spots {
  cover {*}[lrange $spot 0 1]
}

# gaps as {master, row index, start, end, limit}
set gaps {}
foreach line $lines {
  lassign $line index line_start line_end limit
  foreach master $kinds {
    set stretches {}
    if {[info exists covered($master,$index)]} {
      foreach box $covered($master,$index) {
        set reached [stretch $box $index $limit]
        if {$reached != {}} {
          lappend stretches $reached
        }
      }
    }
    set position $line_start
    foreach reached [lsort -integer -index 0 $stretches] {
      lassign $reached start end
      if {$start > $position && $position < $line_end} {
        lappend gaps [list $master $index $position [expr {min($start, $line_end)}] $limit]
      }
      set position [expr {max($position, $end)}]
    }
    if {$position < $line_end} {
      lappend gaps [list $master $index $position $line_end $limit]
    }
  }
}

# gap length that a cluster at (left, bottom) closes, and the gaps left
proc closing {left bottom gaps} {
  set closed 0
  set boxes [kind_boxes $left $bottom]
  set left_over {}
  foreach gap $gaps {
    lassign $gap master index start end limit
    set pieces [list [list $start $end]]
    foreach box [dict get $boxes $master] {
      set reached [stretch $box $index $limit]
      if {$reached == {}} {
        continue
      }
      lassign $reached reach_start reach_end
      set cut {}
      foreach piece $pieces {
        lassign $piece piece_start piece_end
        if {$reach_end <= $piece_start || $reach_start >= $piece_end} {
          lappend cut $piece
          continue
        }
        if {$reach_start > $piece_start} {
          lappend cut [list $piece_start $reach_start]
        }
        if {$reach_end < $piece_end} {
          lappend cut [list $reach_end $piece_end]
        }
      }
      set pieces $cut
    }
    set length 0
    foreach piece $pieces {
      lassign $piece piece_start piece_end
      incr length [expr {$piece_end - $piece_start}]
      lappend left_over [list $master $index $piece_start $piece_end $limit]
    }
    incr closed [expr {$end - $start - $length}]
  }
  return [list $closed $left_over]
}

# COVERAGE
# The first gap gets a cluster that reaches its middle, or else one of its ends. Of the legal spots
# near that point, and near points a quarter, a half, three quarters and nearly the whole limit
# away in sixteen directions, the one that closes the most gap length is taken. Where no spot
# outside the strips reaches the gap's middle, spots in the burst-buffer strips are tried as well.
# A gap that no spot reaches is reported and left, and the floorplan check then fails on it.
proc offsets {limit} {
  set found [list 0 0]
  foreach share {0.25 0.5 0.75 0.95} {
    set radius [expr {round($share * $limit)}]
    foreach part {0 0.25 0.5 0.75} {
      set along [expr {round($part * $radius)}]
      set across [expr {$radius - $along}]
      lappend found $across $along [expr {-$along}] $across [expr {-$across}] [expr {-$along}] $along [expr {-$across}]
    }
  }
  return $found
}

set added 0
set unreached {}
while {[llength $gaps] > 0} {
  set gaps [lsort -integer -index 2 [lsort -integer -index 1 $gaps]]
  lassign [lindex $gaps 0] master index start end limit
  set y [expr {$row_base + $index * $row_height + $row_height / 2}]
  set best {}
  foreach {x held} [list [expr {($start + $end) / 2}] $held_boxes $start $held_boxes [expr {$end - 1}] $held_boxes \
      [expr {($start + $end) / 2}] $tap_store_held] {
    set point [list [list $master $index $x [expr {$x + 1}] $limit]]
    foreach {dx dy} [offsets $limit] {
      set spot [nearest_spot [expr {$x + $dx}] [expr {$y + $dy}] $limit $held]
      if {$spot == {}} {
        continue
      }
      lassign $spot distance left bottom orients
      if {[lindex [closing $left $bottom $point] 0] == 0} {
        continue
      }
      lassign [closing $left $bottom $gaps] closed left_over
      if {$best == {} || $closed > [lindex $best 0]} {
        set best [list $closed $left $bottom $orients $left_over]
      }
    }
    if {$best != {}} {
      break
    }
  }
  if {$best == {}} {
    lappend unreached [lindex $gaps 0]
    set gaps [lrange $gaps 1 end]
    continue
  }
  lassign $best closed left bottom orients gaps
  lappend spots [list $left $bottom $orients]
  lappend cluster_boxes [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]]
  incr added
}
foreach gap $unreached {
  lassign $gap master index start end limit
  puts [format "spares: no spot reaches %s from row %d, x %.1f to %.1f um" $master $index \
    [expr {$start / double($dbu)}] [expr {$end / double($dbu)}]]
}

# CELLS AND TIES
# Spares are fixed in place, and the logic that stood there is moved aside by legalization. Repair
# leaves the spares untouched. Their registers keep no such mark, since the tree builder stops on a
# register that it may not touch.
set spots [lsort -integer -index 0 [lsort -integer -index 1 $spots]]
set cluster 0
set spare_area 0
set tie_area 0
foreach spot $spots {
  lassign $spot x y orients
  set prefix [format "spare_%03d" $cluster]
  set kind_count [dict create]
  set low_nets {}
  set high_nets {}
  set placed {}
  set tie_high 0
  set tie_low 0
  foreach cell $cluster_cells {
    lassign $cell master offset row
    if {$master == $spare_tie_high} {
      set net [odb::dbNet_create $block "${prefix}_high$tie_high"]
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tiehi$tie_high"]
      [$inst findITerm L_HI] connect $net
      lappend high_nets $net
      incr tie_high
      set tie_area [expr {$tie_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    } elseif {$master == $spare_tie_low} {
      set net [odb::dbNet_create $block "${prefix}_low$tie_low"]
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tielo$tie_low"]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
      incr tie_low
      set tie_area [expr {$tie_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    } else {
      set kind [regsub {^sg13g2_} $master {}]
      set index [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
      dict set kind_count $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$index"]
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
  }

  # ties in cluster order, so most loads share a tie of their row
  set low_used 0
  set high_used 0
  foreach inst $placed {
    if {[[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
      continue
    }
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
  }
  foreach net [concat $low_nets $high_nets] {
    $net setDoNotTouch 1
  }
  incr cluster
}

global_connect

set area_unit [expr {double($dbu) * $dbu}]
puts [format "spares: %d clusters (%d on the grid, %d in burst-buffer bands, %d for reach), %d cells and %d ties a cluster, %.2f x %.2f um" \
  $cluster $grid_clusters $band_clusters $added [llength $spare_cells] [llength $tie_cells] \
  [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}]]
puts [format "spares: %.0f um2 of spare cells and %.0f um2 of ties" \
  [expr {$spare_area / $area_unit}] [expr {$tie_area / $area_unit}]]
