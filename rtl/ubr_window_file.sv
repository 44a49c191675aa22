// Sample windows of the four channels, with their staging pairs and the mux trees to the lanes.
module ubr_window_file #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [3:0]             shift,
    input  logic                   stage_write,
    input  logic [1:0]             stage_chan,
    input  logic                   stage_entry,
    input  logic [31:0]            stage_data,
    input  logic [1:0]             read_chan,
    input  logic [1:0]             read_step,
    input  logic [1:0]             read_early,     // symbol 0, 1 or 2 of its burst, else 3
    output logic [LANES-1:0][31:0] lane_sample
);

  localparam int TAPS = 12;

  logic [31:0] window [4][TAPS];
  logic [31:0] staging [4][2];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic window_clk;

    // WINDOW
    // Position 11 holds the newest sample, z[2k + 5] for symbol k.
    ubr_clock_gate u_window_gate (
        .clk        (clk),
        .enable     (shift[channel]),
        .test_enable(scan_en),
        .gated_clk  (window_clk)
    );

    for (genvar position = 0; position < TAPS; position++) begin : g_position
      logic [31:0] shifted;

      if (position < TAPS - 2) begin : g_inner
        assign shifted = window[channel][position + 2];
      end else begin : g_stage
        assign shifted = staging[channel][position - (TAPS - 2)];
      end

      logic [31:0] window_register;

      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
          window_register <= '0;
        end else begin
          window_register <= shifted;
        end
      end

      assign window[channel][position] = window_register;
    end

    // STAGING PAIR
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic staging_clk;

      ubr_clock_gate u_staging_gate (
          .clk        (clk),
          .enable     (stage_write && stage_chan == 2'(channel) && stage_entry == 1'(entry)),
          .test_enable(scan_en),
          .gated_clk  (staging_clk)
      );

      logic [31:0] staging_register;

      always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
          staging_register <= '0;
        end else begin
          staging_register <= stage_data;
        end
      end

      assign staging[channel][entry] = staging_register;
    end
  end

  // LANE OPERAND MUXES
  // Symbol k of a burst reads positions below 6 - 2k as zeros, for z[n] = 0 at n < 0, because
  // they still hold samples of the burst before.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      lane_sample[lane] = '0;
      for (int step = 0; step < 4; step++) begin
        if (lane + LANES * step < TAPS && read_step == 2'(step)
            && lane + LANES * step >= 6 - 2 * int'(read_early)) begin
          lane_sample[lane] = window[read_chan][lane + LANES * step];
        end
      end
    end
  end

endmodule
