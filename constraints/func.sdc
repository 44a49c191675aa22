# CLOCKS
# The core is timed at the 122.88 MHz grade, above the specification's 115 MHz, and keeps the setup
# uncertainty of the 115 MHz clock.
set core_period 8.138
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sample_clk -period 12.207 [get_ports sample_clk]
create_clock -name mac_clk -period 24.414 [get_ports mac_clk]
create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.367 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.733 [get_clocks mac_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Outside scan test the clock muxes pass the functional clocks and every reset comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

# TEST CLOCK MUXES
set clock_loads [lmap pin [get_fanout -from [get_ports core_clk] -flat] {get_full_name $pin}]
set mux_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]
set test_clock_pins {}
foreach pin [get_pins -of_objects $mux_cells -filter "direction == input"] {
    if {[get_full_name $pin] in $clock_loads} {
        lappend test_clock_pins $pin
    }
}
# core_clk also reaches the test input of the sample, MAC and SPI clock muxes. Case analysis deselects it, but
# the clock network that check_setup uses does not follow case analysis, so those mux inputs are disabled.
set_disable_timing $test_clock_pins

# SCAN
# scan_en is held at 0, so every scan flop captures D. The checks on its scan data input belong to the shift
# mode, and the chains' hops between domains would otherwise be timed as functional crossings.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# SAMPLE PORT
set sample_inputs [get_ports {sample_data[*] sample_tag[*] sample_frame}]
set_input_delay -clock sample_clk -max 6.0 $sample_inputs
set_input_delay -clock sample_clk -min 1.0 $sample_inputs

# Every crossing is bounded to one core period, the shorter period of each pair, so that the bits of a Gray
# pointer arrive within one capture edge of each other. The sample FIFO write pointer and words cross here.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
# Unrelated clocks, so hold has no meaning on the sample to core crossing.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
# Sample FIFO read pointer returns to the sample domain in Gray code through synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sample_clk]
# Unrelated clocks, so hold has no meaning on the core to sample crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sample_clk]

# DESCRIPTOR AND SYMBOL PORTS
set desc_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay -clock mac_clk -max 11.0 $desc_inputs
set_input_delay -clock mac_clk -min 2.0 $desc_inputs

set mac_outputs [get_ports {sym_data[*] sym_tag[*] sym_valid sym_last desc_ready}]
set_output_delay -clock mac_clk -max 12.414 $mac_outputs
set_output_delay -clock mac_clk -min 0.0 $mac_outputs

# Descriptor FIFO write side and symbol FIFO read pointer cross in Gray code through synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# Unrelated clocks, so hold has no meaning on the MAC to core crossing.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
# Symbol FIFO write side, descriptor FIFO read pointer and the reset state behind desc_ready cross the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
# Unrelated clocks, so hold has no meaning on the core to MAC crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# SPI
# A mode 0 master launches MOSI and chip select on the falling SCK edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_clk -clock_fall -min 0.0 $spi_inputs

set_output_delay -clock spi_clk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# The held write request, address and data wait in registers until the core acknowledges them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Unrelated clocks, so hold has no meaning on the SPI to core crossing.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Acknowledge and read data are held stable until the SPI side has taken them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# Unrelated clocks, so hold has no meaning on the core to SPI crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# RESET AND STATUS
# rst_n is asynchronous and reaches the reset synchronizers and the SPI resets, so it keeps a bound of one
# core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to every clock, so hold has no meaning on it.
set_false_path -hold -from [get_ports rst_n]

set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay -clock core_clk 0.0 $bist_outputs
# bist_done and bist_fail change once at the end of a session and stay static while the host reads them, so
# two core periods bound them.
set_max_delay [expr {2 * $core_period}] -to $bist_outputs
