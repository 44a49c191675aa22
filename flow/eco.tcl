source flow/settings.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/5_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_mode func
source flow/rc_corners.tcl
set_corner_rc
source flow/capacity.tcl
source flow/pad_nets.tcl

set block [ord::get_db_block]
set eco_buffer sg13g2_buf_4

# Pins of cells whose slew at the slow corner is above the given share of their limit, worst
# first. Ports and pads are left out: ports take the tester's or board's slew as given, and output
# pads drive the board's load, which lies above their Liberty limit by design.
proc slew_violators {scene {share 1.0}} {
  # Sign-off also judges the slew of nets that the mode holds constant, such as the test enables
  # of the clock gates, so the mode's case analysis is lifted while the slews are read.
  set held [get_ports {test_mode scan_en}]
  unset_case_analysis $held
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 5000 -scenes $scene -digits 4
  set text [sta::redirect_string_end]
  set_case_analysis 0 $held
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew]} {
      continue
    }
    if {$slew <= $share * $limit} {
      continue
    }
    set cell_pin [get_pins -quiet $pin]
    if {$cell_pin == "" || [[[sta::sta_to_db_inst [$cell_pin instance]] getMaster] isPad]} {
      continue
    }
    lappend found [list $pin $limit $slew]
  }
  return $found
}

proc worst_slacks {} {
  set result {}
  foreach mode $::modes {
    set_mode $mode
    foreach scene [list ${mode}_slow ${mode}_fast] {
      foreach side {max min} {
        set worst none
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst == "none" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set result $scene $side $worst
      }
    }
  }
  set_mode func
  return $result
}

# NETS NEAR THEIR LIMIT
# Sign-off's extraction reads long Metal2 and Metal3 runs up to 10% above the router's, so every
# pin within 15% of its limit on the router's extraction is repaired.
set slew_share 0.85
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_corner_spef $results/5_3_eco.spef
clear_pad_nets $results/5_3_pad_nets.spef
set before_slew [slew_violators func_slow]
set before [worst_slacks]
set failing [slew_violators func_slow $slew_share]

if {[llength $failing] == 0} {
  puts "no pin within [expr {round((1.0 - $slew_share) * 100)}]% of its slew limit, nothing to repair"
  write_db $results/5_3_eco.odb
  set summary [open $results/5_3_eco.rpt w]
  puts $summary "repaired nets: none"
  close $summary
  exit
}

set limits [dict create]
set nets [dict create]
foreach violation $failing {
  lassign $violation pin limit slew
  dict set limits $pin $limit
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  dict lappend nets $net $pin
  puts [format "before: %s slew %.3f ns limit %.3f ns net %s" $pin $slew $limit $net]
}

# BUFFERS
# A net whose driver is over its limit gets a buffer after the driver. A net that only degrades along
# the wire gets one in front of the failing loads.
remove_fillers
global_route -start_incremental

set touched {}
set added {}
set index 0
dict for {net pins} $nets {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set loads [lsearch -all -inline -not -exact $pins [get_full_name $driver]]
  if {[llength $loads] < [llength $pins]} {
    set buffer [insert_buffer -buffer_cell $eco_buffer -net [get_nets $net] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index]
  } else {
    set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $loads] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index]
  }
  set instance [$block findInst [get_full_name $buffer]]
  lappend added $instance
  lappend touched [[[$instance findITerm A] getNet] getName] [[[$instance findITerm X] getNet] getName]
  incr index
}

# LEGALIZE NEW CELLS
set locked {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] == "PLACED" && [lsearch -exact $added $instance] < 0} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
foreach instance $added {
  set box [$instance getBBox]
  puts [format "added %s (%s) at %.2f %.2f" [$instance getName] [[$instance getMaster] getName] \
    [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]]
}

# ROUTE TOUCHED NETS
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $results/5_3_eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

write_db $results/5_3_eco.odb

# RESULTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_3_eco.spef
read_corner_spef $results/5_3_eco.spef
clear_pad_nets $results/5_3_pad_nets.spef
set after_slew [slew_violators func_slow]
set after [worst_slacks]

set summary [open $results/5_3_eco.rpt w]
puts $summary "repaired nets: [dict keys $nets]"
puts $summary "routing violations: $markers"
puts $summary "slew violators, router extraction: before [llength $before_slew] after [llength $after_slew]"
set held [get_ports {test_mode scan_en}]
unset_case_analysis $held
set repaired_pins {}
foreach name $touched {
  foreach pin [get_pins -of_objects [get_nets $name]] {
    lappend repaired_pins [get_full_name $pin]
  }
}
foreach full [lsort -unique $repaired_pins] {
  set pin [get_pins $full]
  set line [format "  %s slew_ns %.3f" $full [get_property $pin slew_max]]
  if {[dict exists $limits $full]} {
    append line [format " limit_ns %.3f" [dict get $limits $full]]
  }
  puts $summary $line
}
set_case_analysis 0 $held
set worse {}
dict for {scene sides} $before {
  dict for {side slack} $sides {
    set now [dict get $after $scene $side]
    puts $summary [format "%s %s before_ns %.3f after_ns %.3f" $scene \
      [expr {$side == "max" ? "setup" : "hold"}] $slack $now]
    # Slack is in ns; a new buffer may move a distant path by a fraction of a picosecond.
    if {$now < $slack - 0.001} {
      lappend worse "$scene $side"
    }
  }
}
close $summary
puts [read [open $results/5_3_eco.rpt]]

if {$markers != 0} {
  error "$markers routing violations left, see $results/5_3_eco_drc.rpt"
}
set known [lmap violation $before_slew {lindex $violation 0}]
set left {}
foreach violation $after_slew {
  set pin [lindex $violation 0]
  if {[dict exists $limits $pin] || [lsearch -exact $known $pin] < 0} {
    lappend left $pin
  }
}
if {[llength $left] > 0} {
  error "slew violations left or new: $left"
}
if {[llength $worse] > 0} {
  error "timing worse than before in: $worse"
}
