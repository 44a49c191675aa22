set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS AND THEIR CLOCKS
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock is followed back through buffers, inverters and clock gates to its root: a test clock
# mux or a pad. The root and the number of inversions name the flop's domain.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return "[$net getName]/$inversions"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master -> kind]} {
      if {$kind == "inv"} {
        incr inversions
      }
      set input [expr {$kind == "buf" || $kind == "inv" ? "A" : "CLK"}]
      set net [[$source findITerm $input] getNet]
      continue
    }
    return "[$source getName]/$inversions"
  }
  return "unclocked/$inversions"
}

# A flop's clock-gate group is the clock gate that drives it, or its domain's root when none does.
proc clock_gate_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    return [$source getName]
  }
  return unclocked
}

set flops {}
set domain_of [dict create]
set group_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domain_of [$inst getName] [clock_domain $inst]
    dict set group_of [$inst getName] [clock_gate_group $inst]
  }
}

# A flop whose data comes straight from a flop of another domain is a synchronizer's first stage,
# and so is one named as such (a reset synchronizer's first stage takes a constant).
set first_stages [dict create]
foreach inst $flops {
  if {[regexp $first_stage_pattern [$inst getName]]} {
    dict set first_stages [$inst getName] 1
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {[is_scan_flop $source] && [dict get $domain_of [$source getName]] != [dict get $domain_of [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# A first stage may feed nothing but its own second stage, so the second stage follows it in its
# chain and takes its scan input from the same Q. Such a second stage is ordered with its first.
set follower [dict create]
set followed [dict create]
foreach name [dict keys $first_stages] {
  set first [$block findInst $name]
  set net [[$first findITerm Q] getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "D" && [is_scan_flop $load] && $load != $first} {
      dict set follower $name $load
      dict set followed [$load getName] 1
      break
    }
  }
}

proc with_followers {inst} {
  set group [list $inst]
  while {[dict exists $::follower [$inst getName]]} {
    set inst [dict get $::follower [$inst getName]]
    lappend group $inst
  }
  return $group
}

# HEADS AND TAILS
proc pad_of_port {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set heads {}
set tails [dict create]
for {set bit 0} {$bit < $scan_chains} {incr bit} {
  set pad [pad_of_port "sample_data\[$bit\]"]
  set net [[$pad findITerm p2c] getNet]
  if {$net == "NULL"} {
    error "sample_data\[$bit\] pad drives nothing"
  }
  lappend heads [list [centre_y $pad] $bit $net]

  # Timing repair may have put buffers or inverter pairs before the pad.
  set pad [pad_of_port "sym_data\[$bit\]"]
  set mux [[driver_of [[$pad findITerm c2p] getNet]] getInst]
  set inversions 0
  while {[regexp {^sg13g2_(buf|inv)_} [[$mux getMaster] getName] -> kind]} {
    if {$kind == "inv"} {
      incr inversions
    }
    set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
  }
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]] || $inversions % 2 == 1} {
    error "sym_data\[$bit\] is driven by [[$mux getMaster] getName] through $inversions inverters, not by a scan-output mux"
  }
  dict set tails $bit $mux
}
set heads [lsort -integer -index 0 $heads]

# CHAINS BY LOCATION
# The flops are cut into horizontal stripes of equal count, one a chain, given to the scan inputs
# in their order from south to north. Chain n runs from sample_data[n] to sym_data[n].
set ordered {}
foreach inst $flops {
  if {[dict exists $followed [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend ordered [list [$box xMin] [$box yMin] $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set count [llength $flops]
set sweep [expr {round($scan_sweep_height * [$block getDefUnits])}]

# Stripes are cut by flop count, a first stage counting with its followers.
set chains {}
set start 0
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set target [expr {($chain + 1) * $count / $scan_chains}]
  set end $start
  while {$end < [llength $ordered] && ($taken < $target || $chain == $scan_chains - 1)} {
    incr taken [llength [with_followers [lindex $ordered $end 2]]]
    incr end
  }
  set stripe [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  # Each domain of the stripe is taken one clock-gate group at a time, and each group is swept in
  # rows from south to north, east and west in turn. Rows run along the macros, so a chain crosses
  # a macro on the horizontal layers, never through the narrow bank gaps. Flops behind one gate
  # share the branch of the tree below it, so a hop inside a group has almost no skew. A hop
  # between the gates of the tap and window files carried up to 80 ps of skew at the fast corner
  # and needed hold buffers, so such hops are kept to one for each group.
  set by_group [dict create]
  foreach item $stripe {
    set name [[lindex $item 2] getName]
    dict lappend by_group [list [dict get $domain_of $name] [dict get $group_of $name]] $item
  }
  set groups {}
  dict for {key items} $by_group {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 1]
    }
    lappend groups [list [lindex $key 0] [expr {$sum / [llength $items]}] $key]
  }
  set sequence {}
  foreach group [lsort -index 0 [lsort -integer -index 1 $groups]] {
    set sorted {}
    foreach item [dict get $by_group [lindex $group 2]] {
      lassign $item x y inst
      set index [expr {$y / $sweep}]
      set key [expr {$index % 2 == 0 ? $x : -$x}]
      lappend sorted [list $index $key $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {
      lappend sequence {*}[with_followers [lindex $item 2]]
    }
  }

  # A chain must not end on a synchronizer's first stage, so the last flop that is none moves to
  # the end.
  set index [expr {[llength $sequence] - 1}]
  while {$index >= 0 && [dict exists $first_stages [[lindex $sequence $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set sequence [concat [lreplace $sequence $index $index] [list [lindex $sequence $index]]]
  lappend chains $sequence
}

# STITCH
set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]
set lockups 0

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

foreach sequence $chains head $heads {
  lassign $head y bit previous
  set head_net $previous
  set previous_domain ""
  set previous_flop ""
  foreach flop $sequence {
    set domain [dict get $domain_of [$flop getName]]
    if {$previous_domain != "" && $domain != $previous_domain} {
      set name "scan_lockup_${bit}_$lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_high ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set held [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm Q] connect $held
      set box [$previous_flop getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
      }
      set previous $held
      incr lockups
    }
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
    set previous_domain $domain
    set previous_flop $flop
  }

  # The scan-output mux arrives with its scan input tied low.
  set mux [dict get $tails $bit]
  set scan_pin [$mux findITerm A1]
  set tied [$scan_pin getNet]
  if {$tied != "NULL"} {
    $scan_pin disconnect
    if {[llength [$tied getITerms]] == 1} {
      set tie_cell [[lindex [$tied getITerms] 0] getInst]
      if {[[$tie_cell getMaster] getName] == "sg13g2_tielo"} {
        odb::dbInst_destroy $tie_cell
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_pin connect $previous

  puts "scan chain $bit: [llength $sequence] flops, [$head_net getName] to [$mux getName]"
}
puts "scan: $count flops in $scan_chains chains, $lockups lockup latches, [dict size $first_stages] synchronizer first stages"
