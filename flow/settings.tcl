# PATHS
set design hornsea_ubr
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set netlist build/synth/hornsea_ubr.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set results build/pnr
if {[info exists ::env(PNR_RESULTS)]} {
  set results $::env(PNR_RESULTS)
}
set constraints constraints
set modes {func shift bist}

# Sign-off reads the platform's technology LEF, whose generated via rules are named differently
# from the kit's, so the layout is made with the same file.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $pdk/sg13g2_io/lef/sg13g2_io.lef \
  $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
# The kit ships its bond pad only as a layout generator, so the platform's 70 um view is used.
set bondpad_lef $platform/lef/bondpad_70x70.lef

# Standard cells are timed from the platform's Liberty, which sign-off reads; the kit's later
# release differs from it by a few picoseconds in places.
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
# ohms a cut, as in the technology LEF
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set threads 4

# FLOORPLAN
# Core side at the release 1.1 freeze: 1,298,509 um2 of synthesized cells, 20% more after the scan
# twins (about 15%) and placement repair (about 5%), and 1,398,773 um2 of SRAMs, at 52% need a
# core of 2,384.6 um. At the next multiple of the floorplan grid, 2,388.96 um, global routing ended
# 700 to 1,200 tracks over capacity along both tap-store bands, so the core is one grid step larger.
set core_side 2419.2
# Core corners sit on a common multiple of the site width and the row height.
set floorplan_grid 30.24
set core_utilization_target 52.0
set core_utilization_tolerance 2.0
set site CoreSite

# pad ring, outward from the core edge
set core_to_pads 40.0
set pad_depth 180.0
set bondpad_size 70.0
set sealring_space 70.0
set io_offset [expr {$bondpad_size + $sealring_space}]
set core_margin [expr {ceil(($io_offset + $pad_depth + $core_to_pads) / $floorplan_grid) * $floorplan_grid}]
set die_side [expr {$core_side + 2 * $core_margin}]

set supply_pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set corner_master sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70

# Pads of each edge, west to east or south to north, in groups spread evenly over a span of the
# pad row (um from the row's start; "end" is the row's end).
set pad_groups(west) {
  {0 end {IOVSS sample_tag[0] sample_tag[1] sample_frame VDD
          sample_data[0] sample_data[1] sample_data[2] sample_data[3] sample_data[4]
          VSS core_clk sample_clk IOVDD
          sample_data[5] sample_data[6] sample_data[7] sample_data[8] sample_data[9] VDD}}
}
set pad_groups(east) {
  {0 290 {VSS IOVSS}}
  {290 end {sym_last sym_valid sym_tag[0] sym_tag[1]
            sym_data[0] sym_data[1] sym_data[2] sym_data[3] sym_data[4] sym_data[5] sym_data[6] sym_data[7]
            sym_data[8] sym_data[9] sym_data[10] sym_data[11] sym_data[12] sym_data[13] sym_data[14] sym_data[15]}}
}
set pad_groups(north) {
  {0 end {IOVDD VDD IOVSS mac_clk desc_valid desc_ready VSS
          desc_data[0] desc_data[1] desc_data[2] desc_data[3] IOVDD
          desc_data[4] desc_data[5] desc_data[6] desc_data[7]}}
}
set pad_groups(south) {
  {0 end {IOVDD spi_sclk spi_cs_n spi_mosi spi_miso VDD rst_n test_mode scan_en VSS
          bist_done bist_fail IOVSS}}
}

# macros
set tap_store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set burst_buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist
# A macro's channel is the first index in its instance path, and its tap-store bank the a or b
# of its wrapper. Without them, macros are taken in name order, two banks a channel.
set channel_pattern {\[([0-3])\]}
set bank_pattern {[_.]([ab])(?:[\]._/]|$)}

set macro_halo 10.0
set wrapper_depth 45.0
# The inner rows' bank gaps carry 580 to 790 wires between each band and the centre on Metal2 and
# Metal4. At 300 um they hold about 1,060 tracks after adjustment, so the busiest gap stays near 75%.
set bank_gap 300.0
set pair_band 150.0
set south_row_lift 150.0
set keepout_size 250.0
set keepout_gap 40.0
set buffer_west_strip 120.0
# The band between a pair of burst buffers also carries their wires west to the sample port. At
# 80 um, and again at 100 um, global routing overflowed at its west end.
set buffer_band 120.0
set buffer_pair_gap 100.0
# Soft blockages keep logic out of the gap mouths, so the wires can fan out from the gaps.
set mouth_margin 60.0
set mouth_depth 80.0

# tracks, Metal1 to Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap5_width 1.6
set strap5_pitch 37.8
set top_strap_width 6.0
set top_strap_pitch 60.48
set ring_width 10.0
# The two rings' TopMetal2 sides run in parallel along the whole core, and a TopMetal2 line wider
# than 5 um needs 5 um of space over a run of more than 50 um (the kit's recommended rule TM2.bR).
set ring_spacing 5.0
set ring_offset 6.0
set rail_via_columns 2

# SPARE CELLS
# A cluster holds an inverter, NAND2 and NOR2 in a small and a double drive, two AND2 of double
# drive for masks, an OR2, a complex gate of each kind, a parity gate, a select, a strong buffer
# and two registers with reset. The double drives and the BUF8 are for nets that leave the cluster:
# at the slow corner and 30 fF (about 150 um of wire) a NAND2 switches in 0.22 ns against 0.33,
# a NOR2 in 0.26 against 0.39, and a BUF8 drives 100 fF in 0.23 ns against 0.32 for a BUF4. Its
# ties stand beside it, at most eight loads each.
set spare_mix {
  sg13g2_inv_1 1 sg13g2_nand2_1 1 sg13g2_nand2_2 1 sg13g2_nor2_1 1 sg13g2_nor2_2 1 sg13g2_and2_2 2
  sg13g2_or2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_8 1
  sg13g2_dfrbpq_1 2
}
# least drive of a function in every cluster
set spare_drives {nand2 2 nor2 2 and2 2 buf 8}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_loads 8
# Every standard cell lies within this Manhattan distance of a spare of each kind. No cluster may
# stand in a tap-store strip. The middle of a burst-buffer band lies 208 um from the band's ends
# and 187 to 191 um from the nearest rows beyond its macros, so each band holds one cluster at its
# middle, inside the strips, where the read paths keep over 2 ns of slack.
set spare_reach 200.0
# Clusters stand on a staggered grid, x and y pitch: rows of points a pitch apart, points two
# pitches apart along a row, alternate rows offset by one. No point of the open core is then more
# than a pitch from a grid point, and every kind comes within 16 um of its cluster's centre. A
# coverage pass adds a cluster wherever the grid leaves a kind out of reach. At 186.1 um it added
# 31, and the 127 clusters took 2.09% of the area.
set spare_pitch {172.8 172.8}
# Spares and their ties together take 1% to 2% of release 1.1's 1,706,871 um2 of standard cells.
set spare_area_limits {17069 34137}

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# At 0.60 the clock gates of the tap file and the corners of the macro rows overflowed at global
# route after the tree.
set place_density 0.55
# Clock gates bring a gated clock net and the net to their tree, so packed side by side they
# crowded the routes around the tap file and the tap store. Each keeps four sites free on either
# side, in every placement.
set clock_gate_master sg13g2_slgcp_1
set clock_gate_padding 4
set dont_use {sg13g2_IOPad* sg13g2_sighold}

# SCAN
set scan_chains 8
set scan_balance_pct 1.0
set scan_sweep_height 40.0
set lockup_master sg13g2_dllrq_1
# First stages of the synchronizers, by name, besides any flop fed straight from another domain.
set first_stage_pattern {sync\.stage1}
set tie_high_master sg13g2_tiehi

# CLOCK TREE
# The kit's fanout limit binds the clock tree too.
set max_fanout 8
set cts_cluster_size $max_fanout
set macro_clock_buffer sg13g2_buf_8
# At 8.138 ns the read path after a 512x64 macro has 0.64 ns besides the 0.5 ns margin, so a
# macro's clock may be taken up to this many levels above its read registers' leaf buffers, until
# its read paths keep this slack on top of the margin.
set macro_clock_levels 8
set macro_read_target 0.2
# Hold into the SRAMs' pins needs this margin at the fast corner. The setup margin covers the
# difference between the router's extraction and sign-off's.
set hold_margin 0.1
set setup_margin 0.1
# Logic levels from an SRAM's read pins to its read register, buffers included.
set read_path_depth 4
# Read registers, eight 512x64 and four 256x32 macros, and the setup slack they keep besides the
# core clock's uncertainty.
set read_register_count [expr {8 * 64 + 4 * 32}]
set core_setup_uncertainty 0.261
set memory_margin 0.5

# ROUTING
# Metal2 and Metal3 carry the pin access and most short wires, so the estimate keeps more of
# them in reserve than of the layers above. With larger reserves the gcells beside the supply via
# stacks stayed over their adjusted capacity.
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0.05}
set channel_adjustments {Metal2 0.05 Metal4 0.05}
set route_bottom_layer Metal1
set route_top_layer Metal5
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Detailed routing alone runs on more threads.
set route_threads 8
