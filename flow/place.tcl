source flow/settings.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/1_3_pdn.odb
set_placement_padding -masters $clock_gate_master -left $clock_gate_padding -right $clock_gate_padding
read_sdc $constraints/func.sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density
write_db $results/2_1_global.odb

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# SCAN CHAINS
# The chains are stitched once the cells stand. A chain runs through each clock-gate group in turn,
# and stitched before the timing-driven placement its hops between groups pulled the lanes' cells
# out past the south tap-store rows.
source flow/scan_stitch.tcl
write_db $results/2_2_stitch.odb

# SPARE CELLS
# The clusters go in once the logic has its place, so that they leave the global placement of
# release 1.1 as it was. Placed ahead of it as fixed cells, they left global routing 43 tracks over
# capacity along a column of the centre, against 16.
source flow/spares.tcl

# WRAPPER BUFFERS
# Buffers that placement or repair puts on a wrapper's own nets join the wrapper's group, or
# legalization pushes them out of the strip in front of the macro and the read path grows by the
# detour. The timing-driven placement leaves such buffers on some read data nets, so the buffers
# join before the registers are moved to the pins, and again after each repair.
proc join_wrapper_buffers {} {
  set block [ord::get_db_block]
  set group_of_macro [dict create]
  foreach group [$block getGroups] {
    set macro [$block findInst [string range [$group getName] 0 end-[string length _wrapper]]]
    if {$macro != "NULL"} {
      dict set group_of_macro [$macro getName] $group
    }
  }
  set joined 1
  while {$joined > 0} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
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
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups != "NULL"} {
        $groups addInst $inst
        incr joined
      }
    }
  }
}

join_wrapper_buffers

# REGISTERS AT THE MACRO PINS
# The placer spreads a wrapper's registers along its strip, so a read register could sit hundreds
# of um from its data pin, with a repair buffer on the way. Each register that takes a macro's
# output (through the test bypass gate) or drives its input is moved to the pin's x, in front of
# the pin, and legalization then finds it a site close by.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {round(3.78 * $dbu)}]

proc sequential {inst} {
  return [[$inst getMaster] isSequential]
}

proc signal_peers {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return {}
  }
  set peers {}
  foreach other [$net getITerms] {
    if {[$other getInst] != [$iterm getInst]} {
      lappend peers $other
    }
  }
  return $peers
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set group [$block findGroup "[$macro getName]_wrapper"]
  if {$group == "NULL"} {
    continue
  }
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$macro getOrient] == "MX"} {
    set near [expr {[$box yMax] + $halo}]
    set far [expr {$near + 2 * $row_height}]
  } else {
    set near [expr {[$box yMin] - $halo - $row_height}]
    set far [expr {$near - 2 * $row_height}]
  }
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(DOUT|DIN|ADDR|MEN|WEN|REN)} $pin]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set targets {}
    foreach peer [signal_peers $iterm] {
      set inst [$peer getInst]
      if {[$inst getGroup] != $group} {
        continue
      }
      if {[sequential $inst]} {
        lappend targets $inst $far
        continue
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      # Read data reaches its register through the bypass gate, and at times through a buffer or
      # an inverter of the group as well, so the cone is followed for up to three gates.
      set front [list $inst]
      for {set level 0} {$level < 3 && [llength $front] > 0} {incr level} {
        set next {}
        foreach gate $front {
          lappend targets $gate $near
          foreach output [$gate getITerms] {
            if {![$output isOutputSignal]} {
              continue
            }
            foreach load [signal_peers $output] {
              set cell [$load getInst]
              if {[$cell getGroup] != $group} {
                continue
              }
              if {[sequential $cell]} {
                lappend targets $cell $far
              } else {
                lappend next $cell
              }
            }
          }
        }
        set front [lsort -unique $next]
      }
    }
    if {[$iterm isInputSignal]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver != "NULL" && [$driver getInst] != $macro} {
        set inst [$driver getInst]
        if {[$inst getGroup] == $group && [sequential $inst]} {
          lappend targets $inst $far
        }
      }
    }
    foreach {inst y} $targets {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$x - $width / 2}] $y
      incr moved
    }
  }
}
puts "registers at the macro pins: $moved cells moved"

# Repair also builds the buffer tree of scan_en, whose net reaches every scan flop, within the
# kit's fanout limit of 8.
estimate_parasitics -placement
repair_design

join_wrapper_buffers
detailed_placement

# SETUP REPAIR
# The read paths from the SRAMs leave little margin, so setup is repaired here rather than left
# for the clock tree stage.
source flow/memory_margin.tcl
estimate_parasitics -placement
repair_timing -setup
join_wrapper_buffers
detailed_placement
check_placement -verbose

# Supply pins of the cells added since the grid was built.
global_connect

write_db $results/2_place.odb
write_def $results/2_place.def
# The netlist leaves out the pad ring's physical cells, which have no function.
write_verilog -remove_cells [concat $bondpad_master $corner_master $io_fillers] $results/2_place.v

report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
