lassign $argv file_list sdc_file out_dir threads

set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the library roughly doubles the area.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads come from the RTL alone. Scan flops that have a plain twin are left out, so that no enable is built
# on a scan mux and the swap after the floorplan finds a twin for every flop.
set_dont_use {sg13g2_IOPad* sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set list_file [open $file_list r]
set sources [split [string trim [read $list_file]] "\n"]
close $list_file
read_rtl -top hornsea_ubr {*}$sources

# Units keep their borders for the report only, and logic is still optimized across them.
set_keep_hierarchy -all -across
link_design hornsea_ubr

# The core and the equalizer inside it are reported by their units, and repeated wrappers at the top
# (pads, muxes, reset synchronizers) by their module.
set containers [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == ubr_core || ref_name == ubr_equalizer"] {get_full_name $cell}]
set top_modules {}
set module_count {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1"] {
    dict set top_modules [get_full_name $cell] [get_property $cell ref_name]
    dict incr module_count [get_property $cell ref_name]
}

# Pads, clock gates and the clock, reset and scan muxes are kit cells placed by the RTL.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]

read_sdc $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/hornsea_ubr.v

# CELLS BY UNIT
set cells {}
set registers {}
set area {}
foreach cell [get_cells -hierarchical *] {
    set path [split [get_full_name $cell] /]
    set depth 1
    foreach container $containers {
        set levels [llength [split $container /]]
        if {[join [lrange $path 0 $levels-1] /] eq $container && [llength $path] > $levels + 1} {
            set depth [expr {max($depth, $levels + 1)}]
        }
    }
    set first [lindex $path 0]
    if {[llength $path] == 1} {
        set unit (top)
    } elseif {$depth == 1 && [dict exists $top_modules $first] && [dict get $module_count [dict get $top_modules $first]] > 1} {
        set module [dict get $top_modules $first]
        set unit "$module x[dict get $module_count $module]"
    } else {
        set unit [regsub -all {\[[0-9]+\]} [join [lrange $path 0 $depth-1] /] {}]
    }
    set ref [get_property $cell ref_name]
    dict incr cells $unit
    dict incr registers $unit [regexp {^sg13g2_(s?df|dl[hl])} $ref]
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-40s %8s %10s %14s" unit cells registers area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-40s %8d %10d %14.1f" $unit [dict get $cells $unit] [dict get $registers $unit] [dict get $area $unit]]
    incr total_cells [dict get $cells $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-40s %8d %10s %14.1f" total $total_cells "" $total_area]
close $report

# TIMING
report_results > $out_dir/results.txt
report_worst_slack -max > $out_dir/timing_summary.txt
report_tns -max >> $out_dir/timing_summary.txt
foreach clock [all_clocks] {
    set summary [open $out_dir/timing_summary.txt a]
    puts $summary "\n[get_name $clock]"
    close $summary
    report_checks -to $clock -path_count 5 -format end >> $out_dir/timing_summary.txt
}
report_checks -path_count 10 > $out_dir/timing_paths.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
