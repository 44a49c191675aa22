source flow/settings.tcl
set_thread_count $threads

# One corner a session, because a view written with several corners loaded gets the slow
# corner's clock-to-output at the fast one.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
if {$corner == "slow"} {
  set libs $slow_libs
} else {
  set libs $fast_libs
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/6_final.odb
source flow/rc_corners.tcl
set spef [scaled_spef $results/6_final.spef $corner]
read_spef $spef
file delete $spef

read_sdc $constraints/func.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW AND ABSTRACT
write_timing_model -library_name hornsea_ubr_$corner $views/hornsea_ubr_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hornsea_ubr.lef
}
