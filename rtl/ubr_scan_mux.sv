// Scan output mux on a kit cell, rewired by the scan stitcher.
module ubr_scan_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic out
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (test_mode),
    .X  (out)
  );

endmodule
