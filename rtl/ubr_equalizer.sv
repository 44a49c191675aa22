// Four-channel fractionally spaced equalizer with shared multiply-accumulate lanes.
module ubr_equalizer #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,               // core reset
    input  logic             dp_rst_n,            // data-path reset
    input  logic             scan_en,

    input  logic [3:0]       burst_start,
    input  logic [3:0][48:0] burst_info,
    input  logic [3:0]       seed_valid,
    input  logic [3:0][1:0]  seed_index,
    input  logic [3:0][63:0] seed_a,
    input  logic [3:0][63:0] seed_b,
    output logic [3:0]       seed_bank_full,

    input  logic [3:0][8:0]  avail,
    output logic [3:0][8:0]  used,
    output logic [3:0]       read_all,
    output logic [3:0]       burst_done,
    input  logic [3:0]       trunc,

    output logic             bb_rd_req,
    output logic [1:0]       bb_rd_chan,
    output logic [7:0]       bb_rd_addr,
    input  logic             bb_rd_gnt,
    input  logic [31:0]      bb_rd_data,
    input  logic             bb_rd_valid,

    output logic             wb_valid,
    output logic [1:0]       wb_chan,
    output logic [1:0]       wb_index,
    output logic [63:0]      wb_a,
    output logic [63:0]      wb_b,
    output logic [6:0]       wb_profile,
    input  logic             wb_ready,

    input  logic             commit_done,
    input  logic [1:0]       commit_chan,
    input  logic [6:0]       commit_prof,

    output logic             sym_wr,
    output logic [18:0]      sym_word,
    input  logic             sym_full,

    input  logic [2:0]       mu,
    input  logic [7:0]       train_thresh,
    input  logic [383:0]     preamble,

    output logic [3:0]       ev_untrained,
    output logic [3:0]       ev_sym_drop,
    input  logic             soft_reset_pending
);

  // INTERNAL WIRING
  logic [3:0]                    seed_working;
  logic [3:0]                    bank_move;
  logic                          tap_write;
  logic [1:0]                    tap_write_chan;
  logic [1:0]                    tap_write_step;
  logic [1:0]                    op_early;
  logic [3:0]                    window_shift;
  logic                          stage_write;
  logic [1:0]                    stage_chan;
  logic                          stage_entry;
  logic                          op_update;
  logic                          op_first;
  logic [1:0]                    op_chan;
  logic [1:0]                    op_step;
  logic                          sum_valid;
  logic [1:0]                    sum_chan;
  logic                          sum_training;
  logic                          sum_check;
  logic                          sum_final;
  logic                          sum_last;
  logic [2:0]                    sum_mod;
  logic [7:0]                    sum_preamble_index;
  logic                          result_valid;
  logic [1:0]                    result_chan;
  logic                          result_training;
  logic                          result_final;
  logic                          result_last;
  logic                          result_over;
  logic [15:0]                   result_soft;
  logic [31:0]                   error;
  logic [LANES-1:0][31:0]        lane_tap;
  logic [LANES-1:0][31:0]        lane_sample;
  logic [LANES-1:0][31:0]        tap_next;
  logic signed [LANES-1:0][35:0] partial_i;
  logic signed [LANES-1:0][35:0] partial_q;

  // CONTROL
  ubr_eq_control #(
      .LANES(LANES)
  ) u_control (
      .clk                (clk),
      .rst_n              (rst_n),
      .dp_rst_n           (dp_rst_n),
      .scan_en            (scan_en),
      .burst_start        (burst_start),
      .burst_info         (burst_info),
      .seed_valid         (seed_valid),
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
      .bb_rd_valid        (bb_rd_valid),
      .wb_valid           (wb_valid),
      .wb_chan            (wb_chan),
      .wb_index           (wb_index),
      .wb_profile         (wb_profile),
      .wb_ready           (wb_ready),
      .commit_done        (commit_done),
      .commit_chan        (commit_chan),
      .commit_prof        (commit_prof),
      .sym_wr             (sym_wr),
      .sym_word           (sym_word),
      .sym_full           (sym_full),
      .ev_untrained       (ev_untrained),
      .ev_sym_drop        (ev_sym_drop),
      .soft_reset_pending (soft_reset_pending),
      .seed_working       (seed_working),
      .bank_move          (bank_move),
      .tap_write          (tap_write),
      .tap_write_chan     (tap_write_chan),
      .tap_write_step     (tap_write_step),
      .op_early           (op_early),
      .window_shift       (window_shift),
      .stage_write        (stage_write),
      .stage_chan         (stage_chan),
      .stage_entry        (stage_entry),
      .op_update          (op_update),
      .op_first           (op_first),
      .op_chan            (op_chan),
      .op_step            (op_step),
      .sum_valid          (sum_valid),
      .sum_chan           (sum_chan),
      .sum_training       (sum_training),
      .sum_check          (sum_check),
      .sum_final          (sum_final),
      .sum_last           (sum_last),
      .sum_mod            (sum_mod),
      .sum_preamble_index (sum_preamble_index),
      .result_valid       (result_valid),
      .result_chan        (result_chan),
      .result_training    (result_training),
      .result_final       (result_final),
      .result_last        (result_last),
      .result_over        (result_over),
      .result_soft        (result_soft)
  );

  // TAP FILE
  ubr_tap_file #(
      .LANES(LANES)
  ) u_tap_file (
      .clk          (clk),
      .rst_n        (dp_rst_n),
      .scan_en      (scan_en),
      .seed_valid   (seed_valid),
      .seed_index   (seed_index),
      .seed_a       (seed_a),
      .seed_b       (seed_b),
      .seed_working (seed_working),
      .bank_move    (bank_move),
      .read_chan    (op_chan),
      .read_step    (op_step),
      .lane_tap     (lane_tap),
      .write_valid  (tap_write),
      .write_chan   (tap_write_chan),
      .write_step   (tap_write_step),
      .write_tap    (tap_next),
      .wb_chan      (wb_chan),
      .wb_index     (wb_index),
      .wb_a         (wb_a),
      .wb_b         (wb_b)
  );

  // WINDOW FILE
  ubr_window_file #(
      .LANES(LANES)
  ) u_window_file (
      .clk         (clk),
      .rst_n       (dp_rst_n),
      .scan_en     (scan_en),
      .shift       (window_shift),
      .stage_write (stage_write),
      .stage_chan  (stage_chan),
      .stage_entry (stage_entry),
      .stage_data  (bb_rd_data),
      .read_chan   (op_chan),
      .read_step   (op_step),
      .read_early  (op_early),
      .lane_sample (lane_sample)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ubr_lane u_lane (
        .clk       (clk),
        .rst_n     (dp_rst_n),
        .op_update (op_update),
        .op_first  (op_first),
        .tap       (lane_tap[lane]),
        .sample    (lane_sample[lane]),
        .error     (error),
        .mu        (mu),
        .partial_i (partial_i[lane]),
        .partial_q (partial_q[lane]),
        .tap_next  (tap_next[lane])
    );
  end

  // SLICER
  ubr_slicer #(
      .LANES(LANES)
  ) u_slicer (
      .clk                (clk),
      .rst_n              (dp_rst_n),
      .scan_en            (scan_en),
      .sum_valid          (sum_valid),
      .sum_chan           (sum_chan),
      .sum_training       (sum_training),
      .sum_check          (sum_check),
      .sum_final          (sum_final),
      .sum_last           (sum_last),
      .sum_mod            (sum_mod),
      .sum_preamble_index (sum_preamble_index),
      .partial_i          (partial_i),
      .partial_q          (partial_q),
      .preamble           (preamble),
      .train_thresh       (train_thresh),
      .error_chan         (op_chan),
      .error              (error),
      .result_valid       (result_valid),
      .result_chan        (result_chan),
      .result_training    (result_training),
      .result_final       (result_final),
      .result_last        (result_last),
      .result_over        (result_over),
      .result_soft        (result_soft)
  );

endmodule
