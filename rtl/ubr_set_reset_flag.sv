// Flag on a kit flop that only its asynchronous set and reset change.
module ubr_set_reset_flag (
  input  logic clk,
  input  logic scan_en,
  input  logic set_n,
  input  logic reset_n,
  output logic q
);

  // The cell's set wins while both are low. The stitcher moves the scan input
  // onto its chain, and until then it holds q, as D does.
  (* keep *)
  sg13g2_sdfbbp_1 u_cell (
    .CLK     (clk),
    .D       (q),
    .SCD     (q),
    .SCE     (scan_en),
    .SET_B   (set_n),
    .RESET_B (reset_n),
    .Q       (q),
    .Q_N     ()
  );

endmodule
