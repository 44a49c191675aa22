// Descriptor byte receiver and the descriptor FIFO into the core clock.
module ubr_desc_port (
  input  logic        scan_en,
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  input  logic [7:0]  desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,  // core clock, data path running
  output logic        word_valid,
  output logic [55:0] word,
  input  logic        word_pop
);

  // READY
  logic core_ready_at_mac;
  logic fifo_full;
  logic accept;

  ubr_sync u_ready_sync (
    .clk   (mac_clk),
    .rst_n (mac_rst_n),
    .d     (core_ready),
    .q     (core_ready_at_mac)
  );

  assign desc_ready = core_ready_at_mac && !fifo_full;
  assign accept = desc_valid && desc_ready;

  // BYTE ASSEMBLY
  logic [2:0]  byte_index;
  logic [47:0] assembly;  // bytes 0 to 5, byte 0 lowest

  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      byte_index <= '0;
    end else if (accept) begin
      if (byte_index == 3'd6) begin
        byte_index <= '0;
      end else begin
        byte_index <= byte_index + 1'b1;
      end
    end
  end

  logic assembly_clk;

  ubr_clock_gate u_assembly_gate (
    .clk         (mac_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= {desc_data, assembly[47:8]};
    end
  end

  // DESCRIPTOR FIFO
  logic fifo_empty;

  ubr_async_fifo #(
    .WIDTH      (56),
    .DEPTH_LOG2 (2)
  ) u_fifo (
    .scan_en   (scan_en),
    .wr_clk    (mac_clk),
    .wr_rst_n  (mac_rst_n),
    .wr_en     (accept && byte_index == 3'd6),
    .wr_data   ({desc_data, assembly}),
    .wr_full   (fifo_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_en     (word_pop),
    .rd_data   (word),
    .rd_empty  (fifo_empty)
  );

  assign word_valid = !fifo_empty;

endmodule
