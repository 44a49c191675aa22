source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/1_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN TWINS
# A flop's twin is the kit cell named with an s in front that adds the scan data and enable pins.
set twins [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^sg13g2_(df\w+)$} $name -> base]} {
      continue
    }
    set twin [$db findMaster sg13g2_s$base]
    if {$twin == "NULL" || [$twin findMTerm SCD] == "NULL" || [$twin findMTerm SCE] == "NULL"} {
      continue
    }
    dict set twins $name $twin
  }
}
puts "scan twins: [dict map {flop twin} $twins {$twin getName}]"

proc core_net_of_port {port pin} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] != "pad"} {
      continue
    }
    set core_pin [[$iterm getInst] findITerm $pin]
    set net [$core_pin getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $::block ${port}_core]
      $core_pin connect $net
    }
    return $net
  }
  error "port $port has no pad"
}
set scan_enable [core_net_of_port scan_en p2c]

# SWAP
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $master_name] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group != "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "swapped $swapped flops for their scan twins"

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != 0} {
  error "$plain flops are left without scan"
}

write_db $results/1_2_scan.odb
write_def $results/1_2_scan.def
