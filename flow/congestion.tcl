source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/2_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The bank gaps of the inner tap-store rows hold no cells, so their lower layers need no room
# kept for pin access.
set block [ord::get_db_block]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_store_master} {
    dict lappend rows [[$inst getBBox] yMin] [$inst getBBox]
  }
}
set dbu [$block getDefUnits]
foreach y [lrange [lsort -integer [dict keys $rows]] 1 2] {
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $y]] west east
  set channel [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
    [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
  foreach {layer adjustment} $channel_adjustments {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment $adjustment
  }
}

global_route -allow_congestion -congestion_report_file $results/2_place_congestion.rpt -verbose
