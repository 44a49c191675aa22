// One complex multiply-accumulate lane of the equalizer.
module ubr_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               op_update,   // update job: error times conj(sample)
    input  logic               op_first,    // first step of a filter job
    input  logic        [31:0] tap,         // {Q, I}
    input  logic        [31:0] sample,      // {Q, I}
    input  logic        [31:0] error,       // {Q, I}
    input  logic        [2:0]  mu,
    output logic signed [35:0] partial_i,
    output logic signed [35:0] partial_q,
    output logic        [31:0] tap_next
);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // OPERAND STAGE
  logic               operand_update;
  logic               operand_first;
  logic signed [15:0] left_i;
  logic signed [15:0] left_q;
  logic signed [15:0] right_i;
  logic signed [15:0] right_q;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic        [2:0]  mu_held;    // static setting, registered to keep the port off the update path

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_update <= 1'b0;
      operand_first  <= 1'b0;
      left_i         <= '0;
      left_q         <= '0;
      right_i        <= '0;
      right_q        <= '0;
      held_i         <= '0;
      held_q         <= '0;
      mu_held        <= '0;
    end else begin
      operand_update <= op_update;
      operand_first  <= op_first;
      left_i         <= op_update ? error[15:0] : tap[15:0];
      left_q         <= op_update ? error[31:16] : tap[31:16];
      right_i        <= sample[15:0];
      right_q        <= sample[31:16];
      held_i         <= tap[15:0];
      held_q         <= tap[31:16];
      mu_held        <= mu;
    end
  end

  // HALF-PRODUCT STAGE
  // Each 16 x 16 multiply is split on the sample operand into a signed high and an unsigned low byte, because
  // the full multiply does not fit one cycle at the slow corner.
  logic               half_update;
  logic               half_first;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [15:0] half_old_i;
  logic signed [15:0] half_old_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_update <= 1'b0;
      half_first  <= 1'b0;
      ii_high     <= '0;
      ii_low      <= '0;
      qq_high     <= '0;
      qq_low      <= '0;
      iq_high     <= '0;
      iq_low      <= '0;
      qi_high     <= '0;
      qi_low      <= '0;
      half_old_i  <= '0;
      half_old_q  <= '0;
    end else begin
      half_update <= operand_update;
      half_first  <= operand_first;
      ii_high     <= left_i * $signed(right_i[15:8]);
      ii_low      <= left_i * $signed({1'b0, right_i[7:0]});
      qq_high     <= left_q * $signed(right_q[15:8]);
      qq_low      <= left_q * $signed({1'b0, right_q[7:0]});
      iq_high     <= left_i * $signed(right_q[15:8]);
      iq_low      <= left_i * $signed({1'b0, right_q[7:0]});
      qi_high     <= left_q * $signed(right_i[15:8]);
      qi_low      <= left_q * $signed({1'b0, right_i[7:0]});
      half_old_i  <= held_i;
      half_old_q  <= held_q;
    end
  end

  // COMBINE STAGE
  // The filter takes w * x and the update takes e * conj(x), so only the signs of two terms change.
  logic signed [32:0] product_ii;
  logic signed [32:0] product_qq;
  logic signed [32:0] product_iq;
  logic signed [32:0] product_qi;
  logic               product_update;
  logic               product_first;
  logic signed [32:0] combined_i;
  logic signed [32:0] combined_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;

  assign product_ii = 33'($signed({ii_high, 8'h00})) + 33'(ii_low);
  assign product_qq = 33'($signed({qq_high, 8'h00})) + 33'(qq_low);
  assign product_iq = 33'($signed({iq_high, 8'h00})) + 33'(iq_low);
  assign product_qi = 33'($signed({qi_high, 8'h00})) + 33'(qi_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_update <= 1'b0;
      product_first  <= 1'b0;
      combined_i     <= '0;
      combined_q     <= '0;
      old_i          <= '0;
      old_q          <= '0;
    end else begin
      product_update <= half_update;
      product_first  <= half_first;
      combined_i     <= half_update ? product_ii + product_qq : product_ii - product_qq;
      combined_q     <= half_update ? product_qi - product_iq : product_qi + product_iq;
      old_i          <= half_old_i;
      old_q          <= half_old_q;
    end
  end

  // TAP UPDATE
  logic signed [17:0] step_i;
  logic signed [17:0] step_q;
  logic signed [15:0] updated_i;
  logic signed [15:0] updated_q;
  logic        [4:0]  shift;

  assign shift     = 5'd15 + {2'b00, mu_held};
  assign step_i    = 18'(combined_i >>> shift);
  assign step_q    = 18'(combined_q >>> shift);
  assign updated_i = saturate(19'(old_i) + 19'(step_i));
  assign updated_q = saturate(19'(old_q) + 19'(step_q));

  // ACCUMULATE
  // An update job leaves its new tap in the low half of the accumulator, so the two jobs share one register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else if (product_update) begin
      partial_i <= 36'(updated_i);
      partial_q <= 36'(updated_q);
    end else if (product_first) begin
      partial_i <= 36'(combined_i);
      partial_q <= 36'(combined_q);
    end else begin
      partial_i <= partial_i + 36'(combined_i);
      partial_q <= partial_q + 36'(combined_q);
    end
  end

  assign tap_next = {partial_q[15:0], partial_i[15:0]};

endmodule
