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
# rules and via resistances. With the router's own extraction the final layout read up to 8 ps from
# sign-off's worst hold and 51 ps from its worst shift setup at the fast corner.
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final_rcx.spef.full
drop_pad_nets $results/6_final_rcx.spef.full $results/6_final_rcx.spef
file delete $results/6_final_rcx.spef.full
