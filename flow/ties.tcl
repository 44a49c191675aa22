# SHARED TIE CELLS
# Repair gives each pin of a constant net a tie cell of its own, and leaves the flops without reset
# on a tree of buffers and inverters behind the one tie cell of synthesis. Every constant pin is
# taken off its tie cell or tree, and the pins are given new tie cells in groups of at most the
# given fanout, each group within the given reach (um) of its first pin.
proc share_ties {reach fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set limit [expr {round($reach * $dbu)}]
  set masters [dict create 1 [$db findMaster $::tie_high_master] 0 [$db findMaster $::tie_low_master]]

  # CONSTANT PINS
  # A tie cell's net is followed through buffers and inverters. Cells under dont_touch, fixed cells
  # and nets with a port keep what they have.
  set pins {}
  set removed {}
  set walked {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name == $::tie_high_master} {
      set value 1
    } elseif {$name == $::tie_low_master} {
      set value 0
    } else {
      continue
    }
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net == "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set own_pins {}
    set own_cells [list $inst]
    set own_nets {}
    set queue [list $net $value]
    set whole 1
    while {[llength $queue] > 0} {
      set queue [lassign $queue net value]
      if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
        set whole 0
        break
      }
      lappend own_nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName] -> kind] && ![$load isDoNotTouch]} {
          set output [$load findITerm [expr {$kind == "inv" ? "Y" : "X"}]]
          lappend own_cells $load
          if {[$output getNet] != "NULL"} {
            lappend queue [$output getNet] [expr {$kind == "inv" ? !$value : $value}]
          }
          continue
        }
        lappend own_pins [list $iterm $value]
      }
    }
    if {!$whole} {
      continue
    }
    lappend pins {*}$own_pins
    lappend removed {*}$own_cells
    lappend walked {*}$own_nets
  }

  # GROUPS
  set points {}
  foreach pin $pins {
    lassign $pin iterm value
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y $iterm $value]
  }
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set taken [lrepeat $count 0]
  set groups {}
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $taken $first]} {
      continue
    }
    lassign [lindex $points $first] x0 y0 - value
    set near {}
    for {set next $first} {$next < $count} {incr next} {
      lassign [lindex $points $next] x y - other
      if {$x - $x0 > $limit} {
        break
      }
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {![lindex $taken $next] && $other == $value && $distance <= $limit} {
        lappend near [list $distance $next]
      }
    }
    set members {}
    foreach item [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 1}]] {
      set index [lindex $item 1]
      lset taken $index 1
      lappend members [lindex $points $index]
    }
    lappend groups $value $members
  }

  # REBUILD
  foreach iterm [lmap pin $pins {lindex $pin 0}] {
    $iterm disconnect
  }
  foreach inst [lsort -unique $removed] {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $walked] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set index 0
  foreach {value members} $groups {
    set name shared_tie_$index
    set tie [odb::dbInst_create $block [dict get $masters $value] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr index
  }
  puts "shared ties: [llength $pins] constant pins from [llength [lsort -unique $removed]] tie cells,\
    buffers and inverters onto $index tie cells"
}
