source flow/settings.tcl
source flow/pad_nets.tcl
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/5_3_eco.odb

# CHECKS
check_placement -verbose
global_connect
check_antennas

report_design_area

# OUTPUTS
write_db $results/6_final.odb
write_def $results/6_final.def
# The netlist leaves out the cells without a function: the pad ring's and the fill.
write_verilog -remove_cells [concat $bondpad_master $corner_master $io_fillers $fill_cells] $results/6_final.v

# PARASITICS
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef.full
drop_pad_nets $results/6_final.spef.full $results/6_final.spef
file delete $results/6_final.spef.full
