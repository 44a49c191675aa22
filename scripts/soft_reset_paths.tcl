source flow/settings.tcl

set corner $::env(CORNER)

# LAYOUT AND PARASITICS
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "corner $corner is neither slow nor fast"
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design hornsea_ubr
read_spef $::env(SPEF)

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLEAR ARCS
# Soft reset clears the data path asynchronously one reset-tree delay after a core edge, while
# the registers that it keeps go on sampling the cleared outputs. Those paths run through the
# clear pins, which the timer leaves out unless told to include them.
set sta_preset_clear_arcs_enabled 1

set source [get_pins -quiet -hierarchical u_regs.soft_reset_active*/CLK]
set release [get_pins -quiet u_dp_reset_sync.u_bypass/X]
if {[llength $source] != 1 || [llength $release] != 1} {
  puts "FAIL $corner: soft reset register or data-path reset output not found"
  exit 1
}

# CLEARED REGISTERS
# A register that the data-path reset clears stays cleared until the release, so what its data
# input sees at the assertion is lost. Only the registers that soft reset keeps are judged.
set cleared [dict create]
foreach pin [get_pins -quiet [get_fanout -from $release -endpoints_only -flat]] {
  dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
}
if {[dict size $cleared] == 0} {
  puts "FAIL $corner: the data-path reset clears no register"
  exit 1
}

# WORST PATH OF EACH KIND
set failures 0
set kept 0
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -from $source -through $release \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set kept 0
  foreach path $paths {
    set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $cleared $register]} {
      continue
    }
    incr kept
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "FAIL $corner $check: no timed path from soft reset into a kept register"
    incr failures
    continue
  }
  set slack [format %.3f [get_property $worst slack]]
  set end [get_full_name [get_property $worst endpoint]]
  if {$slack < 0} {
    puts "FAIL $corner $check: slack $slack ns at $end"
    incr failures
  } else {
    puts "ok   $corner $check: worst slack $slack ns at $end"
  }
  report_checks -path_delay $delay -from $source -through $release -to [get_property $worst endpoint] \
    -format full_clock_expanded -fields {fanout capacitance slew}
}

puts "soft reset assertion $corner: [dict size $cleared] registers cleared, $kept kept registers timed, $failures failures"
if {$failures > 0} {
  exit 1
}
