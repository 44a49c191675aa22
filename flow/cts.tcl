source flow/settings.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/2_place.odb
set_placement_padding -masters $clock_gate_master -left $clock_gate_padding -right $clock_gate_padding
source flow/scenes.tcl
source flow/rc_corners.tcl
source $rc_script
set_dont_use $dont_use
source flow/capacity.tcl
source flow/read_paths.tcl

# MACRO CLOCK PINS
# The SRAMs' clock pins are left out of the tree and joined to it afterwards.
set block [ord::get_db_block]
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tap_store_master $burst_buffer_master]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] == "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    dict lappend macro_clocks $inst $iterm
    $iterm disconnect
  }
}

# CLOCK TREES
# The tree is built in shift mode, where core_clk carries scan_clk through the test clock muxes
# into every domain, so the sample, MAC and SPI trees are balanced against the core tree. Options
# that only the router's own tree builder knows come in through CTS_ARGS.
set tool_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tool_options $::env(CTS_ARGS)
}
set_mode shift
clock_tree_synthesis -sink_clustering_enable -balance_levels \
  -sink_clustering_size $cts_cluster_size {*}$tool_options

# MACRO CLOCK ARRIVAL
# The read path from a macro to its read register has the least margin of the core clock. Each
# macro gets a clock buffer of its own, fed from the tree two levels above the leaf buffers of its
# read registers, so the macro is clocked about a buffer's delay ahead of them and shares most of
# their clock path.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net the given number of buffer levels above, with the same polarity, or NULL past anything
# but buffers and inverters.
proc clock_ancestor {net levels} {
  set climbed 0
  set inversions 0
  while {$climbed < $levels || $inversions % 2 == 1} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      return NULL
    }
    if {$kind == "inv"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr climbed
  }
  return $net
}

set clock_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers [dict create]
dict for {inst pins} $macro_clocks {
  set prefix [regsub {\.u_macro$} [$inst getName] .dout]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set chosen NULL
  foreach levels {2 1} {
    foreach register [$block getInsts] {
      if {[string first $prefix [$register getName]] != 0} {
        continue
      }
      set net [clock_ancestor [[$register findITerm CLK] getNet] $levels]
      # A full net hands the buffer to its parent, which still feeds these registers. Skipped
      # instead, it let the nearest other net win, which was up to 700 um away and fed only the
      # latest of the read registers.
      if {$net != "NULL" && [clock_fanout $net] >= $max_fanout} {
        set net [clock_ancestor $net 1]
      }
      if {$net == "NULL" || [clock_fanout $net] >= $max_fanout} {
        continue
      }
      lassign [[[driver_of $net] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$chosen == "NULL" || $distance < $best} {
        set chosen $net
        set best $distance
      }
    }
    if {$chosen != "NULL"} {
      break
    }
  }
  if {$chosen == "NULL"} {
    error "no clock net with room above the read registers of [$inst getName] (${prefix}*)"
  }

  set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  dict set macro_buffers $inst [list $buffer $prefix $levels]
  puts "[$inst getName]: clock buffer on [$chosen getName], $levels levels above the read registers"
}

# WRAPPER STRIPS
# A clock buffer whose loads all lie in wrapper strips, or on their macros, joins the group that
# holds most of them. The strips of a burst-buffer pair fill the band between the macros, so a buffer
# left out is pushed beyond a macro, and its leaf net grows long enough to break the clock slew
# limit.
proc join_wrapper_groups {} {
  set block [ord::get_db_block]
  set group_of_macro [dict create]
  foreach group [$block getGroups] {
    set macro [$block findInst [string range [$group getName] 0 end-[string length _wrapper]]]
    if {$macro != "NULL"} {
      dict set group_of_macro [$macro getName] $group
    }
  }
  set joined 0
  set found 1
  while {$found > 0} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]]
      if {[$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
        continue
      }
      set groups {}
      foreach load [[$output getNet] getITerms] {
        set peer [$load getInst]
        if {$peer == $inst} {
          continue
        }
        if {[$peer getGroup] != "NULL"} {
          lappend groups [$peer getGroup]
        } elseif {[dict exists $group_of_macro [$peer getName]]} {
          lappend groups [dict get $group_of_macro [$peer getName]]
        } else {
          lappend groups NULL
        }
      }
      if {$groups == {} || "NULL" in $groups} {
        continue
      }
      set counts [dict create]
      foreach group $groups {
        dict incr counts $group
      }
      set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      $group addInst $inst
      incr found
      incr joined
    }
  }
  puts "$joined buffers joined a wrapper strip"
}

join_wrapper_groups

# Port budgets count from the mean clock arrival once the tree stands, so the constraints are
# read again with the tree marked as built.
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/memory_margin.tcl

# The tree is built on the platform's nominal wire values: at the slow corner's capacitance the
# builder halved its leaf clusters (4,485 buffers against 3,219), which sign-off's clock slew
# limit does not ask for. Repair then sees each corner's capacitance.
set_corner_rc
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK LEAD
# Two levels above the leaves is not always ahead: a branch far from the macro, or its own wire,
# left the A macros of the tap store clocked up to 85 ps after their read registers. A macro whose
# read paths keep less than the margin has its buffer fed one level further up, and the paths are
# timed again. A level can also lose slack, through a slower branch or a longer wire.
proc macro_read_slack {inst} {
  set worst none
  foreach path [find_timing_paths -path_delay max -scenes func_slow -through [get_pins "[$inst getName]/A_DOUT*"] \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == "none"} {
    error "no read path from [$inst getName]"
  }
  return $worst
}

proc feed_macro_buffer {buffer net} {
  unset_dont_touch [get_cells [$buffer getName]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set_dont_touch [get_cells [$buffer getName]]
}

# Each macro keeps the level that gave it the most slack.
set best [dict create]
dict for {inst entry} $macro_buffers {
  lassign $entry buffer prefix levels
  dict set best $inst [list [macro_read_slack $inst] [[$buffer findITerm A] getNet] $levels]
}
set climbing [dict keys $macro_buffers]
for {set round 0} {$round < $macro_clock_levels && [llength $climbing] > 0} {incr round} {
  set moved {}
  foreach inst $climbing {
    lassign [dict get $macro_buffers $inst] buffer prefix levels
    if {[lindex [dict get $best $inst] 0] >= $macro_read_target || $levels >= $macro_clock_levels} {
      continue
    }
    set parent [clock_ancestor [[$buffer findITerm A] getNet] 1]
    if {$parent != "NULL" && [clock_fanout $parent] >= $max_fanout} {
      set parent [clock_ancestor $parent 1]
    }
    if {$parent == "NULL" || [clock_fanout $parent] >= $max_fanout} {
      continue
    }
    feed_macro_buffer $buffer $parent
    dict set macro_buffers $inst [list $buffer $prefix [expr {$levels + 1}]]
    lappend moved $inst
  }
  estimate_parasitics -placement
  foreach inst $moved {
    lassign [dict get $macro_buffers $inst] buffer prefix levels
    set slack [macro_read_slack $inst]
    if {$slack > [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $slack [[$buffer findITerm A] getNet] $levels]
    }
  }
  set climbing $moved
}
dict for {inst entry} $best {
  lassign $entry slack net levels
  lassign [dict get $macro_buffers $inst] buffer prefix
  if {[[$buffer findITerm A] getNet] != $net} {
    feed_macro_buffer $buffer $net
  }
  dict set macro_buffers $inst [list $buffer $prefix $levels]
}
estimate_parasitics -placement
dict for {inst entry} $macro_buffers {
  lassign $entry buffer prefix levels
  puts [format "%s: read slack %.3f ns with the margin, clock buffer fed %d levels above the read registers" \
    [$inst getName] [macro_read_slack $inst] $levels]
}

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect

write_db $results/3_cts.odb
write_def $results/3_cts.def

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
