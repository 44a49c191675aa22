# READ PATHS
# The nets from each SRAM's read pins to its read register are kept as they are. In shift mode the
# test bypass reaches the same register, and hold repair would otherwise put its delay cells after
# the bypass mux, on the functional read path, which has the least setup margin of the core clock.
set protected 0
foreach pin [get_pins -hierarchical */A_DOUT*] {
  set nets [get_nets -of_objects $pin]
  for {set level 0} {$level < $read_path_depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set_dont_touch $net
      incr protected
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_sequential]} {
          continue
        }
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
}
puts "read paths: $protected nets kept"
