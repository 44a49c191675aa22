// Sample bus capture and the sample FIFO into the core clock.
module ubr_sample_port (
  input  logic        scan_en,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [9:0]  sample_data,
  input  logic [1:0]  sample_tag,
  input  logic        sample_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        smp_valid,
  output logic [12:0] smp_word
);

  // PAD CAPTURE
  logic [12:0] captured;
  logic        captured_valid;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      captured <= '0;
      captured_valid <= 1'b0;
    end else begin
      captured <= {sample_frame, sample_tag, sample_data};
      captured_valid <= 1'b1;
    end
  end

  // SAMPLE FIFO
  // The core reads a word every cycle that one is there, so at 115 MHz
  // against 81.92 MHz the FIFO never fills and the bus needs no back-pressure.
  logic fifo_empty;

  ubr_async_fifo #(
    .WIDTH      (13),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .scan_en   (scan_en),
    .wr_clk    (sample_clk),
    .wr_rst_n  (sample_rst_n),
    .wr_en     (captured_valid),
    .wr_data   (captured),
    .wr_full   (),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_en     (!fifo_empty),
    .rd_data   (smp_word),
    .rd_empty  (fifo_empty)
  );

  assign smp_valid = !fifo_empty;

endmodule
