// Internal observations that the pins cannot give, bound into the bench for local runs only.
module hornsea_ubr_probes;

  // OBSERVED SIGNALS
  // Every reference into the design is made here, so that the bench itself stays at the pins.
  wire        clk            = hornsea_ubr_tb.core_clk;
  wire        lane_job       = hornsea_ubr_tb.dut.u_core.u_equalizer.u_control.op.valid;
  wire [2:0]  skid_count [4] = hornsea_ubr_tb.dut.u_core.u_farrow.skid_count;
  wire        ring_write     = hornsea_ubr_tb.dut.u_core.u_farrow.wr_valid;
  wire [1:0]  ring_channel   = hornsea_ubr_tb.dut.u_core.u_farrow.wr_chan;
  wire [7:0]  ring_address   = hornsea_ubr_tb.dut.u_core.u_farrow.wr_addr;
  wire [35:0] ring_release   = hornsea_ubr_tb.dut.u_core.u_burst_buffer.ring_release;
  wire [4:0]  symbol_written = hornsea_ubr_tb.dut.u_symbol_port.u_fifo.wr_binary;
  wire [4:0]  symbol_read    = hornsea_ubr_tb.dut.u_symbol_port.u_fifo.rd_binary;
  wire        soft_request   = hornsea_ubr_tb.dut.u_regs.soft_reset;
  wire        soft_active    = hornsea_ubr_tb.dut.u_regs.soft_reset_active;
  wire [3:0]  macro_write    = hornsea_ubr_tb.dut.u_core.u_tap_store.macro_wen;
  wire        commit_start   = hornsea_ubr_tb.dut.u_core.u_tap_store.command_start
                               && !hornsea_ubr_tb.dut.u_core.u_tap_store.command_fetch;
  wire        commit_done    = hornsea_ubr_tb.dut.u_core.u_tap_store.commit_done;
  wire [1:0]  commit_channel = hornsea_ubr_tb.dut.u_core.u_tap_store.commit_chan;
  wire [3:0]  burst_end      = hornsea_ubr_tb.dut.u_core.u_equalizer.u_control.end_now;
  wire [3:0]  seed_move      = hornsea_ubr_tb.dut.u_core.u_equalizer.u_control.move_now;
  wire [3:0]  taps_kept      = hornsea_ubr_tb.dut.u_core.u_equalizer.u_control.keep_now;
  wire [3:0]  seed_read      = hornsea_ubr_tb.dut.u_core.u_tap_store.seed_go;
  wire [27:0] seed_profiles  = hornsea_ubr_tb.dut.u_core.u_tap_store.seed_go_prof;
  wire        wb_valid       = hornsea_ubr_tb.dut.u_core.u_tap_store.wb_valid;
  wire [1:0]  wb_index       = hornsea_ubr_tb.dut.u_core.u_tap_store.wb_index;
  wire [1:0]  wb_channel     = hornsea_ubr_tb.dut.u_core.u_tap_store.wb_chan;
  wire [6:0]  wb_profile     = hornsea_ubr_tb.dut.u_core.u_tap_store.wb_profile;

  localparam int SKID_WORDS = 8;
  localparam int RING_SAMPLES = 256;
  localparam int SYMBOL_WORDS = 16;

  // Sampled at the falling edge, when every register of the rising edge has settled
  longint cycle = 0;

  always @(negedge clk) cycle <= cycle + 1;

  // WORKLOAD HEADROOM
  longint lane_cycles = 0;
  longint first_job = -1;
  longint last_job = -1;
  int skid_most [4] = '{0, 0, 0, 0};
  int ring_most [4] = '{0, 0, 0, 0};
  int symbol_most = 0;

  always @(negedge clk) begin
    int fill;
    if (lane_job) begin
      lane_cycles++;
      if (first_job < 0) first_job = cycle;
      last_job = cycle;
    end
    for (int c = 0; c < 4; c++) begin
      if (2 * int'(skid_count[c]) > skid_most[c]) skid_most[c] = 2 * int'(skid_count[c]);
    end

    // fill counts the sample being written, from the oldest sample the equalizer still needs
    if (ring_write) begin
      fill = int'(8'(ring_address - ring_release[9 * ring_channel +: 8])) + 1;
      if (fill > ring_most[ring_channel]) ring_most[ring_channel] = fill;
    end
    fill = int'(5'(symbol_written - symbol_read));
    if (fill > symbol_most) symbol_most = fill;
  end

  // SOFT RESET AGAINST TAP-STORE WRITES
  int write_cycle = 0;
  bit request_before = 0;
  bit active_before = 0;
  longint request_cycle = 0;
  int met [5] = '{0, 0, 0, 0, 0};

  always @(negedge clk) begin
    write_cycle = macro_write != 4'd0 ? write_cycle + 1 : 0;
    if (soft_request && !request_before) begin
      request_cycle = cycle;
      met[write_cycle > 4 ? 0 : write_cycle]++;
      if (write_cycle == 0)
        $display("PROBE soft reset requested outside a tap-store write");
      else
        $display("PROBE soft reset requested in write cycle %0d of 4", write_cycle);
    end
    if (soft_active && !active_before)
      $display("PROBE soft reset in effect %0d cycles after the request%s", cycle - request_cycle,
               write_cycle != 0 ? ", inside a tap-store write" : "");
    request_before = soft_request;
    active_before = soft_active;
  end

  // KEEP RULE
  // Cycles are given from the end of the channel's last burst.
  longint end_cycle [4] = '{-1000, -1000, -1000, -1000};
  longint seed_cycle [4] = '{-1000, -1000, -1000, -1000};
  longint move_cycle [4] = '{-1000, -1000, -1000, -1000};
  bit     move_kept [4] = '{0, 0, 0, 0};
  longint commit_start_cycle = -1000;
  longint commit_done_cycle [4] = '{-1000, -1000, -1000, -1000};
  bit     commit_seen [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    if (commit_start) commit_start_cycle = cycle;
    if (commit_done) begin
      commit_done_cycle[commit_channel] = cycle;
      commit_seen[commit_channel] = 1;
    end
    for (int c = 0; c < 4; c++) begin
      if (seed_read[c]) seed_cycle[c] = cycle;
      if (burst_end[c]) end_cycle[c] = cycle;
      if (seed_move[c]) begin
        move_cycle[c] = cycle;
        move_kept[c] = taps_kept[c];
      end

      // reported 20 cycles after the move, or 20 after the commit if that came later
      if (commit_seen[c] && cycle == (move_cycle[c] > commit_done_cycle[c] ? move_cycle[c] : commit_done_cycle[c]) + 20
          && end_cycle[c] > commit_done_cycle[c] - 200 && end_cycle[c] < commit_done_cycle[c] + 200) begin
        commit_seen[c] = 0;
        $display("PROBE keep: channel %0d, cycles from the burst's end: seed read %0d, commit start %0d, commit done %0d, seed bank move %0d, %s",
                 c, seed_cycle[c] - end_cycle[c], commit_start_cycle - end_cycle[c], commit_done_cycle[c] - end_cycle[c],
                 move_cycle[c] - end_cycle[c], move_kept[c] ? "taps kept" : "seed taken");
      end
    end
  end

  // WRITE-BACK AGAINST SEED READ
  // A write-back is requested when the equalizer raises its first beat, whether or not the tap store takes
  // it at once. Pairs within 16 cycles are listed, and the window is 1 to 3 cycles after the seed read start.
  localparam int NEAR_CYCLES = 16;

  longint seed_start [4][128];
  longint wb_request [4][128];
  bit     wb_first_before = 0;
  int     window_pairs = 0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 128; p++) begin
        seed_start[c][p] = -1000;
        wb_request[c][p] = -1000;
      end
    end
  end

  always @(negedge clk) begin
    bit wb_first;
    int profile;
    longint offset;

    for (int c = 0; c < 4; c++) begin
      if (seed_read[c]) begin
        profile = int'(seed_profiles[7 * c +: 7]);
        seed_start[c][profile] = cycle;
        offset = wb_request[c][profile] - cycle;
        if (offset >= -NEAR_CYCLES)
          $display("PROBE e5: channel %0d, profile %0d, seed read at cycle %0d, write-back requested at %0d, offset %0d, outside the window",
                   c, profile, cycle, wb_request[c][profile], offset);
      end
    end

    wb_first = wb_valid && wb_index == 2'd0;
    if (wb_first && !wb_first_before) begin
      profile = int'(wb_profile);
      wb_request[wb_channel][profile] = cycle;
      offset = cycle - seed_start[wb_channel][profile];
      if (offset >= 1 && offset <= 3) window_pairs++;
      if (offset <= NEAR_CYCLES)
        $display("PROBE e5: channel %0d, profile %0d, seed read at cycle %0d, write-back requested at %0d, offset +%0d, %s",
                 wb_channel, profile, seed_start[wb_channel][profile], cycle, offset,
                 offset >= 1 && offset <= 3 ? "in the window" : "outside the window");
    end
    wb_first_before = wb_first;
  end

  // REPORT
  string test_name;

  final begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (met[1] + met[2] + met[3] + met[4] > 0)
      $display("PROBE soft reset met write cycles 1 to 4: %0d %0d %0d %0d times, outside a write %0d times",
               met[1], met[2], met[3], met[4], met[0]);
    if (test_name == "workload" && last_job > first_job) begin
      $display("lane jobs in %0d of %0d cycles from the first job to the last", lane_cycles, last_job - first_job + 1);
      $display("FIGURE lane_busy_pct %0.1f", 100.0 * real'(lane_cycles) / real'(last_job - first_job + 1));
      for (int c = 0; c < 4; c++) begin
        $display("skid buffer %0d holds %0d words", c, SKID_WORDS);
        $display("FIGURE skid_max_fill_%0d %0d", c, skid_most[c]);
      end
      for (int c = 0; c < 4; c++) begin
        $display("burst buffer %0d holds %0d complex samples", c, RING_SAMPLES);
        $display("FIGURE burst_buffer_max_fill_%0d %0d", c, ring_most[c]);
      end
      $display("symbol FIFO holds %0d words", SYMBOL_WORDS);
      $display("FIGURE symbol_fifo_max_fill %0d", symbol_most);
    end

    // The counts case places four pairs in the window, one to three cycles apart. A retiming that
    // moves them out would let the stale-count fault of row E5 in the Hornsea-UBR design review
    // pass at the pins, so every pair must stay in.
    if (test_name == "profiles") begin
      $display("FIGURE e5_window_pairs %0d", window_pairs);
      if (window_pairs < 4) begin
        $display("PROBE e5 FAIL: %0d write-backs requested 1 to 3 cycles after a seed read of their profile, 4 needed",
                 window_pairs);
        $error("too few write-backs in the E5 window");
      end
    end
  end

endmodule

bind hornsea_ubr_tb hornsea_ubr_probes u_probes ();
