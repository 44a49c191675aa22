source flow/settings.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $results/3_cts.odb
set_placement_padding -masters $clock_gate_master -left $clock_gate_padding -right $clock_gate_padding
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/memory_margin.tcl
source flow/rc_corners.tcl
set_corner_rc
set_dont_use $dont_use
source flow/capacity.tcl
source flow/read_paths.tcl
source flow/pad_nets.tcl

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that it cannot remove.
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR AT GLOBAL ROUTE
# Nets that span both bands, such as the bypass selects shared by the four A banks, need buffers
# for slew once their routes are known.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The incremental route moves only the nets that repair touched, and left a few gcell edges a
# track over their adjusted capacity. A full route then lets the other nets make room. The markers
# of the earlier routes are cleared first, so that the report holds this route's alone.
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers != "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
file delete $results/5_1_congestion.rpt
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
# The router writes no report when no gcell edge is over capacity.
if {![file exists $results/5_1_congestion.rpt]} {
  set report [open $results/5_1_congestion.rpt w]
  puts $report "no gcell edge over its adjusted capacity"
  close $report
}

# ANTENNAS
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# FILL
# Plain fill only: the kit's decap cells break Metal1 spacing beside some cells.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/5_1_global.odb
write_def $results/5_1_global.def

# DETAILED ROUTE
proc route_details {} {
  set_thread_count $::route_threads
  detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $::results/5_route_drc.rpt -verbose 1
  set_thread_count $::threads
}

route_details

# REPAIR ON EXTRACTED WIRES
# The estimates before routing miss the long reset buffer chains by up to 1.5 ns of recovery
# slack, so timing is repaired once more on the extracted wires and the changed nets are routed
# again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_2_route.spef
read_corner_spef $results/5_2_route.spef
clear_pad_nets $results/5_2_pad_nets.spef
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
route_details

set markers [detailed_route_num_drvs]

check_antennas
write_db $results/5_route.odb
write_def $results/5_route.def

if {$markers != 0} {
  error "$markers routing violations left, see $results/5_route_drc.rpt"
}
