// Equalizer output, training error and soft decisions.
module ubr_slicer #(
    parameter int LANES = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          sum_valid,
    input  logic [1:0]                    sum_chan,
    input  logic                          sum_training,    // preamble symbol
    input  logic                          sum_check,       // within the last 8 preamble symbols
    input  logic                          sum_final,       // last preamble symbol
    input  logic                          sum_last,        // last symbol of the burst
    input  logic [2:0]                    sum_mod,
    input  logic [7:0]                    sum_preamble_index,   // superstring symbol index
    input  logic signed [LANES-1:0][35:0] partial_i,
    input  logic signed [LANES-1:0][35:0] partial_q,
    input  logic [383:0]                  preamble,
    input  logic [7:0]                    train_thresh,
    input  logic [1:0]                    error_chan,
    output logic [31:0]                   error,
    output logic                          result_valid,
    output logic [1:0]                    result_chan,
    output logic                          result_training,
    output logic                          result_final,
    output logic                          result_last,
    output logic                          result_over,
    output logic [15:0]                   result_soft
);

  function automatic logic signed [15:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -38'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [7:0] soft_decision(input logic signed [15:0] value, input logic [2:0] modulation);
    logic signed [15:0] scaled;
    case (modulation)
      3'd0:    scaled = value >>> 8;
      3'd1:    scaled = value >>> 7;
      3'd2:    scaled = value >>> 7;
      default: scaled = value >>> 6;
    endcase
    if (scaled > 16'sd127) begin
      return 8'd127;
    end
    if (scaled < -16'sd127) begin
      return 8'h81;
    end
    return scaled[7:0];
  endfunction

  // LANE SUM
  logic signed [37:0] total_i;
  logic signed [37:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i = total_i + 38'($signed(partial_i[lane]));
      total_q = total_q + 38'($signed(partial_q[lane]));
    end
  end

  // SUPERSTRING
  // Padded to 256 symbols so that no index can reach past the vector.
  logic [511:0] superstring;

  assign superstring = {128'd0, preamble};

  // OUTPUT STAGE
  logic               output_valid;
  logic [1:0]         output_chan;
  logic               output_training;
  logic               output_check;
  logic               output_final;
  logic               output_last;
  logic [2:0]         output_mod;
  logic [1:0]         output_known;
  logic signed [15:0] output_i;
  logic signed [15:0] output_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid    <= 1'b0;
      output_chan     <= '0;
      output_training <= 1'b0;
      output_check    <= 1'b0;
      output_final    <= 1'b0;
      output_last     <= 1'b0;
      output_mod      <= '0;
      output_known    <= '0;
      output_i        <= '0;
      output_q        <= '0;
    end else begin
      output_valid    <= sum_valid;
      output_chan     <= sum_chan;
      output_training <= sum_training;
      output_check    <= sum_check;
      output_final    <= sum_final;
      output_last     <= sum_last;
      output_mod      <= sum_mod;
      output_known    <= superstring[{sum_preamble_index, 1'b0} +: 2];
      output_i        <= saturate(total_i >>> 13);
      output_q        <= saturate(total_q >>> 13);
    end
  end

  // ERROR
  logic signed [15:0] known_i;
  logic signed [15:0] known_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic        [16:0] magnitude_i;
  logic        [16:0] magnitude_q;
  logic        [16:0] limit;

  assign known_i     = output_known[0] ? -16'sd4096 : 16'sd4096;
  assign known_q     = output_known[1] ? -16'sd4096 : 16'sd4096;
  assign error_i     = saturate(38'(known_i) - 38'(output_i));
  assign error_q     = saturate(38'(known_q) - 38'(output_q));
  assign magnitude_i = error_i[15] ? 17'(-18'(error_i)) : 17'(error_i);
  assign magnitude_q = error_q[15] ? 17'(-18'(error_q)) : 17'(error_q);
  assign limit       = {4'b0000, train_thresh, 5'b00000};

  // PER-CHANNEL ERROR REGISTERS
  logic [31:0] channel_error [4];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic error_clk;

    ubr_clock_gate u_error_gate (
        .clk        (clk),
        .enable     (output_valid && output_training && output_chan == 2'(channel)),
        .test_enable(scan_en),
        .gated_clk  (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_error[channel] <= '0;
      end else begin
        channel_error[channel] <= {error_q, error_i};
      end
    end
  end

  assign error = channel_error[error_chan];

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      result_chan     <= '0;
      result_training <= 1'b0;
      result_final    <= 1'b0;
      result_last     <= 1'b0;
      result_over     <= 1'b0;
      result_soft     <= '0;
    end else begin
      result_valid    <= output_valid;
      result_chan     <= output_chan;
      result_training <= output_training;
      result_final    <= output_final;
      result_last     <= output_last;
      result_over     <= output_check && (magnitude_i > limit || magnitude_q > limit);
      result_soft     <= {soft_decision(output_i, output_mod), soft_decision(output_q, output_mod)};
    end
  end

endmodule
