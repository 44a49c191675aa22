// SPI slave, mode 0, with a request/acknowledge channel into the core.
module ubr_spi (
  input  logic       spi_clk,
  input  logic       rst_n,           // chip reset alone
  input  logic       scan_en,
  input  logic       transfer_rst_n,  // also low while spi_cs_n is high
  input  logic       mosi,
  output logic       miso,
  output logic       req,
  output logic       req_write,
  output logic       req_prefetch,
  output logic [6:0] req_addr,
  output logic [7:0] req_wdata,
  input  logic       ack,
  input  logic [7:0] rdata
);

  // BYTE FRAMING
  logic [2:0] bit_count;
  logic [1:0] byte_count;  // 0 command, 1 first data or turnaround, 2 later
  logic [6:0] shift_in;
  logic       read_transfer;
  logic [6:0] address;
  logic [7:0] byte_in;
  logic       command_end;
  logic       data_end;

  assign byte_in = {shift_in, mosi};
  assign command_end = bit_count == 3'd7 && byte_count == 2'd0;
  assign data_end = bit_count == 3'd7 && byte_count != 2'd0;

  // COMMANDS TO THE CORE
  // A read fetches the byte for the next slot while the current one shifts
  // out. Such a fetch is marked, so that it leaves STAGE_PTR alone.
  logic       issue;
  logic       issue_write;
  logic       issue_prefetch;
  logic [6:0] issue_addr;

  assign issue = (command_end && byte_in[7]) || data_end;
  assign issue_write = !read_transfer && !command_end;
  assign issue_prefetch = !command_end;
  assign issue_addr = command_end ? byte_in[6:0] : address;

  // TRANSFER
  logic [7:0] shift_out;
  logic [7:0] read_buffer;
  logic       ack_synced;

  // Only the framing state sits on the spi_cs_n reset. Its release comes as
  // little as 5 ns before the first rising SCK edge, so its fanout is kept small.
  always_ff @(posedge spi_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      bit_count <= '0;
      byte_count <= '0;
      read_transfer <= 1'b0;
      shift_out <= '0;
      miso <= 1'b0;
    end else begin
      bit_count <= bit_count + 1'b1;
      if (bit_count == 3'd7 && byte_count != 2'd2) begin
        byte_count <= byte_count + 1'b1;
      end
      if (command_end) begin
        read_transfer <= byte_in[7];
      end
      if (data_end && read_transfer) begin
        miso <= read_buffer[7];
        shift_out <= {read_buffer[6:0], 1'b0};
      end else begin
        miso <= shift_out[7];
        shift_out <= {shift_out[6:0], 1'b0};
      end
    end
  end

  // DATA PATH
  // Every bit of these is written inside a transfer before it is used.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
      address <= '0;
    end else begin
      shift_in <= byte_in[6:0];
      if (command_end) begin
        address <= byte_in[6:0] + {6'd0, byte_in[7]};
      end else if (data_end) begin
        address <= address + 1'b1;
      end
    end
  end

  // REQUEST CHANNEL
  // These registers see only the chip reset, so a write completed on the
  // last SCK edge survives spi_cs_n rising before the core has taken it.
  logic       channel_free;
  logic       waiting;
  logic       wait_write;
  logic       wait_prefetch;
  logic [6:0] wait_addr;
  logic [7:0] wait_wdata;
  logic       load_waiting;
  logic       load_issue;

  ubr_sync u_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  assign channel_free = !req && !ack_synced;
  assign load_waiting = channel_free && waiting;
  assign load_issue = channel_free && !waiting && issue;

  logic read_clk;
  logic request_clk;
  logic wait_clk;

  ubr_clock_gate u_read_gate (
    .clk         (spi_clk),
    .enable      (req && ack_synced && !req_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer <= '0;
    end else begin
      read_buffer <= rdata;
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (req && ack_synced) begin
      req <= 1'b0;
    end else if (load_waiting || load_issue) begin
      req <= 1'b1;
    end
  end

  ubr_clock_gate u_request_gate (
    .clk         (spi_clk),
    .enable      (load_waiting || load_issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_prefetch <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (load_waiting) begin
      req_write <= wait_write;
      req_prefetch <= wait_prefetch;
      req_addr <= wait_addr;
      req_wdata <= wait_wdata;
    end else begin
      req_write <= issue_write;
      req_prefetch <= issue_prefetch;
      req_addr <= issue_addr;
      req_wdata <= byte_in;
    end
  end

  // A command that finds the channel busy waits here for the next SCK edge
  // on which it is free.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (issue && !load_issue) begin
      waiting <= 1'b1;
    end else if (load_waiting) begin
      waiting <= 1'b0;
    end
  end

  ubr_clock_gate u_wait_gate (
    .clk         (spi_clk),
    .enable      (issue && !load_issue),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_write <= 1'b0;
      wait_prefetch <= 1'b0;
      wait_addr <= '0;
      wait_wdata <= '0;
    end else begin
      wait_write <= issue_write;
      wait_prefetch <= issue_prefetch;
      wait_addr <= issue_addr;
      wait_wdata <= byte_in;
    end
  end

endmodule
