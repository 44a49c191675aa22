// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module ubr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Both stages sit on the scan chains, so in test mode the reset is taken
  // from the pin to keep shifting from resetting the domain. The mux is a kit
  // cell so that synthesis cannot build it of gates that might glitch.
  (* keep *)
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
