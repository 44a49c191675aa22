source flow/settings.tcl

set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views/hornsea_ubr.v
link_design $design
read_spef $views/hornsea_ubr.spef
report_parasitic_annotation

# The hand-off constraints leave the clocks ideal, as the flow sets them propagated after reading them.
read_sdc $views/$mode.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "views: %s on the netlist and parasitics, worst setup %.3f ns, worst hold %.3f ns" $mode \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
