source flow/settings.tcl
set_thread_count $threads

set mode $::env(MODE)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/2_place.odb
read_sdc $constraints/$mode.sdc
source $rc_script
estimate_parasitics -placement

set report $results/2_place_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report

# MEMORY READ PATHS
set read_pins [get_pins -hierarchical */A_DOUT*]
if {[llength $read_pins] == 0} {
  error "no SRAM read pins found"
}
report_checks -path_delay max -through $read_pins -group_path_count 5 >> $report

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
# The macros are disabled in shift mode, so it has no read paths.
set memory_paths [find_timing_paths -path_delay max -through $read_pins]
set memory none
if {[llength $memory_paths] > 0} {
  set memory [format %.3f [get_property [lindex $memory_paths 0] slack]]
}
set summary [open $results/2_place_$mode.slack w]
puts $summary "mode $mode setup_ns [format %.3f $setup] hold_ns [format %.3f $hold] memory_read_ns $memory"
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set endpoint [get_full_name [get_property $path endpoint]]
  set group [expr {[string match */RESET_B $endpoint] || [string match */SET_B $endpoint] ? "asynchronous" : [get_full_name $clock]}]
  puts $summary "  $group setup_ns [format %.3f [get_property $path slack]] to $endpoint"
}
close $summary
puts "mode $mode: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns, memory read $memory ns"
