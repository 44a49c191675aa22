// Test bypass of a memory read register on a kit mux cell.
module ubr_bypass_mux (
  input  logic functional,
  input  logic bypass,
  input  logic test_mode,
  output logic out
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (bypass),
    .S  (test_mode),
    .X  (out)
  );

endmodule
