# MEMORY READ MARGIN
# Repair sizes down the cells of every path that meets, but a read path from an SRAM must keep
# the specification's 0.5 ns of setup slack. The read registers' clock pins therefore carry that
# margin on top of the core clock's setup uncertainty, in the layout's own timing only.
set block [ord::get_db_block]
set read_clock_pins {}
foreach inst [$block getInsts] {
  # The database keeps the backslashes of escaped brackets in its names.
  if {[regexp {\.u_sram(_[ab])?\.dout\\?\[[0-9]+\\?\]} [$inst getName]]} {
    lappend read_clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
if {[llength $read_clock_pins] != $read_register_count} {
  error "found [llength $read_clock_pins] read registers, not $read_register_count"
}
set read_uncertainty [expr {$core_setup_uncertainty + $memory_margin}]
if {[info exists scenes_defined]} {
  foreach mode [lsearch -all -inline -regexp $modes {^(func|bist)$}] {
    set_mode $mode
    set_clock_uncertainty -setup $read_uncertainty $read_clock_pins
  }
  set_mode func
} else {
  set_clock_uncertainty -setup $read_uncertainty $read_clock_pins
}
puts "memory read margin: $read_uncertainty ns of setup uncertainty on [llength $read_clock_pins] read registers"
