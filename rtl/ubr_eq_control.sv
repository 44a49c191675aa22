// Burst sequencing, job scheduling and sample supply of the equalizer.
module ubr_eq_control #(
    parameter int LANES = 4
) (
    input  logic            clk,
    input  logic            rst_n,       // core reset, kept through soft reset
    input  logic            dp_rst_n,
    input  logic            scan_en,
    input  logic [3:0]      burst_start,
    input  logic [3:0][48:0] burst_info,
    input  logic [3:0]      seed_valid,
    output logic [3:0]      seed_bank_full,
    input  logic [3:0][8:0] avail,
    output logic [3:0][8:0] used,
    output logic [3:0]      read_all,
    output logic [3:0]      burst_done,
    input  logic [3:0]      trunc,
    output logic            bb_rd_req,
    output logic [1:0]      bb_rd_chan,
    output logic [7:0]      bb_rd_addr,
    input  logic            bb_rd_gnt,
    input  logic            bb_rd_valid,
    output logic            wb_valid,
    output logic [1:0]      wb_chan,
    output logic [1:0]      wb_index,
    output logic [6:0]      wb_profile,
    input  logic            wb_ready,
    input  logic            commit_done,
    input  logic [1:0]      commit_chan,
    input  logic [6:0]      commit_prof,
    output logic            sym_wr,
    output logic [18:0]     sym_word,
    input  logic            sym_full,
    output logic [3:0]      ev_untrained,
    output logic [3:0]      ev_sym_drop,
    input  logic            soft_reset_pending,
    output logic [3:0]      seed_working,
    output logic [3:0]      bank_move,
    output logic            tap_write,
    output logic [1:0]      tap_write_chan,
    output logic [1:0]      tap_write_step,
    output logic [1:0]      op_early,
    output logic [3:0]      window_shift,
    output logic            stage_write,
    output logic [1:0]      stage_chan,
    output logic            stage_entry,
    output logic            op_update,
    output logic            op_first,
    output logic [1:0]      op_chan,
    output logic [1:0]      op_step,
    output logic            sum_valid,
    output logic [1:0]      sum_chan,
    output logic            sum_training,
    output logic            sum_check,
    output logic            sum_final,
    output logic            sum_last,
    output logic [2:0]      sum_mod,
    output logic [7:0]      sum_preamble_index,
    input  logic            result_valid,
    input  logic [1:0]      result_chan,
    input  logic            result_training,
    input  logic            result_final,
    input  logic            result_last,
    input  logic            result_over,
    input  logic [15:0]     result_soft
);

  localparam int STEPS = (12 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_STEP = 2'(STEPS - 1);

  // Cycles from an update's issue until its taps can be read by a filter job.
  localparam logic [2:0] TAP_HOLD = 3'd4;

  // Cycles after burst_done before avail is taken to describe the next burst.
  localparam logic [1:0] AVAIL_GUARD = 2'd3;

  // Cycles after a truncation before avail is taken as final.
  localparam logic [2:0] TRUNC_SETTLE = 3'd7;

  // JOB PIPELINE
  typedef struct packed {
    logic       valid;
    logic       update;
    logic [1:0] chan;
    logic [1:0] step;
    logic       training;
    logic       check;
    logic       final_training;
    logic       last;
    logic [2:0] modulation;
    logic [7:0] preamble_index;
    logic [1:0] early;            // symbol 0, 1 or 2 of its burst, else 3
  } job_t;

  job_t op;
  job_t delay_1;
  job_t delay_2;
  job_t delay_3;
  job_t delay_4;

  // BURST STATE
  logic [3:0]  current_active;
  logic [2:0]  current_beats [4];
  logic [3:0]  current_committed;
  logic [6:0]  current_profile [4];
  logic [2:0]  current_mod [4];
  logic [7:0]  current_offset [4];
  logic [6:0]  current_preamble [4];
  logic [16:0] current_last [4];      // K - 1
  logic [17:0] current_total [4];     // 2K + 4 samples
  logic [7:0]  current_base [4];

  logic [3:0]  pending_valid;
  logic [48:0] pending_info [4];
  logic [2:0]  pending_beats [4];
  logic [3:0]  pending_committed;

  logic [3:0]  keep_allowed;
  logic [6:0]  last_profile [4];
  logic [3:0]  wb_pending;

  // SYMBOL AND SAMPLE STATE
  logic [16:0] symbol_next [4];
  logic [17:0] fetched [4];
  logic [1:0]  staged [4];
  logic [1:0]  outstanding [4];
  logic [1:0]  primed [4];   // sample shifts since the burst start, 0 to 3
  logic [3:0]  window_ready;
  logic [3:0]  window_free;
  logic [3:0]  ahead;        // sample supply has passed on to the pending burst
  logic [2:0]  in_flight [4];
  logic [3:0]  error_ready;
  logic [2:0]  hold [4];
  logic [1:0]  guard [4];
  logic [8:0]  avail_seen [4];

  logic [3:0]  untrained;
  logic [3:0]  trunc_current;
  logic [3:0]  trunc_next;
  logic [2:0]  settle [4];
  logic [3:0]  dropping;
  logic [3:0]  open_live;        // payload output of the current burst has begun
  logic [3:0]  open_burst;       // core reset only, so that a cut by soft reset still gets its filler
  logic [3:0]  filler_pending;
  logic        running;

  // READ PIPELINE
  logic [1:0] read_tag_chan_1;
  logic [1:0] read_tag_chan_2;
  logic [1:0] read_tag_chan_3;

  // WRITE-BACK ENGINE
  logic       wb_busy;
  logic [1:0] wb_channel;
  logic [1:0] wb_beat;

  // SELECTION SIGNALS
  logic [3:0] idle;
  logic [3:0] start_direct;
  logic [3:0] start_pending;
  logic [3:0] move_now;
  logic [3:0] keep_now;
  logic [3:0] start_now;
  logic [3:0] beat_current;
  logic [3:0] beat_pending;
  logic [3:0] consume_now;
  logic [3:0] supply_on;
  logic [3:0] supply_keep;
  logic [3:0] handoff;
  logic [3:0] shift_wanted;
  logic [3:0] shift_now;
  logic [3:0] ready_soon;
  logic [3:0] read_want;
  logic [3:0] in_pipe;
  logic [3:0] quiet;
  logic [3:0] end_normal;
  logic [3:0] end_trunc;
  logic [3:0] end_now;
  logic [3:0] eligible;
  logic [3:0] trunc_to_current;
  logic [3:0] trunc_to_next;
  logic [3:0] update_ready;
  logic [1:0] update_early [4];
  logic [3:0] filter_ready;
  logic [3:0] issue_filter;
  logic [3:0] issue_update;
  logic [3:0] read_grant;
  logic [3:0] read_return;
  logic [3:0] result_here;
  logic [3:0] symbol_written;
  logic [3:0] symbol_dropped;
  logic [3:0] filler_written;
  logic [3:0] wb_finish;
  logic [3:0] commit_here;
  logic [3:0] commit_current;
  job_t       job_current [4];

  logic [7:0] supply_base [4];
  logic [17:0] pending_total [4];   // 2K + 4 samples
  logic       slot_free;
  logic [1:0] filter_pointer;
  logic [1:0] read_pointer;
  logic [3:0] beat_to_seed;
  logic       result_symbol;
  logic       result_write;
  logic       filler_go;
  logic [1:0] filler_chan;
  logic [1:0] read_pick;
  logic       read_any;
  logic [1:0] wb_pick;
  logic       wb_start;

  assign slot_free = !op.valid || op.step == LAST_STEP;

  // SEED DESTINATION
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (burst_start[c]) begin
        beat_to_seed[c] = !idle[c];
      end else begin
        beat_to_seed[c] = pending_valid[c];
      end
    end
  end

  assign seed_working = ~beat_to_seed;

  // PER-CHANNEL DECISIONS
  for (genvar channel = 0; channel < 4; channel++) begin : g_decide
    logic [8:0]  avail_left;
    logic [17:0] avail_total;
    logic [6:0]  pending_profile;
    logic        payload;
    logic        input_complete;
    logic [16:0] symbol;
    logic [17:0] check_from;
    logic [17:0] supply_total;
    logic        window_held;

    assign symbol          = symbol_next[channel];
    assign pending_profile = pending_info[channel][48:42];
    assign avail_left      = avail_seen[channel] - fetched[channel][8:0];
    assign avail_total     = fetched[channel] + 18'(avail_left);
    assign input_complete  = ahead[channel] || avail_total == current_total[channel];
    assign payload         = symbol >= 17'(current_preamble[channel]);
    assign check_from      = 18'(symbol) + 18'd8;

    assign idle[channel]          = !current_active[channel] && !wb_pending[channel] && !pending_valid[channel];
    assign start_direct[channel]  = burst_start[channel] && idle[channel];
    assign start_pending[channel] = burst_start[channel] && !idle[channel];
    assign move_now[channel]      = !current_active[channel] && !wb_pending[channel] && pending_valid[channel]
                                    && pending_beats[channel] == 3'd4;
    assign keep_now[channel]      = keep_allowed[channel] && pending_profile == last_profile[channel];
    assign start_now[channel]     = start_direct[channel] || move_now[channel];
    assign bank_move[channel]     = move_now[channel] && !keep_now[channel];

    assign beat_current[channel]  = seed_valid[channel] && !beat_to_seed[channel];
    assign beat_pending[channel]  = seed_valid[channel] && beat_to_seed[channel];
    assign commit_here[channel]   = commit_done && commit_chan == 2'(channel);
    assign commit_current[channel] = commit_here[channel] && current_active[channel]
                                     && commit_prof == current_profile[channel] && current_beats[channel] != 3'd0;

    // Sample supply
    // Once the last sample of a burst is shifted in, the supply moves on to the pending burst. That burst's
    // samples are staged while the last job waits, and its window is primed while the last job drains and
    // the write-back runs, so its first job can issue in the cycle after its start.
    assign pending_total[channel] = {17'(pending_info[channel][30:24]) + 17'(pending_info[channel][23:8]), 1'b0}
                                    + 18'd4;
    assign supply_total           = ahead[channel] ? pending_total[channel] : current_total[channel];
    assign supply_base[channel]   = ahead[channel] ? pending_info[channel][7:0] : current_base[channel];
    assign supply_on[channel]     = ahead[channel] ? pending_valid[channel] : current_active[channel];
    assign supply_keep[channel]   = move_now[channel] && ahead[channel];
    assign handoff[channel]       = shift_now[channel] && !ahead[channel]
                                    && fetched[channel] == current_total[channel] && outstanding[channel] == 2'd0
                                    && payload && !trunc_current[channel];
    // The last job reads the window until its last step. A burst whose last symbol trains is not
    // passed on early, because its update job reads the window as well.
    assign window_held            = ahead[channel]
                                    && (symbol != 17'(current_last[channel] + 17'd1)
                                        || (op.valid && op.chan == 2'(channel) && op.step != LAST_STEP));

    // Window use
    assign consume_now[channel]  = op.valid && op.chan == 2'(channel) && op.step == LAST_STEP
                                   && (op.update || !op.training);
    // A burst starts with three shifts of its first samples. The lanes read the window positions that
    // still hold the burst before as zeros.
    assign shift_wanted[channel] = supply_on[channel]
                                   && (primed[channel] != 2'd3
                                       || (!ahead[channel] && (window_free[channel] || consume_now[channel])
                                           && symbol != 17'(current_last[channel] + 17'd1)));
    assign shift_now[channel]    = shift_wanted[channel] && !window_held && staged[channel] == 2'd2;
    assign window_shift[channel] = shift_now[channel];
    assign ready_soon[channel]   = window_ready[channel] || (shift_now[channel] && primed[channel] >= 2'd2);

    // Sample reads
    assign read_want[channel] = supply_on[channel] && guard[channel] == 2'd0
                                && fetched[channel] != supply_total && avail_left != 9'd0
                                && ({1'b0, staged[channel]} + {1'b0, outstanding[channel]} < 3'd2
                                    || shift_now[channel]);

    // Drain and end
    assign in_pipe[channel] = (op.valid && op.chan == 2'(channel)) || (delay_1.valid && delay_1.chan == 2'(channel))
                              || (delay_2.valid && delay_2.chan == 2'(channel))
                              || (delay_3.valid && delay_3.chan == 2'(channel))
                              || (delay_4.valid && delay_4.chan == 2'(channel));
    assign quiet[channel]   = in_flight[channel] == 3'd0 && !error_ready[channel] && hold[channel] == 3'd0
                              && !in_pipe[channel] && (outstanding[channel] == 2'd0 || ahead[channel]);
    assign end_normal[channel] = current_active[channel] && current_beats[channel] == 3'd4 && quiet[channel]
                                 && symbol == 17'(current_last[channel] + 17'd1);
    assign end_trunc[channel]  = current_active[channel] && current_beats[channel] == 3'd4 && quiet[channel]
                                 && trunc_current[channel] && settle[channel] == 3'd0 && !window_ready[channel]
                                 && !shift_now[channel] && avail_left == 9'd0;
    assign end_now[channel]    = end_normal[channel] || end_trunc[channel];
    // A commit that lands in the burst's last cycle counts as well.
    assign eligible[channel]   = current_preamble[channel] != 7'd0 && !untrained[channel]
                                 && !trunc_current[channel] && !dropping[channel] && !current_committed[channel]
                                 && !commit_current[channel];

    // Truncation belongs to the oldest burst whose input is still arriving.
    assign trunc_to_current[channel] = trunc[channel] && current_active[channel] && !input_complete;
    assign trunc_to_next[channel]    = trunc[channel] && !trunc_to_current[channel]
                                       && (pending_valid[channel] || burst_start[channel]);

    // Job readiness
    // An update follows its own filter job, so it belongs to the symbol before symbol_next.
    assign update_early[channel] = (symbol < 17'd4) ? 2'(symbol - 17'd1) : 2'd3;
    assign update_ready[channel] = error_ready[channel]
                                   || (result_valid && result_training && result_chan == 2'(channel));
    assign filter_ready[channel] = current_active[channel] && current_beats[channel] == 3'd4
                                   && !(ahead[channel] && symbol == 17'(current_last[channel] + 17'd1))
                                   && ready_soon[channel] && hold[channel] == 3'd0
                                   && !(payload && filler_pending[channel] && !dropping[channel]);

    always_comb begin
      job_current[channel]                = '0;
      job_current[channel].valid          = 1'b1;
      job_current[channel].chan           = 2'(channel);
      job_current[channel].training       = !payload;
      job_current[channel].check          = check_from >= 18'(current_preamble[channel]);
      job_current[channel].final_training = 17'(symbol + 17'd1) == 17'(current_preamble[channel]);
      job_current[channel].last           = symbol == current_last[channel];
      job_current[channel].modulation     = current_mod[channel];
      job_current[channel].preamble_index = current_offset[channel] + symbol[7:0];
      job_current[channel].early          = (symbol < 17'd3) ? symbol[1:0] : 2'd3;
    end
  end

  // JOB SELECTION
  // Updates go first because each one unblocks its channel's next symbol.
  always_comb begin
    issue_filter = '0;
    issue_update = '0;
    if (slot_free) begin
      if (|update_ready) begin
        for (int channel = 3; channel >= 0; channel--) begin
          if (update_ready[channel]) begin
            issue_update = 4'b0001 << channel;
          end
        end
      end else begin
        for (int offset = 3; offset >= 0; offset--) begin
          if (filter_ready[2'(filter_pointer + 2'(offset))]) begin
            issue_filter = 4'b0001 << (2'(filter_pointer + 2'(offset)));
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      op             <= '0;
      filter_pointer <= '0;
    end else if (slot_free) begin
      op <= '0;
      for (int channel = 0; channel < 4; channel++) begin
        if (issue_filter[channel]) begin
          op             <= job_current[channel];
          filter_pointer <= 2'(channel + 1);
        end
        if (issue_update[channel]) begin
          op.valid  <= 1'b1;
          op.update <= 1'b1;
          op.chan   <= 2'(channel);
          op.early  <= update_early[channel];
        end
      end
    end else begin
      op.step <= op.step + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      delay_1 <= '0;
      delay_2 <= '0;
      delay_3 <= '0;
      delay_4 <= '0;
    end else begin
      delay_1 <= op;
      delay_2 <= delay_1;
      delay_3 <= delay_2;
      delay_4 <= delay_3;
    end
  end

  assign op_update = op.update;
  assign op_first  = op.step == 2'd0;
  assign op_chan   = op.chan;
  assign op_step   = op.step;
  assign op_early  = op.early;

  assign tap_write      = delay_4.valid && delay_4.update;
  assign tap_write_chan = delay_4.chan;
  assign tap_write_step = delay_4.step;

  assign sum_valid          = delay_4.valid && !delay_4.update && delay_4.step == LAST_STEP;
  assign sum_chan           = delay_4.chan;
  assign sum_training       = delay_4.training;
  assign sum_check          = delay_4.check;
  assign sum_final          = delay_4.final_training;
  assign sum_last           = delay_4.last;
  assign sum_mod            = delay_4.modulation;
  assign sum_preamble_index = delay_4.preamble_index;

  // SAMPLE READS
  always_comb begin
    read_pick = read_pointer;
    read_any  = |read_want;
    for (int offset = 3; offset >= 0; offset--) begin
      if (read_want[2'(read_pointer + 2'(offset))]) begin
        read_pick = 2'(read_pointer + 2'(offset));
      end
    end
  end

  assign bb_rd_req  = read_any;
  assign bb_rd_chan = read_pick;
  assign bb_rd_addr = supply_base[read_pick] + fetched[read_pick][7:0];
  assign read_grant = (read_any && bb_rd_gnt) ? (4'b0001 << read_pick) : 4'b0000;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_pointer     <= '0;
      read_tag_chan_1  <= '0;
      read_tag_chan_2  <= '0;
      read_tag_chan_3  <= '0;
    end else begin
      read_tag_chan_1  <= read_pick;
      read_tag_chan_2  <= read_tag_chan_1;
      read_tag_chan_3  <= read_tag_chan_2;
      if (read_any && bb_rd_gnt) begin
        read_pointer <= read_pick + 2'd1;
      end
    end
  end

  assign read_return = bb_rd_valid ? (4'b0001 << read_tag_chan_3) : 4'b0000;
  assign stage_write = bb_rd_valid;
  assign stage_chan  = read_tag_chan_3;
  assign stage_entry = staged[read_tag_chan_3][0];

  // SYMBOL OUTPUT
  assign result_symbol = result_valid && !result_training;
  assign result_write  = result_symbol && !dropping[result_chan] && !sym_full;

  always_comb begin
    filler_chan = '0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (filler_pending[channel]) begin
        filler_chan = 2'(channel);
      end
    end
  end

  assign filler_go = running && |filler_pending && !sym_full && !(result_symbol && !dropping[result_chan]);
  assign sym_wr    = result_write || filler_go;
  assign sym_word  = result_write ? {result_last, result_chan, result_soft} : {1'b1, filler_chan, 16'h8080};

  for (genvar channel = 0; channel < 4; channel++) begin : g_output
    assign result_here[channel]    = result_valid && result_chan == 2'(channel);
    assign symbol_written[channel] = result_write && result_chan == 2'(channel);
    assign symbol_dropped[channel] = result_symbol && result_chan == 2'(channel) && !dropping[channel] && sym_full;
    assign filler_written[channel] = filler_go && filler_chan == 2'(channel);
    assign filler_pending[channel] = open_burst[channel] && !open_live[channel];
  end

  // OPEN BURSTS
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_open
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        open_burst[channel] <= 1'b0;
      end else if (filler_written[channel] || (symbol_written[channel] && result_last)) begin
        open_burst[channel] <= 1'b0;
      end else if (symbol_written[channel]) begin
        open_burst[channel] <= 1'b1;
      end
    end
  end

  // WRITE-BACK
  always_comb begin
    wb_pick = '0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (wb_pending[channel]) begin
        wb_pick = 2'(channel);
      end
    end
  end

  assign wb_start = !wb_busy && !soft_reset_pending && |wb_pending;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wb_busy    <= 1'b0;
      wb_channel <= '0;
      wb_beat    <= '0;
    end else if (wb_start) begin
      wb_busy    <= 1'b1;
      wb_channel <= wb_pick;
      wb_beat    <= '0;
    end else if (wb_busy && wb_ready) begin
      wb_beat <= wb_beat + 2'd1;
      if (wb_beat == 2'd3) begin
        wb_busy <= 1'b0;
      end
    end
  end

  assign wb_valid   = wb_busy;
  assign wb_chan    = wb_channel;
  assign wb_index   = wb_beat;
  assign wb_profile = last_profile[wb_channel];
  assign wb_finish  = (wb_busy && wb_ready && wb_beat == 2'd3) ? (4'b0001 << wb_channel) : 4'b0000;

  // PER-CHANNEL STATE
  for (genvar channel = 0; channel < 4; channel++) begin : g_state
    logic [48:0] start_info;
    logic [16:0] start_symbols;

    assign start_info    = move_now[channel] ? pending_info[channel] : burst_info[channel];
    assign start_symbols = 17'(start_info[30:24]) + 17'(start_info[23:8]);

    // Burst sequencing
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        current_active[channel]    <= 1'b0;
        current_beats[channel]     <= '0;
        current_committed[channel] <= 1'b0;
        pending_valid[channel]     <= 1'b0;
        pending_beats[channel]     <= '0;
        pending_committed[channel] <= 1'b0;
        keep_allowed[channel]      <= 1'b0;
        wb_pending[channel]        <= 1'b0;
        burst_done[channel]        <= 1'b0;
      end else begin
        burst_done[channel] <= handoff[channel] || (end_now[channel] && !ahead[channel]);

        if (beat_current[channel]) begin
          current_beats[channel] <= current_beats[channel] + 3'd1;
        end

        if (beat_pending[channel]) begin
          pending_beats[channel] <= pending_beats[channel] + 3'd1;
        end

        if (commit_current[channel]) begin
          current_committed[channel] <= 1'b1;
        end

        if (commit_here[channel] && pending_valid[channel] && commit_prof == pending_info[channel][48:42]
            && pending_beats[channel] != 3'd0) begin
          pending_committed[channel] <= 1'b1;
        end

        if (commit_here[channel] && commit_prof == last_profile[channel]) begin
          keep_allowed[channel] <= 1'b0;
        end

        if (end_now[channel]) begin
          current_active[channel] <= 1'b0;
          wb_pending[channel]     <= eligible[channel];
          keep_allowed[channel]   <= eligible[channel];
        end

        if (wb_finish[channel]) begin
          wb_pending[channel] <= 1'b0;
        end

        if (start_now[channel]) begin
          current_active[channel]    <= 1'b1;
          current_beats[channel]     <= move_now[channel] ? 3'd4 : 3'(beat_current[channel]);
          current_committed[channel] <= move_now[channel] && pending_committed[channel];
          if (start_direct[channel]) begin
            keep_allowed[channel] <= 1'b0;
          end
        end

        if (move_now[channel]) begin
          pending_valid[channel] <= 1'b0;
        end

        if (start_pending[channel]) begin
          pending_valid[channel]     <= 1'b1;
          pending_beats[channel]     <= 3'(beat_pending[channel]);
          pending_committed[channel] <= 1'b0;
        end
      end
    end

    // Burst fields
    logic burst_clk;
    logic pending_clk;
    logic profile_clk;

    ubr_clock_gate u_burst_gate (
        .clk        (clk),
        .enable     (start_now[channel]),
        .test_enable(scan_en),
        .gated_clk  (burst_clk)
    );

    ubr_clock_gate u_pending_gate (
        .clk        (clk),
        .enable     (start_pending[channel]),
        .test_enable(scan_en),
        .gated_clk  (pending_clk)
    );

    ubr_clock_gate u_profile_gate (
        .clk        (clk),
        .enable     (end_now[channel]),
        .test_enable(scan_en),
        .gated_clk  (profile_clk)
    );

    always_ff @(posedge burst_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        current_profile[channel]  <= '0;
        current_mod[channel]      <= '0;
        current_offset[channel]   <= '0;
        current_preamble[channel] <= '0;
        current_last[channel]     <= '0;
        current_total[channel]    <= '0;
        current_base[channel]     <= '0;
      end else begin
        current_profile[channel]  <= start_info[48:42];
        current_mod[channel]      <= start_info[41:39];
        current_offset[channel]   <= start_info[38:31];
        current_preamble[channel] <= start_info[30:24];
        current_last[channel]     <= start_symbols - 17'd1;
        current_total[channel]    <= {start_symbols, 1'b0} + 18'd4;
        current_base[channel]     <= start_info[7:0];
      end
    end

    always_ff @(posedge pending_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        pending_info[channel] <= '0;
      end else begin
        pending_info[channel] <= burst_info[channel];
      end
    end

    always_ff @(posedge profile_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        last_profile[channel] <= '0;
      end else begin
        last_profile[channel] <= current_profile[channel];
      end
    end

    // Sample supply and window
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        staged[channel]       <= '0;
        outstanding[channel]  <= '0;
        primed[channel]       <= '0;
        window_ready[channel] <= 1'b0;
        window_free[channel]  <= 1'b0;
        ahead[channel]        <= 1'b0;
        guard[channel]        <= '0;
        avail_seen[channel]   <= '0;
      end else begin
        avail_seen[channel] <= avail[channel];

        if (guard[channel] != 2'd0) begin
          guard[channel] <= guard[channel] - 2'd1;
        end

        case ({read_grant[channel], read_return[channel]})
          2'b10:   outstanding[channel] <= outstanding[channel] + 2'd1;
          2'b01:   outstanding[channel] <= outstanding[channel] - 2'd1;
          default: outstanding[channel] <= outstanding[channel];
        endcase

        if (read_return[channel]) begin
          staged[channel] <= staged[channel] + 2'd1;
        end

        if (consume_now[channel] && !shift_now[channel]
            && symbol_next[channel] != 17'(current_last[channel] + 17'd1)) begin
          window_free[channel] <= 1'b1;
        end

        if (shift_now[channel]) begin
          staged[channel] <= '0;
          if (primed[channel] != 2'd3) begin
            primed[channel] <= primed[channel] + 2'd1;
          end
          if (primed[channel] >= 2'd2) begin
            window_ready[channel] <= 1'b1;
            window_free[channel]  <= 1'b0;
          end
        end

        if (issue_filter[channel]) begin
          window_ready[channel] <= 1'b0;
        end

        // Hold used through the burst_done cycle so that it still describes the finished burst.
        if (burst_done[channel]) begin
          guard[channel] <= AVAIL_GUARD;
        end

        if (handoff[channel]) begin
          ahead[channel]       <= 1'b1;
          primed[channel]      <= '0;
          window_free[channel] <= 1'b0;
        end

        if (start_now[channel]) begin
          ahead[channel] <= 1'b0;
        end

        if (start_now[channel] && !supply_keep[channel]) begin
          staged[channel]       <= '0;
          primed[channel]       <= '0;
          window_ready[channel] <= 1'b0;
          window_free[channel]  <= 1'b0;
        end
      end
    end

    // Read position
    logic fetch_clk;

    ubr_clock_gate u_fetch_gate (
        .clk        (clk),
        .enable     (read_grant[channel] || burst_done[channel] || (start_now[channel] && !supply_keep[channel])),
        .test_enable(scan_en),
        .gated_clk  (fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        fetched[channel] <= '0;
      end else if (burst_done[channel] || (start_now[channel] && !supply_keep[channel])) begin
        fetched[channel] <= '0;
      end else begin
        fetched[channel] <= fetched[channel] + 18'd1;
      end
    end

    // Symbols, training and output
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        in_flight[channel]      <= '0;
        error_ready[channel]    <= 1'b0;
        hold[channel]           <= '0;
        untrained[channel]      <= 1'b0;
        trunc_current[channel]  <= 1'b0;
        trunc_next[channel]     <= 1'b0;
        settle[channel]         <= '0;
        dropping[channel]       <= 1'b0;
        open_live[channel]      <= 1'b0;
        ev_untrained[channel]   <= 1'b0;
        ev_sym_drop[channel]    <= 1'b0;
      end else begin
        ev_untrained[channel] <= 1'b0;
        ev_sym_drop[channel]  <= 1'b0;

        if (hold[channel] != 3'd0) begin
          hold[channel] <= hold[channel] - 3'd1;
        end

        if (settle[channel] != 3'd0) begin
          settle[channel] <= settle[channel] - 3'd1;
        end

        case ({issue_filter[channel], result_here[channel]})
          2'b10:   in_flight[channel] <= in_flight[channel] + 3'd1;
          2'b01:   in_flight[channel] <= in_flight[channel] - 3'd1;
          default: in_flight[channel] <= in_flight[channel];
        endcase

        if (result_here[channel] && result_training) begin
          error_ready[channel] <= 1'b1;
          untrained[channel]   <= untrained[channel] || result_over;
          if (result_final) begin
            ev_untrained[channel] <= untrained[channel] || result_over;
          end
        end

        if (issue_update[channel]) begin
          error_ready[channel] <= 1'b0;
          hold[channel]        <= TAP_HOLD;
        end

        if (symbol_written[channel]) begin
          open_live[channel] <= !result_last;
        end

        if (symbol_dropped[channel]) begin
          dropping[channel]    <= 1'b1;
          open_live[channel]   <= 1'b0;
          ev_sym_drop[channel] <= 1'b1;
        end

        if (trunc_to_current[channel]) begin
          trunc_current[channel] <= 1'b1;
          settle[channel]        <= TRUNC_SETTLE;
        end

        if (trunc_to_next[channel]) begin
          trunc_next[channel] <= 1'b1;
        end

        if (end_now[channel]) begin
          open_live[channel] <= 1'b0;
        end

        if (start_now[channel]) begin
          in_flight[channel]     <= '0;
          error_ready[channel]   <= 1'b0;
          hold[channel]          <= '0;
          untrained[channel]     <= 1'b0;
          dropping[channel]      <= 1'b0;
          trunc_current[channel] <= move_now[channel] && (trunc_next[channel] || trunc_to_next[channel]);
          trunc_next[channel]    <= 1'b0;
          settle[channel]        <= TRUNC_SETTLE;
        end
      end
    end

    // Symbol count
    logic symbol_clk;

    ubr_clock_gate u_symbol_gate (
        .clk        (clk),
        .enable     (issue_filter[channel] || start_now[channel]),
        .test_enable(scan_en),
        .gated_clk  (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        symbol_next[channel] <= '0;
      end else if (start_now[channel]) begin
        symbol_next[channel] <= '0;
      end else begin
        symbol_next[channel] <= symbol_next[channel] + 17'd1;
      end
    end

    assign seed_bank_full[channel] = pending_valid[channel];
    assign used[channel]           = fetched[channel][8:0];
    assign read_all[channel]       = ahead[channel] ? pending_valid[channel] && fetched[channel] == pending_total[channel]
                                                    : current_active[channel] && fetched[channel] == current_total[channel];
  end

endmodule
