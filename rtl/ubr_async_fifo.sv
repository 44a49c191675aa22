// Asynchronous FIFO with Gray-coded pointers.
module ubr_async_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH_LOG2 = 4
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH-1:0][WIDTH-1:0] storage;  // packed: one register an entry, not a memory
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;  // rd_gray in the write clock
  logic [DEPTH_LOG2:0] wr_gray_at_rd;  // wr_gray in the read clock

  // WRITE SIDE
  logic                write;
  logic [DEPTH_LOG2:0] wr_binary_next;

  assign write = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ubr_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (write && wr_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= wr_data;
    end
  end

  // POINTERS
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  ubr_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // Full when the pointers differ in exactly the two top Gray bits
  assign wr_full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

  // READ SIDE
  logic                read;
  logic [DEPTH_LOG2:0] rd_binary_next;

  assign read = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  ubr_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd;
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

endmodule
