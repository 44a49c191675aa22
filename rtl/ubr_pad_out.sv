// Output pad with 16 mA drive.
module ubr_pad_out (
  input  wire core,
  output wire pad
);

  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
