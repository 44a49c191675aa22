source flow/settings.tcl
source flow/pad_nets.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bondpad_lef
read_def $results/6_final.def

# EXTRACTION
# The final report times the layout on the parasitics that sign-off extracts: the same extractor,
# rules and via resistances. The router's own extraction put the worst func setup 150 ps above
# sign-off's on the same layout.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final_rcx.spef.full
drop_pad_nets $results/6_final_rcx.spef.full $results/6_final_rcx.spef
file delete $results/6_final_rcx.spef.full
