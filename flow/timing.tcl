source flow/settings.tcl
source flow/pad_nets.tcl
set_thread_count $threads

set mode $::env(MODE)
set stage $::env(STAGE)
set modes [list $mode]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_mode $mode
source flow/rc_corners.tcl
set_corner_rc
if {[info exists ::env(SPEF)]} {
  read_corner_spef $::env(SPEF)
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/$stage.spef
  read_corner_spef $results/$stage.spef
  clear_pad_nets $results/${stage}_pad_nets.spef
} else {
  estimate_parasitics -placement
}

set report $results/${stage}_$mode.rpt
report_checks -path_delay max -scenes ${mode}_slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes ${mode}_fast -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay max -scenes ${mode}_fast -group_path_count 1 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes ${mode}_slow -group_path_count 1 -format full_clock_expanded >> $report
report_clock_skew >> $report

# MEMORY READ PATHS
# Each macro's read slack, with the clock arrival at the macro and at the register that
# catches its data, at the slow corner.
set memory none
set read_pins [get_pins -hierarchical */A_DOUT*]
if {[llength $read_pins] == 0} {
  error "no SRAM read pins found"
}
set memory_paths [find_timing_paths -path_delay max -scenes ${mode}_slow -through $read_pins \
  -group_path_count 10000 -endpoint_path_count 1]
set worst_of_macro [dict create]
foreach path $memory_paths {
  set macro [get_full_name [get_property [get_property $path startpoint] instance]]
  set slack [get_property $path slack]
  if {![dict exists $worst_of_macro $macro] || $slack < [lindex [dict get $worst_of_macro $macro] 0]} {
    dict set worst_of_macro $macro [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set macro_lines {}
foreach macro [lsort [dict keys $worst_of_macro]] {
  lassign [dict get $worst_of_macro $macro] slack start end
  set launch [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  set capture [get_property [get_pins [regsub {/[^/]+$} $end /CLK]] arrival_max_rise]
  lappend macro_lines [format "  %s read_ns %.3f clock_at_macro_ns %.3f clock_at_register_ns %.3f" \
    $macro $slack $launch $capture]
  if {$memory == "none" || $slack < $memory} {
    set memory $slack
  }
}
report_checks -path_delay max -scenes ${mode}_slow -through $read_pins -group_path_count 3 \
  -format full_clock_expanded >> $report

# SUMMARY
# Worst setup and hold of the mode at each corner, as sign-off reports them.
proc worst_slack_of {scene side} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == "none"} {
    error "no timed path in $scene ($side)"
  }
  return $worst
}

set figures {}
foreach corner {slow fast} {
  foreach side {max min} {
    lappend figures [format "%s_%s_ns %.3f" [expr {$side == "max" ? "setup" : "hold"}] $corner \
      [worst_slack_of ${mode}_$corner $side]]
  }
}
# SOFT RESET ASSERTION
# Soft reset clears the data path one reset-tree delay after a core edge, and the registers that it
# keeps go on sampling the cleared outputs. The timer counts those paths only through the clear
# arcs, so they are enabled for this report alone. Registers that the data-path reset clears are
# left out, since they hold their reset value until the release.
set soft_reset_lines {}
set soft_reset_source [get_pins -quiet -hierarchical u_regs.soft_reset_active*/CLK]
set soft_reset_release [get_pins -quiet u_dp_reset_sync.u_bypass/X]
if {$mode == "func" && [llength $soft_reset_source] == 1 && [llength $soft_reset_release] == 1} {
  set sta_preset_clear_arcs_enabled 1
  set cleared [dict create]
  foreach pin [get_fanout -from $soft_reset_release -endpoints_only -flat] {
    dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach {corner side} {slow max fast min} {
    set worst none
    set kept 0
    foreach path [find_timing_paths -path_delay $side -scenes ${mode}_$corner -from $soft_reset_source \
                    -through $soft_reset_release -group_path_count 100000 -endpoint_path_count 1] {
      if {[dict exists $cleared [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]} {
        continue
      }
      incr kept
      set slack [get_property $path slack]
      if {$worst == "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst != "none"} {
      set worst [format %.3f $worst]
    }
    lappend soft_reset_lines [format "  soft_reset %s_%s_ns %s kept_registers %d" \
      [expr {$side == "max" ? "setup" : "hold"}] $corner $worst $kept]
  }
  set sta_preset_clear_arcs_enabled 0
}

set summary [open $results/${stage}_$mode.slack w]
if {$memory != "none"} {
  set memory [format %.3f $memory]
}
puts $summary [format "stage %s mode %s %s tns_ns %.3f memory_read_ns %s" $stage $mode [join $figures] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}] $memory]
foreach line [concat $macro_lines $soft_reset_lines] {
  puts $summary $line
}
close $summary
