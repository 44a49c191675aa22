source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set report $::env(VIEW_REPORT)

if {$corner == "slow"} {
  read_liberty [lindex $slow_libs 0]
} else {
  read_liberty [lindex $fast_libs 0]
}
read_liberty $views/hornsea_ubr_$corner.lib
read_verilog flow/views_top.v
link_design views_top

# CLOCKS
create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name sample_clk -period 12.207 [get_ports sample_clk]
create_clock -name mac_clk -period 24.414 [get_ports mac_clk]
create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]
# The timer takes an ideal clock's latency at a block pin to include the block's own tree and subtracts
# the tree that the view carries. The board has no tree, so the clocks are propagated to the pins.
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
set sample_inputs [get_ports {sample_data[*] sample_tag[*] sample_frame}]
set_input_delay -clock sample_clk -max 6.0 $sample_inputs
set_input_delay -clock sample_clk -min 1.0 $sample_inputs

set desc_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay -clock mac_clk -max 11.0 $desc_inputs
set_input_delay -clock mac_clk -min 2.0 $desc_inputs

set mac_outputs [get_ports {sym_data[*] sym_tag[*] sym_valid sym_last desc_ready}]
set_output_delay -clock mac_clk -max [expr {24.414 - 12.0}] $mac_outputs
set_output_delay -clock mac_clk -min 0.0 $mac_outputs

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs

set spi_outputs [get_ports spi_miso]
set_output_delay -clock spi_clk -max 25.0 $spi_outputs
set_output_delay -clock spi_clk -min 0.0 $spi_outputs

# bist_done and bist_fail are static after a session, and the hand-off constraints give them two core periods.
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay -clock core_clk 0.0 $bist_outputs
set_max_delay 16.276 -to $bist_outputs

# CHECKS
check_setup -verbose -unconstrained_endpoints

set groups [list \
  sample_inputs from $sample_inputs \
  desc_inputs from $desc_inputs \
  spi_inputs from $spi_inputs \
  mac_outputs to $mac_outputs \
  spi_outputs to $spi_outputs \
  bist_outputs to $bist_outputs]

set missing {}
set misses {}
foreach {name direction ports} $groups {
  foreach delay {max min} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend missing "$name $delay"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set pin [get_full_name [get_property $worst [expr {$direction == "from" ? "startpoint" : "endpoint"}]]]
    puts [format "views: %s %s %s paths %d worst slack %.3f ns at %s" \
      $corner $name $delay [llength $paths] [get_property $worst slack] $pin]
    if {[get_property $worst slack] < 0} {
      lappend misses "$name $delay"
    }
  }
  report_checks -$direction $ports -path_delay min_max -format full -fields {slew cap} -digits 3 >> $report
}
if {[llength $missing] > 0} {
  error "port groups without a timed path in the view: [join $missing {, }]"
}
if {[llength $misses] > 0} {
  error "port budgets missed: [join $misses {, }]"
}
