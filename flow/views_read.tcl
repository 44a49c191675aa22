source flow/settings.tcl
set_thread_count $threads

set views $::env(VIEW_DIR)
set signal_ports 55
set pads 71
set macros 12

proc expect {what value wanted} {
  if {$value != $wanted} {
    error "$what is $value, expected $wanted"
  }
  puts "views: $what $value"
}

read_lef $tech_lef

if {$::env(VIEW_READ) == "abstract"} {
  # ABSTRACT
  # The chip goes into the wrapper as one block, and each wrapper port must meet a pin of that name.
  read_lef $views/hornsea_ubr.lef
  read_verilog flow/views_top.v
  link_design views_top

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster hornsea_ubr]
  if {$master == "NULL"} {
    error "the abstract has no macro hornsea_ubr"
  }
  set width [expr {[$master getWidth] / double([$block getDefUnits])}]
  set height [expr {[$master getHeight] / double([$block getDefUnits])}]
  puts [format "views: abstract hornsea_ubr %.3f x %.3f um, class %s" $width $height [$master getType]]
  set signal 0
  set supply 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supply
    } else {
      incr signal
    }
  }
  expect "abstract signal pins" $signal $signal_ports
  puts "views: abstract supply pins $supply"

  set chip [$block findInst u_chip]
  set open {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set reached 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] == $chip && [[$iterm getMTerm] getName] == [$bterm getName]} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend open [$bterm getName]
    }
  }
  if {[llength $open] > 0} {
    error "wrapper ports without a pin of the abstract: $open"
  }
  expect "wrapper ports on abstract pins" [llength [$block getBTerms]] $signal_ports
} else {
  # NETLIST AND PARASITICS
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $bondpad_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog $views/hornsea_ubr.v
  link_design $design

  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  puts "views: netlist instances [llength [$block getInsts]] by class $counts"
  expect "netlist ports" [llength [$block getBTerms]] $signal_ports
  set pad_count 0
  foreach {type count} $counts {
    if {[string match PAD* $type]} {
      incr pad_count $count
    }
  }
  expect "netlist pads" $pad_count $pads
  expect "netlist macros" [expr {[dict exists $counts BLOCK] ? [dict get $counts BLOCK] : 0}] $macros
}
