// Core-domain data path: channel split, interpolator, buffers, scheduler, tap store and equalizer.
module ubr_core #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          dp_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  // SAMPLE FIFO
  input  logic          smp_valid,
  input  logic [12:0]   smp_word,

  // DESCRIPTOR FIFO
  input  logic          desc_valid,
  input  logic [55:0]   desc_word,
  output logic          desc_pop,

  // SYMBOL FIFO
  output logic          sym_wr,
  output logic [18:0]   sym_word,
  input  logic          sym_full,

  // CONFIGURATION
  input  logic [3:0]    chan_en,
  input  logic [2:0]    mu,
  input  logic [7:0]    train_thresh,
  input  logic [383:0]  preamble,
  input  logic [3:0]    flush,

  // PROFILE COMMANDS AND STAGING
  input  logic          prof_go,
  input  logic          prof_fetch,
  input  logic [1:0]    prof_chan,
  input  logic [6:0]    prof_num,
  output logic          prof_busy,
  input  logic          stage_wr,
  input  logic [5:0]    stage_addr,
  input  logic [7:0]    stage_wdata,
  output logic [7:0]    stage_rdata,

  // EVENTS
  output logic [3:0]    ev_desc_drop,
  output logic [3:0]    ev_no_desc,
  output logic [3:0]    ev_overrun,
  output logic [3:0]    ev_sym_drop,
  output logic [3:0]    ev_untrained,
  output logic [3:0]    ev_overdue,
  output logic [31:0]   frame_cnt,
  output logic [31:0]   seed_lat_max,

  // SOFT RESET
  input  logic          soft_reset_pending,
  output logic          tapstore_busy,

  // BIST
  input  logic          bist_mode,
  input  logic [15:0]   bist_bus,
  output logic [11:0]   bist_fail
);

  // FRAME COUNTERS
  // Every frame counts, on a disabled channel and in soft reset too, so these
  // are cleared by chip reset alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cnt <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (smp_valid && smp_word[12] && smp_word[11:10] == 2'(c)) begin
          frame_cnt[8*c +: 8] <= frame_cnt[8*c +: 8] + 8'd1;
        end
      end
    end
  end

  // SCHEDULER
  logic         frame_accept;
  logic [3:0]   burst_start;
  logic [3:0]   eq_start;
  logic [3:0][48:0] burst_info;
  logic [3:0][8:0]  burst_base;
  logic [3:0]   slot_free;
  logic [3:0]   seed_bank_full;
  logic [3:0]   seed_go;
  logic [27:0]  seed_go_prof;
  logic [3:0]   seed_wait;
  logic [3:0]   chan_busy;
  logic [3:0]   seed_valid;
  logic [7:0]   seed_index;
  logic [255:0] seed_a;
  logic [255:0] seed_b;
  logic [3:0]   strobe_overrun;

  ubr_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .dp_rst_n       (dp_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_word[12]),
    .smp_tag        (smp_word[11:10]),
    .frame_cnt      (frame_cnt),
    .frame_accept   (frame_accept),
    .desc_valid     (desc_valid),
    .desc_word      (desc_word),
    .desc_pop       (desc_pop),
    .chan_en        (chan_en),
    .flush          (flush),
    .burst_start    (burst_start),
    .eq_start       (eq_start),
    .burst_info     (burst_info),
    .burst_base     (burst_base),
    .slot_free      (slot_free),
    .seed_bank_full (seed_bank_full),
    .seed_go        (seed_go),
    .seed_go_prof   (seed_go_prof),
    .seed_wait      (seed_wait),
    .chan_busy      (chan_busy),
    .seed_valid     (seed_valid),
    .seed_index     (seed_index),
    .ev_desc_drop   (ev_desc_drop),
    .ev_no_desc     (ev_no_desc),
    .ev_overdue     (ev_overdue),
    .ev_overrun     (strobe_overrun),
    .seed_lat_max   (seed_lat_max)
  );

  // INTERPOLATOR
  logic [111:0] seed_offset;
  logic [3:0]   burst_done;
  logic [35:0]  ring_release;
  logic [35:0]  ring_base;
  logic [35:0]  avail;
  logic [35:0]  used;
  logic [3:0]   read_all;
  logic [3:0]   trunc;
  logic [3:0]   buffer_overrun;
  logic         wr_valid;
  logic [1:0]   wr_chan;
  logic [7:0]   wr_addr;
  logic [31:0]  wr_data;

  // SEED TO THE INTERPOLATOR
  // The tap registers take each seed beat straight from the macro's read register, but the
  // interpolator keeps the offset word one cycle later, as it had it with a beat register. Taken a
  // cycle earlier, its first outputs moved and the workload ran over 22.5 cycles a symbol.
  logic [3:0] seed_valid_late;
  logic [7:0] seed_index_late;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      seed_valid_late <= '0;
      seed_index_late <= '0;
    end else begin
      seed_valid_late <= seed_valid;
      seed_index_late <= seed_index;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_offset
    logic offset_clk;

    ubr_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (seed_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        seed_offset[28*c +: 28] <= '0;
      end else begin
        seed_offset[28*c +: 28] <= seed_b[64*c +: 28];
      end
    end
  end

  ubr_farrow u_farrow (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_rst_n     (dp_rst_n),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .smp_valid    (smp_valid),
    .smp_word     (smp_word),
    .frame_accept (frame_accept),
    .burst_start  (burst_start),
    .burst_info   (burst_info),
    .burst_base   (burst_base),
    .slot_free    (slot_free),
    .seed_valid   (seed_valid_late),
    .seed_index   (seed_index_late),
    .seed_offset  (seed_offset),
    .burst_done   (burst_done),
    .ring_release (ring_release),
    .ring_used    (used),
    .ring_read_all (read_all),
    .ring_base    (ring_base),
    .avail        (avail),
    .trunc        (trunc),
    .ev_overrun   (buffer_overrun),
    .wr_valid     (wr_valid),
    .wr_chan      (wr_chan),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  // BURST BUFFER
  logic         bb_rd_req;
  logic [1:0]   bb_rd_chan;
  logic [7:0]   bb_rd_addr;
  logic         bb_rd_gnt;
  logic [31:0]  bb_rd_data;
  logic         bb_rd_valid;

  ubr_burst_buffer u_burst_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_rst_n     (dp_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .wr_valid     (wr_valid),
    .wr_chan      (wr_chan),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bb_rd_req    (bb_rd_req),
    .bb_rd_chan   (bb_rd_chan),
    .bb_rd_addr   (bb_rd_addr),
    .bb_rd_gnt    (bb_rd_gnt),
    .bb_rd_data   (bb_rd_data),
    .bb_rd_valid  (bb_rd_valid),
    .ring_base    (ring_base),
    .used         (used),
    .burst_done   (burst_done),
    .ring_release (ring_release),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail[3:0])
  );

  // TAP STORE
  logic         wb_valid;
  logic [1:0]   wb_chan;
  logic [1:0]   wb_index;
  logic [63:0]  wb_a;
  logic [63:0]  wb_b;
  logic [6:0]   wb_profile;
  logic         wb_ready;
  logic         commit_done;
  logic [1:0]   commit_chan;
  logic [6:0]   commit_prof;
  logic [7:0]   store_fail;

  ubr_tap_store u_tap_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .dp_rst_n           (dp_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist_mode          (bist_mode),
    .seed_go            (seed_go),
    .seed_go_prof       (seed_go_prof),
    .seed_wait          (seed_wait),
    .chan_busy          (chan_busy),
    .seed_valid         (seed_valid),
    .seed_index         (seed_index),
    .seed_a             (seed_a),
    .seed_b             (seed_b),
    .burst_done         (burst_done),
    .wb_valid           (wb_valid),
    .wb_chan            (wb_chan),
    .wb_index           (wb_index),
    .wb_a               (wb_a),
    .wb_b               (wb_b),
    .wb_profile         (wb_profile),
    .wb_ready           (wb_ready),
    .prof_go            (prof_go),
    .prof_fetch         (prof_fetch),
    .prof_chan          (prof_chan),
    .prof_num           (prof_num),
    .prof_busy          (prof_busy),
    .commit_done        (commit_done),
    .commit_chan        (commit_chan),
    .commit_prof        (commit_prof),
    .stage_wr           (stage_wr),
    .stage_addr         (stage_addr),
    .stage_wdata        (stage_wdata),
    .stage_rdata        (stage_rdata),
    .soft_reset_pending (soft_reset_pending),
    .tapstore_busy      (tapstore_busy),
    .bist_bus           (bist_bus),
    .bist_fail          (store_fail)
  );

  assign bist_fail[11:4] = store_fail;

  // EQUALIZER
  ubr_equalizer #(
    .LANES (LANES)
  ) u_equalizer (
    .clk                (clk),
    .rst_n              (rst_n),
    .dp_rst_n           (dp_rst_n),
    .scan_en            (scan_en),
    .burst_start        (eq_start),
    .burst_info         (burst_info),
    .seed_valid         (seed_valid),
    .seed_index         (seed_index),
    .seed_a             (seed_a),
    .seed_b             (seed_b),
    .seed_bank_full     (seed_bank_full),
    .avail              (avail),
    .used               (used),
    .read_all           (read_all),
    .burst_done         (burst_done),
    .trunc              (trunc),
    .bb_rd_req          (bb_rd_req),
    .bb_rd_chan         (bb_rd_chan),
    .bb_rd_addr         (bb_rd_addr),
    .bb_rd_gnt          (bb_rd_gnt),
    .bb_rd_data         (bb_rd_data),
    .bb_rd_valid        (bb_rd_valid),
    .wb_valid           (wb_valid),
    .wb_chan            (wb_chan),
    .wb_index           (wb_index),
    .wb_a               (wb_a),
    .wb_b               (wb_b),
    .wb_profile         (wb_profile),
    .wb_ready           (wb_ready),
    .commit_done        (commit_done),
    .commit_chan        (commit_chan),
    .commit_prof        (commit_prof),
    .sym_wr             (sym_wr),
    .sym_word           (sym_word),
    .sym_full           (sym_full),
    .mu                 (mu),
    .train_thresh       (train_thresh),
    .preamble           (preamble),
    .soft_reset_pending (soft_reset_pending),
    .ev_untrained       (ev_untrained),
    .ev_sym_drop        (ev_sym_drop)
  );

  // OVERRUN EVENTS
  // A dropped strobe and a truncation can land on one channel in one cycle;
  // the second is paid out a cycle later.
  logic [1:0] overrun_owed [4];
  logic [1:0] overrun_total [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      overrun_total[c] = overrun_owed[c] + {1'b0, strobe_overrun[c]} + {1'b0, buffer_overrun[c]};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ev_overrun <= '0;
      for (int c = 0; c < 4; c++) begin
        overrun_owed[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        ev_overrun[c] <= overrun_total[c] != 2'd0;
        overrun_owed[c] <= (overrun_total[c] != 2'd0) ? overrun_total[c] - 2'd1 : overrun_total[c];
      end
    end
  end

endmodule
