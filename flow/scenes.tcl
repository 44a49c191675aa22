# TIMING SCENES
# Every mode is timed at the slow and the fast corner. The caller reads the libraries and the
# design first, and sets ::clock_tree_built once the tree stands.
foreach mode $modes {
  read_sdc -mode $mode $constraints/$mode.sdc
}
if {![info exists scenes_defined]} {
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  set scenes_defined 1
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
