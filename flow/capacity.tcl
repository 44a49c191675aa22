set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BANK GAPS
# The inner rows' gaps, their blocked mouths and the middle of each band hold no cells, so their
# lower layers need no room kept for pin access. The band lies below the south inner row and above
# the north one.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_store_master} {
    dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
  }
}
foreach y [lrange [lsort -integer [dict keys $rows]] 1 2] band_side {below above} {
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $y]] west east
  set low [expr {[$west yMin] / double($dbu)}]
  set high [expr {[$west yMax] / double($dbu)}]
  if {$band_side == "below"} {
    set low [expr {$low - $pair_band}]
    set high [expr {$high + $mouth_depth}]
  } else {
    set low [expr {$low - $mouth_depth}]
    set high [expr {$high + $pair_band}]
  }
  set channel [list [expr {[$west xMax] / double($dbu)}] $low [expr {[$east xMin] / double($dbu)}] $high]
  foreach {layer adjustment} $channel_adjustments {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $adjustment
  }

  if {$band_side == "below"} {
    set band_low [expr {[$west yMin] / double($dbu) - $pair_band + $wrapper_depth}]
  } else {
    set band_low [expr {[$west yMax] / double($dbu) + $wrapper_depth}]
  }
  set band_middle [list [expr {[$west xMin] / double($dbu)}] $band_low \
    [expr {[$east xMax] / double($dbu)}] [expr {$band_low + $pair_band - 2 * $wrapper_depth}]]
  foreach {layer adjustment} $channel_adjustments {
    set_global_routing_region_adjustment $band_middle -layer $layer -adjustment $adjustment
  }
}
