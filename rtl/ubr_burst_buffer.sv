// Per-channel sample rings in four 256x32 macros with the equalizer read port.
module ubr_burst_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_mode,

  // INTERPOLATOR WRITE
  input  logic         wr_valid,
  input  logic [1:0]   wr_chan,
  input  logic [7:0]   wr_addr,
  input  logic [31:0]  wr_data,

  // EQUALIZER READ
  input  logic         bb_rd_req,
  input  logic [1:0]   bb_rd_chan,
  input  logic [7:0]   bb_rd_addr,
  output logic         bb_rd_gnt,
  output logic [31:0]  bb_rd_data,
  output logic         bb_rd_valid,

  // RING RELEASE
  input  logic [35:0]  ring_base,
  input  logic [35:0]  used,
  input  logic [3:0]   burst_done,
  output logic [35:0]  ring_release,

  // BIST
  input  logic [15:0]  bist_bus,
  output logic [3:0]   bist_fail
);

  // ARBITRATION
  // The interpolator writes at most every other cycle and always wins its
  // channel, so a refused read waits one cycle at most.
  assign bb_rd_gnt = bb_rd_req && !(wr_valid && wr_chan == bb_rd_chan) && !bist_mode;

  // MACROS
  // Each wrapper registers its macro's inputs, so an access reaches the macro
  // one cycle after its grant and its data returns three cycles after it.
  logic [31:0] read_word [4];

  for (genvar c = 0; c < 4; c++) begin : g_ring
    logic writing;
    logic reading;

    assign writing = wr_valid && wr_chan == 2'(c) && !bist_mode;
    assign reading = bb_rd_gnt && bb_rd_chan == 2'(c);

    ubr_sram_256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .men       (writing || reading),
      .wen       (writing),
      .ren       (reading),
      .addr      (writing ? wr_addr : bb_rd_addr),
      .din       (wr_data),
      .dout      (read_word[c]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[c])
    );
  end

  // READ RETURN
  logic       read_valid [3];
  logic [1:0] read_chan  [3];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int j = 0; j < 3; j++) begin
        read_valid[j] <= 1'b0;
        read_chan[j] <= '0;
      end
    end else begin
      read_valid[0] <= bb_rd_gnt;
      read_chan[0] <= bb_rd_chan;
      read_valid[1] <= read_valid[0];
      read_chan[1] <= read_chan[0];
      read_valid[2] <= read_valid[1];
      read_chan[2] <= read_chan[1];
    end
  end

  assign bb_rd_valid = read_valid[2];
  assign bb_rd_data = read_word[read_chan[2]];

  // RING RELEASE
  // The release point is held for the cycle of burst_done and the next, while
  // the equalizer's used count changes over to the new burst.
  logic [3:0] done_hold;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      done_hold <= '0;
      ring_release <= '0;
    end else begin
      done_hold <= burst_done;
      for (int c = 0; c < 4; c++) begin
        if (!burst_done[c] && !done_hold[c]) begin
          ring_release[9*c +: 9] <= ring_base[9*c +: 9] + used[9*c +: 9];
        end
      end
    end
  end

endmodule
