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

  // PRODUCT STAGE
  // Three real products make the complex one. With a, b the left operand's I and Q and c, d the right's,
  // k = c(a + b), m = a(d - c) and n = b(c + d) give ac - bd = k - n and ad + bc = k + m. The update's
  // conjugate swaps the two sample sums and the signs of m and n.
  logic signed [16:0] left_sum;
  logic signed [16:0] right_sum;
  logic signed [16:0] right_difference;
  logic               product_update;
  logic               product_first;
  logic signed [32:0] product_k;
  logic signed [32:0] product_m;
  logic signed [32:0] product_n;
  logic signed [15:0] product_old_i;
  logic signed [15:0] product_old_q;

  assign left_sum         = 17'(left_i) + 17'(left_q);
  assign right_sum        = 17'(right_i) + 17'(right_q);
  assign right_difference = 17'(right_q) - 17'(right_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_update <= 1'b0;
      product_first  <= 1'b0;
      product_k      <= '0;
      product_m      <= '0;
      product_n      <= '0;
      product_old_i  <= '0;
      product_old_q  <= '0;
    end else begin
      product_update <= operand_update;
      product_first  <= operand_first;
      product_k      <= left_sum * right_i;
      product_m      <= left_i * (operand_update ? right_sum : right_difference);
      product_n      <= left_q * (operand_update ? right_difference : right_sum);
      product_old_i  <= held_i;
      product_old_q  <= held_q;
    end
  end

  // COMBINE STAGE
  logic               combine_update;
  logic               combine_first;
  logic signed [32:0] combined_i;
  logic signed [32:0] combined_q;
  logic signed [15:0] old_i;
  logic signed [15:0] old_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_update <= 1'b0;
      combine_first  <= 1'b0;
      combined_i     <= '0;
      combined_q     <= '0;
      old_i          <= '0;
      old_q          <= '0;
    end else begin
      combine_update <= product_update;
      combine_first  <= product_first;
      combined_i     <= product_update ? product_k + product_n : product_k - product_n;
      combined_q     <= product_update ? product_k - product_m : product_k + product_m;
      old_i          <= product_old_i;
      old_q          <= product_old_q;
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
    end else if (combine_update) begin
      partial_i <= 36'(updated_i);
      partial_q <= 36'(updated_q);
    end else if (combine_first) begin
      partial_i <= 36'(combined_i);
      partial_q <= 36'(combined_q);
    end else begin
      partial_i <= partial_i + 36'(combined_i);
      partial_q <= partial_q + 36'(combined_q);
    end
  end

  assign tap_next = {partial_q[15:0], partial_i[15:0]};

endmodule
