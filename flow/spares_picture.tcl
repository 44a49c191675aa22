source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bondpad_lef
read_def $::env(PICTURE_DEF)

# Wires and standard cells are left out, so that the clusters stand out against the macros and
# pads.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A cluster is a few um tall, too small to draw at this scale, so each is marked by a placement
# TopMetal2 obstruction 40 um square at its middle. The design's blockages are taken out first.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [$inst getBBox]
  } elseif {[[$inst getMaster] getType] == "CORE"} {
    odb::dbInst_destroy $inst
  }
}
set half [expr {20 * [$block getDefUnits]}]
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
dict for {cluster boxes} $clusters {
  set x [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes end] xMax]) / 2}]
  set y [[lindex $boxes 0] yMin]
  odb::dbObstruction_create $block $marker_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
