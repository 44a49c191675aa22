source flow/settings.tcl
set_thread_count $threads

set base build/pnr
if {[info exists ::env(BASE_RESULTS)]} {
  set base $::env(BASE_RESULTS)
}

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $base/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_mode func
source flow/rc_corners.tcl
set_corner_rc
source flow/capacity.tcl

set block [ord::get_db_block]

# NETS OF THE COUNT
# eco/count_function.py found, by simulating the base netlist, the gate output of each bit of
# status_count with its polarity, and the nets that carry the bits of match_count. The bits of the
# count are traced here once more from their registers, and must agree.
source $results/count_nets.tcl

set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ {}} [$net getName]] $net
}

proc named_net {name} {
  if {![dict exists $::net_by_name $name]} {
    error "no net $name in the base layout"
  }
  return [dict get $::net_by_name $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc find_register {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] == $name} {
      return $inst
    }
  }
  error "no register $name"
}

set roots {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [find_register "u_core.u_tap_store.slot_status\[[expr {$bit + 2}]\]\$_DFF_PN0_"]
  set net [[$register findITerm D] getNet]
  set inversions 0
  while {[is_repeater [[driver_of $net] getInst]]} {
    if {[string match sg13g2_inv_* [[[[driver_of $net] getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
  }
  set name [string map {\\ {}} [$net getName]]
  if {$name != [lindex $count_roots $bit] || $inversions % 2 != [lindex $count_inverted $bit]} {
    error "count bit $bit: traced to $name ($inversions inversions), found [lindex $count_roots $bit]"
  }
  lappend roots $net
  puts "eco: count bit $bit on [$net getName], [expr {$inversions % 2 ? "inverted" : "true"}]"
}

# SPARES
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  if {[[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high] || ![is_free $inst]} {
    continue
  }
  dict lappend clusters $cluster $inst
}

# A function is built from the spare nearest to where it is wanted. A kind that is slower for the
# function counts as that much farther away.
set kinds(nand) {sg13g2_nand2_1 0 sg13g2_a21oi_1 50000}
set kinds(nor) {sg13g2_nor2_1 0 sg13g2_o21ai_1 50000}
set kinds(and) {sg13g2_and2_1 0 sg13g2_mux2_1 100000}
set kinds(or) {sg13g2_or2_1 0 sg13g2_mux2_1 100000}
set kinds(buf) {sg13g2_buf_4 0}
set kinds(inv) {sg13g2_inv_1 0}
set kinds(andnot) {sg13g2_mux2_1 0}
set taken {}

set home_cluster {}

proc take_spare {function x y} {
  set best {}
  dict for {cluster insts} $::clusters {
    if {$::home_cluster != {} && $cluster != $::home_cluster} {
      continue
    }
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set penalty [lsearch -inline -exact -index 0 [lmap {kind cost} $::kinds($function) {list $kind $cost}] $master]
      if {$penalty == {} || [lsearch -exact $::taken $inst] >= 0} {
        continue
      }
      set box [$inst getBBox]
      set cost [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y) + [lindex $penalty 1]}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
  }
  if {$best == {} && $::home_cluster != {}} {
    set home $::home_cluster
    set ::home_cluster {}
    set inst [take_spare $function $x $y]
    set ::home_cluster $home
    return $inst
  }
  if {$best == {}} {
    error "no spare left for $function"
  }
  lappend ::taken [lindex $best 1]
  return [lindex $best 1]
}

# The middle of the given instance pins.
proc middle_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# The net of the high tie in a spare's cluster.
proc high_tie_of {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  set tie [$::block findInst "${cluster}_tiehi0"]
  if {$tie == "NULL"} {
    error "no high tie in $cluster"
  }
  return [[$tie findITerm L_HI] getNet]
}

# CONNECTIONS
# A spare's input leaves its tie net, whose other loads stay, and both nets are routed again.
set touched {}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
    lappend ::touched $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::touched $net
}

# A gate of the given function on the given nets, from the spare nearest to (x, y). Where an input
# of the base layout already reaches a spare of this change, the gate goes beside that spare
# instead, so the input's driver takes no second long wire.
proc gate {function inputs name x y} {
  foreach input $inputs {
    if {[lsearch -exact $::taken [[driver_of $input] getInst]] >= 0} {
      continue
    }
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal] && [lsearch -exact $::taken [$iterm getInst]] >= 0} {
        lassign [$iterm getAvgXY] found x y
      }
    }
  }
  set inst [take_spare $function $x $y]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $::block $name]
  set master [[$inst getMaster] getName]
  switch "$function $master" {
    "buf sg13g2_buf_4" {
      connect_pin $inst A [lindex $inputs 0]
      connect_pin $inst X $net
    }
    "inv sg13g2_inv_1" {
      connect_pin $inst A [lindex $inputs 0]
      connect_pin $inst Y $net
    }
    "nand sg13g2_nand2_1" - "nor sg13g2_nor2_1" {
      connect_pin $inst A [lindex $inputs 0]
      connect_pin $inst B [lindex $inputs 1]
      connect_pin $inst Y $net
    }
    "and sg13g2_and2_1" - "or sg13g2_or2_1" {
      connect_pin $inst A [lindex $inputs 0]
      connect_pin $inst B [lindex $inputs 1]
      connect_pin $inst X $net
    }
    "nor sg13g2_o21ai_1" {
      # B1 moves to its cluster's high tie: the gate is then a NOR of A1 and A2
      connect_pin $inst A1 [lindex $inputs 0]
      connect_pin $inst A2 [lindex $inputs 1]
      connect_pin $inst B1 [high_tie_of $inst]
      connect_pin $inst Y $net
    }
    "nand sg13g2_a21oi_1" {
      # B1 stays tied low: the gate is then a NAND of A1 and A2
      connect_pin $inst A1 [lindex $inputs 0]
      connect_pin $inst A2 [lindex $inputs 1]
      connect_pin $inst Y $net
    }
    "and sg13g2_mux2_1" {
      # the first input selects the second, and A0 stays tied low: an AND of the two, with the
      # later second input on a data pin
      connect_pin $inst S [lindex $inputs 0]
      connect_pin $inst A1 [lindex $inputs 1]
      connect_pin $inst X $net
    }
    "andnot sg13g2_mux2_1" {
      # the first input where the second is low: A1 stays tied low
      connect_pin $inst A0 [lindex $inputs 0]
      connect_pin $inst S [lindex $inputs 1]
      connect_pin $inst X $net
    }
    "or sg13g2_mux2_1" {
      # select and high input both take the second input: an OR of the two
      connect_pin $inst A0 [lindex $inputs 0]
      connect_pin $inst A1 [lindex $inputs 1]
      connect_pin $inst S [lindex $inputs 1]
      connect_pin $inst X $net
    }
    default {
      error "no mapping of $function onto $master"
    }
  }
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  puts [format "eco: %s as %s at %.2f %.2f, output %s" [$inst getName] $function \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $name]
  return $net
}

# LOADS OF THE COUNT
# The increment's own carry logic reads lower bits of the count, so a count net can also feed the
# gates of higher bits. Those loads keep the count as it was; every other load takes the masked
# copy. The logic cone behind the eight count nets, back to registers, macros and ports, tells
# them apart.
proc fanin_cone {roots} {
  set cone [dict create]
  set nets $roots
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $cone $inst] || [$master isSequential] || [$master isBlock] || [$master isPad]} {
      continue
    }
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}
set count_cone [fanin_cone $roots]
puts "eco: [dict size $count_cone] gates compute the write-back count"

# The nets of a count bit are its gate's output and the buffers and inverters behind it. Where
# none of them but the gate's own net feeds the count logic, the mask goes on that net and takes
# all of its other loads. Otherwise each net with loads outside the count logic gets a mask of its
# own for those loads.
proc repeater_tree {root inverted} {
  set tree [list [list $root $inverted]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] net polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]]
      if {[$output getNet] != "NULL"} {
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend tree [list [$output getNet] [expr {$polarity ^ $flip}]]
      }
    }
  }
  return $tree
}

# {bit net inverted loads}: the loads that the mask of that net takes
set masks {}
for {set bit 0} {$bit < 8} {incr bit} {
  set root [lindex $roots $bit]
  set tree [repeater_tree $root [lindex $count_inverted $bit]]
  set deep 0
  foreach entry [lrange $tree 1 end] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $count_cone [$iterm getInst]]} {
        set deep 1
      }
    }
  }
  foreach entry $tree {
    lassign $entry net inverted
    if {!$deep && $net != $root} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $count_cone $inst] || ($deep && [is_repeater $inst])} {
        continue
      }
      lappend loads $iterm
    }
    if {[llength $loads] > 0} {
      lappend masks [list $bit $net $inverted $loads]
    }
  }
  puts "eco: count bit $bit on [llength $tree] nets, masked [expr {$deep ? "on each net" : "on its gate's output"}]"
}

global_route -start_incremental

# HOME CLUSTER
# The top bit's gate and the wrap's tree take their spares from the one cluster nearest the bits
# that they read, where it has a kind that serves, so that the tree's wires stay inside it.
set top_term [lindex $wrap_terms end]
set read_nets [concat [lrange $roots 0 1] [lmap term $wrap_terms {named_net [lindex $term 0]}] \
  [list [named_net [lindex $top_carry 0]]]]
lassign [middle_of [lmap net $read_nets {driver_of $net}]] x y
regexp {^(spare_\d+)_} [[take_spare buf $x $y] getName] -> home_cluster
set taken [lrange $taken 0 end-1]
puts "eco: the wrap's tree stands in $home_cluster"

# TOP BIT
# The saturated top bit is the OR of the top bit of the value incremented and the carry into it,
# one gate in place of the increment's own, so it needs no mask. Where both nets come in the same
# polarity, that gate takes the loads of the top bit's net.
set top_net [named_net [lindex $top_term 0]]
set carry_net [named_net [lindex $top_carry 0]]
set top_mask [lsearch -inline -index 0 $masks 7]
if {$top_mask != {} && [llength [lsearch -all -index 0 $masks 7]] == 1 && [lindex $top_term 1] == [lindex $top_carry 1]} {
  lassign $top_mask bit net inverted loads
  set function [lindex {{or nor} {nand and}} [lindex $top_term 1] $inverted]
  lassign [middle_of [concat [list [driver_of $carry_net]] $loads]] x y
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set saturated [gate $function [list $top_net $carry_net] "eco1_saturated_7_$name" $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $saturated
  }
  lappend touched $net $saturated
  set masks [lsearch -all -inline -not -index 0 $masks 7]
  puts "eco: [llength $loads] loads of [$net getName] moved to [$saturated getName]"
}

# WRAP
# The count wrapped exactly when every bit of the value incremented is high. The bits are read on
# the earliest nets that carry them, and ANDed in a tree of
# two-input gates: true pairs by NAND2, inverted pairs by NOR2 (by OR2 for the last two products, so
# that both come out inverted), and a mixed pair by a MUX2 whose high input stays tied low. One OR2
# of the last two gives the inverted wrap. The inverted wrap goes to most of the masks, so
# the strong spare buffer drives it.
proc literal_driver {literals} {
  return [middle_of [lmap literal $literals {driver_of [lindex $literal 0]}]]
}

# Bit 0 of the value incremented is the count's bit 0 inverted, and where it is high bit 1 is the
# count's bit 1 inverted. Both count nets already run to their masks, so reading them there costs
# no wire on the increment's carries.
set literals {}
foreach bit {0 1} {
  lappend literals [list [lindex $roots $bit] [expr {1 - [lindex $count_inverted $bit]}]]
}
foreach term $wrap_terms {
  lappend literals [list [named_net [lindex $term 0]] [lindex $term 1]]
}
set level 0
while {[llength $literals] > 2} {
  incr level
  set last [expr {[llength $literals] <= 4}]
  set trues [lsearch -all -inline -index 1 $literals 0]
  set inverted [lsearch -all -inline -index 1 $literals 1]
  set next {}
  set index 0
  while {[llength $trues] >= 2} {
    set pair [lrange $trues 0 1]
    set trues [lrange $trues 2 end]
    lassign [literal_driver $pair] x y
    lappend next [list [gate nand [lmap literal $pair {lindex $literal 0}] "eco1_wrap_${level}_[incr index]" $x $y] 1]
  }
  while {[llength $inverted] >= 2} {
    set pair [lrange $inverted 0 1]
    set inverted [lrange $inverted 2 end]
    lassign [literal_driver $pair] x y
    set function [expr {$last ? "or" : "nor"}]
    lappend next [list [gate $function [lmap literal $pair {lindex $literal 0}] "eco1_wrap_${level}_[incr index]" $x $y] \
      [expr {$last ? 1 : 0}]]
  }
  if {[llength $trues] == 1 && [llength $inverted] == 1} {
    set pair [list [lindex $trues 0] [lindex $inverted 0]]
    lassign [literal_driver $pair] x y
    lappend next [list [gate andnot [lmap literal $pair {lindex $literal 0}] "eco1_wrap_${level}_[incr index]" $x $y] 0]
  } else {
    set next [concat $next $trues $inverted]
  }
  set literals $next
}
if {[lindex $literals 0 1] != 1 || [lindex $literals 1 1] != 1} {
  error "the last two products of the wrap are not both inverted: $literals"
}
set pair [lmap literal $literals {lindex $literal 0}]
lassign [literal_driver $literals] x y
set detected [gate or $pair eco1_count_not_wrapped_local $x $y]
lassign [middle_of [list [driver_of $detected]]] x y
set not_wrapped [gate buf [list $detected] eco1_count_not_wrapped $x $y]

set home_cluster {}

# MASKED BITS
# An inverted bit is held low where the count wrapped, a true bit high. Each mask stands nearest
# to the middle of its net's driver and the loads that it takes over. The higher bits come later
# out of the increment's carries, so they take their spares first.
foreach mask [lsort -integer -decreasing -index 0 $masks] {
  lassign $mask bit net inverted loads
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  lassign [middle_of [concat [list [driver_of $net]] $loads]] x y
  if {$inverted} {
    set masked [gate and [list $net $not_wrapped] "eco1_masked_n${bit}_$name" $x $y]
  } else {
    # the wrap itself comes from the buffered inverted wrap through an inverter beside the mask
    set wrapped [gate inv [list $not_wrapped] "eco1_count_wrapped_$bit" $x $y]
    set masked [gate or [list $net $wrapped] "eco1_masked_${bit}_$name" $x $y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $masked
  }
  lappend touched $net $masked
  puts "eco: [llength $loads] loads of [$net getName] moved to [$masked getName]"
}

# ROUTING
# Only the touched nets lose their wires. Cells, fill and the other nets' wires stay where the base
# layout put them, unless the router must move a wire to make room.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $taken] spares used, [llength $touched] nets routed again"
global_route -end_incremental

set_thread_count $route_threads
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results/5_route_drc.rpt -verbose 1
set_thread_count $threads
set markers [detailed_route_num_drvs]

set antenna_violations [check_antennas]

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

if {$markers != 0} {
  error "$markers routing violations left, see $results/5_route_drc.rpt"
}
if {$antenna_violations != 0} {
  error "$antenna_violations antenna violations: a metal-only change cannot add diodes"
}
