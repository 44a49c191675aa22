// Working and seed tap banks of the four channels, with the operand mux trees to the lanes.
module ubr_tap_file #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [3:0]             seed_valid,
    input  logic [3:0][1:0]        seed_index,
    input  logic [3:0][63:0]       seed_a,
    input  logic [3:0][63:0]       seed_b,
    input  logic [3:0]             seed_working,   // beat goes to the working bank
    input  logic [3:0]             bank_move,
    input  logic [1:0]             read_chan,
    input  logic [1:0]             read_step,
    output logic [LANES-1:0][31:0] lane_tap,
    input  logic                   write_valid,
    input  logic [1:0]             write_chan,
    input  logic [1:0]             write_step,
    input  logic [LANES-1:0][31:0] write_tap,
    input  logic [1:0]             wb_chan,
    input  logic [1:0]             wb_index,
    output logic [63:0]            wb_a,
    output logic [63:0]            wb_b
);

  localparam int TAPS = 12;

  logic [31:0] working [4][TAPS];
  logic [31:0] seed [4][TAPS];

  // BANK REGISTERS
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      localparam int BEAT = (tap < 8) ? tap / 2 : (tap - 4) / 2;
      localparam int HALF = tap % 2;
      localparam int LANE = tap % LANES;
      localparam int STEP = tap / LANES;

      logic [31:0] seed_word;
      logic        seed_hit;
      logic        lane_hit;
      logic        working_enable;
      logic        seed_enable;
      logic [31:0] working_next;
      logic        working_clk;
      logic        seed_clk;

      if (tap < 8) begin : g_word_a
        assign seed_word = seed_a[channel][32*HALF +: 32];
      end else begin : g_word_b
        assign seed_word = seed_b[channel][32*HALF +: 32];
      end

      assign seed_hit       = seed_valid[channel] && seed_index[channel] == 2'(BEAT);
      assign lane_hit       = write_valid && write_chan == 2'(channel) && write_step == 2'(STEP);
      assign working_enable = bank_move[channel] || (seed_hit && seed_working[channel]) || lane_hit;
      assign seed_enable    = seed_hit && !seed_working[channel];

      always_comb begin
        if (bank_move[channel]) begin
          working_next = seed[channel][tap];
        end else if (seed_hit && seed_working[channel]) begin
          working_next = seed_word;
        end else begin
          working_next = write_tap[LANE];
        end
      end

      ubr_clock_gate u_working_gate (
          .clk        (clk),
          .enable     (working_enable),
          .test_enable(scan_en),
          .gated_clk  (working_clk)
      );

      ubr_clock_gate u_seed_gate (
          .clk        (clk),
          .enable     (seed_enable),
          .test_enable(scan_en),
          .gated_clk  (seed_clk)
      );

      logic [31:0] working_register;
      logic [31:0] seed_register;

      always_ff @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
          working_register <= '0;
        end else begin
          working_register <= working_next;
        end
      end

      always_ff @(posedge seed_clk or negedge rst_n) begin
        if (!rst_n) begin
          seed_register <= '0;
        end else begin
          seed_register <= seed_word;
        end
      end

      assign working[channel][tap] = working_register;
      assign seed[channel][tap]    = seed_register;
    end
  end

  // LANE OPERAND MUXES
  // Lane l sees taps l, l + LANES, ... of every channel, so each tree has only 4 x ceil(12 / LANES) inputs.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      lane_tap[lane] = '0;
      for (int step = 0; step < 4; step++) begin
        if (lane + LANES * step < TAPS && read_step == 2'(step)) begin
          lane_tap[lane] = working[read_chan][lane + LANES * step];
        end
      end
    end
  end

  // WRITE-BACK WORDS
  always_comb begin
    wb_a = {working[wb_chan][{1'b0, wb_index, 1'b1}], working[wb_chan][{1'b0, wb_index, 1'b0}]};
    wb_b = '0;
    if (wb_index[1]) begin
      wb_b = {working[wb_chan][{1'b0, wb_index, 1'b1} + 4'd4], working[wb_chan][{1'b0, wb_index, 1'b0} + 4'd4]};
    end
  end

endmodule
