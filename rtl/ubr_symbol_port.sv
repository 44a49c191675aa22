// Symbol FIFO from the core clock and the symbol output registers.
module ubr_symbol_port (
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sym_wr,
  input  logic [18:0] sym_word,  // {last, tag[1:0], data[15:0]}
  output logic        sym_full,
  input  logic        mac_clk,
  input  logic        mac_rst_n,
  output logic [15:0] sym_data,
  output logic [1:0]  sym_tag,
  output logic        sym_valid,
  output logic        sym_last
);

  // SYMBOL FIFO
  logic        fifo_empty;
  logic [18:0] head;

  ubr_async_fifo #(
    .WIDTH      (19),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .scan_en   (scan_en),
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_en     (sym_wr),
    .wr_data   (sym_word),
    .wr_full   (sym_full),
    .rd_clk    (mac_clk),
    .rd_rst_n  (mac_rst_n),
    .rd_en     (!fifo_empty),
    .rd_data   (head),
    .rd_empty  (fifo_empty)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
      sym_tag <= '0;
      sym_data <= '0;
    end else if (fifo_empty) begin
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
      sym_tag <= '0;
      sym_data <= '0;
    end else begin
      sym_valid <= 1'b1;
      sym_last <= head[18];
      sym_tag <= head[17:16];
      sym_data <= head[15:0];
    end
  end

endmodule
