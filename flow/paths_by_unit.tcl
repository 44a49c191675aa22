source flow/settings.tcl
set_thread_count $threads

set stage $::env(STAGE)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $constraints/func.sdc
source $rc_script
estimate_parasitics -placement

# UNITS
# The first pattern that matches a pin's instance names its unit.
set units {
  {\.u_macro/} {memory macro}
  {u_tap_store\.g_store\[\d\]\.u_sram_[ab]\.dout} {tap-store read registers}
  {u_burst_buffer\.g_ring\[\d\]\.u_sram\.dout} {burst-buffer read registers}
  {collar} {BIST collars}
  {u_bist} {BIST controller}
  {g_lane\[} {lanes}
  {u_tap_file} {tap file}
  {u_window_file} {window file}
  {u_slicer} {slicer}
  {u_equalizer} {equalizer control}
  {u_tap_store} {tap store}
  {u_burst_buffer} {burst buffers}
  {u_farrow} {interpolator}
  {u_scheduler} {scheduler}
  {u_regs} {register file}
  {u_spi} {SPI}
  {u_sample_port} {sample port}
  {u_desc_port} {descriptor port}
  {u_symbol_port} {symbol port}
  {^[a-z_]+(\[\d+\])?$} {pins}
}

proc unit_of {name} {
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return "other ([lindex [split $name ./] 0])"
}

# WORST PATH OF EACH UNIT PAIR
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
if {[llength $paths] == 0} {
  error "no path below $::env(SLACK_MAX) ns"
}
set worst [dict create]
set count [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $end]
  }
}

set out [open $results/${stage}_paths_by_unit.txt w]
puts $out [format "%-58s %9s %9s  %s" "units" "worst ns" "endpoints" "worst path"]
foreach key [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
  lassign [dict get $worst $key] slack start end
  puts $out [format "%-58s %9.3f %9d  %s to %s" $key $slack [dict get $count $key] $start $end]
}
close $out
