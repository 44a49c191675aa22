source flow/settings.tcl

set mode $::env(MODE)
set margin $::env(MARGIN)

# LAYOUT AND PARASITICS
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bondpad_lef
read_def $::env(DEF)
read_spef $::env(SPEF)

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# WORST SETUP SLACK AT EACH MACRO
# Functional pins only: the BIST pins are timed by sign-off like any other path.
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set failures 0
set macros 0
set overall ""
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $inst]
  incr macros
  set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*} {string cat $name/ $pin}]]
  set outputs [get_pins -quiet $name/A_DOUT*]
  set into [worst_slack -to $inputs]
  set out [worst_slack -through $outputs]
  foreach {direction slack} [list into $into out $out] {
    if {$slack eq ""} {
      puts "FAIL $mode $name $direction: no timed path"
      incr failures
      continue
    }
    set slack_ns [format %.3f $slack]
    if {$overall eq "" || $slack < $overall} {
      set overall $slack
    }
    if {$slack < $margin} {
      puts "FAIL $mode $name $direction: setup slack $slack_ns ns, below $margin ns"
      incr failures
    } else {
      puts "ok   $mode $name $direction: setup slack $slack_ns ns"
    }
  }
}

if {$macros != 12} {
  puts "FAIL $mode: $macros macros found, 12 expected"
  incr failures
}
if {$overall eq ""} {
  set overall none
} else {
  set overall [format %.3f $overall]
}
puts "memory paths $mode: $macros macros, worst setup slack $overall ns, $failures failures"
if {$failures > 0} {
  exit 1
}
