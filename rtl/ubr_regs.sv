// Core-domain register file behind the SPI port.
module ubr_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         scan_en,

  // SPI REQUEST CHANNEL
  input  logic         spi_req,
  input  logic         spi_write,
  input  logic         spi_prefetch,
  input  logic [6:0]   spi_addr,
  input  logic [7:0]   spi_wdata,
  output logic         spi_ack,
  output logic [7:0]   spi_rdata,

  // CONFIGURATION
  output logic [3:0]   chan_en,
  output logic [2:0]   mu,
  output logic [7:0]   train_thresh,
  output logic [383:0] preamble,
  output logic [3:0]   flush,

  // PROFILE COMMANDS AND STAGING
  output logic         prof_go,
  output logic         prof_fetch,
  output logic [1:0]   prof_chan,
  output logic [6:0]   prof_num,
  input  logic         prof_busy,
  output logic         stage_wr,
  output logic [5:0]   stage_addr,
  output logic [7:0]   stage_wdata,
  input  logic [7:0]   stage_rdata,

  // EVENTS
  input  logic [3:0]   ev_desc_drop,
  input  logic [3:0]   ev_no_desc,
  input  logic [3:0]   ev_overrun,
  input  logic [3:0]   ev_sym_drop,
  input  logic [3:0]   ev_untrained,
  input  logic [3:0]   ev_overdue,
  input  logic [31:0]  frame_cnt,
  input  logic [31:0]  seed_lat_max,

  // SOFT RESET
  input  logic         tapstore_busy,
  output logic         soft_reset_pending,
  output logic         soft_reset_active,
  output logic         datapath_ready,

  // BIST
  output logic         bist_start,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [11:0]  bist_fail_bits,
  input  logic [15:0]  bist_cycles
);

  // ADDRESSES
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] FLUSH = 7'h03;
  localparam logic [6:0] MU = 7'h04;
  localparam logic [6:0] TRAIN_THRESH = 7'h05;
  localparam logic [6:0] PROF_NUM = 7'h06;
  localparam logic [6:0] PROF_CMD = 7'h07;
  localparam logic [6:0] STAGE_PTR = 7'h08;
  localparam logic [6:0] STAGE_DATA = 7'h09;
  localparam logic [6:0] BIST_CTRL = 7'h0A;
  localparam logic [6:0] BIST_FAIL0 = 7'h0B;
  localparam logic [6:0] BIST_FAIL1 = 7'h0C;
  localparam logic [6:0] BIST_CYCLES_LO = 7'h0D;
  localparam logic [6:0] BIST_CYCLES_HI = 7'h0E;
  localparam logic [7:0] ID_VALUE = 8'h5B;

  // HANDSHAKE
  // The request fields are held in the SPI clock until acknowledged, so they
  // are stable here by the time the synchronized request is seen.
  logic request;
  logic access;
  logic write_access;
  logic read_access;

  ubr_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req),
    .q     (request)
  );

  assign access = request && !spi_ack;
  assign write_access = access && spi_write;
  assign read_access = access && !spi_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ack <= 1'b0;
    end else if (access) begin
      spi_ack <= 1'b1;
    end else if (!request) begin
      spi_ack <= 1'b0;
    end
  end

  function automatic logic writes(input logic [6:0] target);
    return write_access && spi_addr == target;
  endfunction

  // CONTROL REGISTERS
  logic       soft_reset;
  logic [6:0] profile_select;
  logic [7:0] preamble_byte [48];  // PREAMBLE at 0x40, indexed by spi_addr[5:0]

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      chan_en <= '0;
      mu <= 3'd2;
      train_thresh <= 8'h40;
      profile_select <= '0;
      flush <= '0;
    end else begin
      if (writes(CTRL)) begin
        soft_reset <= spi_wdata[0];
        chan_en <= spi_wdata[7:4];
      end
      if (writes(MU)) begin
        mu <= spi_wdata[2:0];
      end
      if (writes(TRAIN_THRESH)) begin
        train_thresh <= spi_wdata;
      end
      if (writes(PROF_NUM)) begin
        profile_select <= spi_wdata[6:0];
      end
      flush <= writes(FLUSH) ? spi_wdata[3:0] : 4'd0;
    end
  end

  // PREAMBLE STORE
  for (genvar i = 0; i < 48; i++) begin : g_preamble
    logic preamble_clk;

    ubr_clock_gate u_preamble_gate (
      .clk         (clk),
      .enable      (write_access && spi_addr >= 7'h40 && spi_addr <= 7'h6F && spi_addr[5:0] == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (preamble_clk)
    );

    always_ff @(posedge preamble_clk or negedge rst_n) begin
      if (!rst_n) begin
        preamble_byte[i] <= '0;
      end else begin
        preamble_byte[i] <= spi_wdata;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      preamble[8*i +: 8] = preamble_byte[i];
    end
  end

  // SOFT RESET
  // A tap-store write in progress finishes its four cycles first. The core
  // starts no new one while the request is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_active <= 1'b0;
      datapath_ready <= 1'b0;
    end else begin
      if (!soft_reset) begin
        soft_reset_active <= 1'b0;
      end else if (!tapstore_busy) begin
        soft_reset_active <= 1'b1;
      end
      datapath_ready <= dp_rst_n && !soft_reset && !soft_reset_active;
    end
  end

  // The data-path reset reaches the core two synchronizer cycles after
  // soft_reset_active, so no write may start until soft reset is cleared.
  assign soft_reset_pending = soft_reset;

  // A tap-store write is never in progress while soft reset is active, or a
  // profile would keep some new words and some old ones.
  assert property (@(posedge clk) disable iff (!rst_n) soft_reset_active |-> !tapstore_busy);

  // PROFILE COMMANDS
  // A command is held here while soft reset is requested or in effect, and
  // issued once the data path runs again.
  logic prof_pending;
  logic prof_issued;
  logic prof_command_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_pending <= 1'b0;
      prof_go <= 1'b0;
      prof_issued <= 1'b0;
    end else begin
      prof_go <= 1'b0;
      prof_issued <= prof_go;
      if (writes(PROF_CMD)) begin
        prof_pending <= 1'b1;
      end else if (prof_pending && !prof_busy && !soft_reset && dp_rst_n) begin
        prof_pending <= 1'b0;
        prof_go <= 1'b1;
      end
    end
  end

  // Gate enables are written out, because a function reading module signals is not re-evaluated in a
  // continuous assignment when they change.
  logic command_clk;

  ubr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (write_access && spi_addr == PROF_CMD),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_fetch <= 1'b0;
      prof_chan <= '0;
      prof_num <= '0;
    end else begin
      prof_fetch <= spi_wdata[7];
      prof_chan <= spi_wdata[1:0];
      prof_num <= profile_select;
    end
  end

  assign prof_command_busy = prof_pending || prof_go || prof_issued || prof_busy;

  // STAGING ACCESS
  // A write goes out in the cycle after the access and moves the pointer
  // on as it does, so the core sees one address for both.
  logic [5:0] stage_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ptr <= '0;
      stage_wr <= 1'b0;
    end else begin
      stage_wr <= writes(STAGE_DATA);
      if (writes(STAGE_PTR)) begin
        stage_ptr <= spi_wdata[5:0];
      end else if (stage_wr) begin
        stage_ptr <= stage_ptr + 1'b1;
      end else if (read_access && spi_addr == STAGE_DATA && !spi_prefetch) begin
        stage_ptr <= stage_ptr + 1'b1;
      end
    end
  end

  logic stage_data_clk;

  ubr_clock_gate u_stage_data_gate (
    .clk         (clk),
    .enable      (write_access && spi_addr == STAGE_DATA),
    .test_enable (scan_en),
    .gated_clk   (stage_data_clk)
  );

  always_ff @(posedge stage_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wdata <= '0;
    end else begin
      stage_wdata <= spi_wdata;
    end
  end

  assign stage_addr = stage_ptr;

  // BIST START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= writes(BIST_CTRL) && spi_wdata[0] && chan_en == 4'd0 && !bist_running;
    end
  end

  // EVENT COUNTERS
  // Index k: DESC_DROP, NO_DESC, OVERRUN, SYM_DROP, UNTRAINED, OVERDUE in
  // groups of four channels. A clear loses no event of the same cycle.
  logic [23:0] events;
  logic [7:0]  event_count [24];
  logic        count_selected;
  logic [4:0]  count_index;

  assign events = {ev_overdue, ev_untrained, ev_sym_drop, ev_overrun, ev_no_desc, ev_desc_drop};

  // OVERDUE sits at 0x2C, past FRAME_CNT, and takes counters 20 to 23
  assign count_selected = (spi_addr >= 7'h14 && spi_addr <= 7'h27) || spi_addr[6:2] == 5'h0B;
  assign count_index = spi_addr[6:2] == 5'h0B ? {3'd5, spi_addr[1:0]} : 5'(spi_addr - 7'h14);

  for (genvar k = 0; k < 24; k++) begin : g_count
    logic clear;
    logic count;
    logic count_clk;

    assign clear = write_access && count_selected && count_index == 5'(k);
    assign count = events[k] && event_count[k] != 8'hFF;

    ubr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (clear || count),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        event_count[k] <= '0;
      end else if (clear) begin
        event_count[k] <= {7'd0, events[k]};
      end else begin
        event_count[k] <= event_count[k] + 1'b1;
      end
    end
  end

  // READ DATA
  logic [7:0] count_value;
  logic [7:0] preamble_value;

  always_comb begin
    count_value = 8'h00;
    for (int k = 0; k < 24; k++) begin
      if (count_index == 5'(k)) begin
        count_value = event_count[k];
      end
    end
  end

  always_comb begin
    preamble_value = 8'h00;
    for (int i = 0; i < 48; i++) begin
      if (spi_addr[5:0] == 6'(i)) begin
        preamble_value = preamble_byte[i];
      end
    end
  end

  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    case (spi_addr) inside
      ID: read_value = ID_VALUE;
      CTRL: read_value = {chan_en, 3'd0, soft_reset};
      STATUS: read_value = {3'd0, bist_fail, bist_done, bist_running, prof_command_busy, soft_reset_active || !dp_rst_n};
      MU: read_value = {5'd0, mu};
      TRAIN_THRESH: read_value = train_thresh;
      PROF_NUM: read_value = {1'b0, profile_select};
      STAGE_PTR: read_value = {2'd0, stage_ptr};
      STAGE_DATA: read_value = stage_rdata;
      BIST_FAIL0: read_value = bist_fail_bits[7:0];
      BIST_FAIL1: read_value = {4'd0, bist_fail_bits[11:8]};
      BIST_CYCLES_LO: read_value = bist_cycles[7:0];
      BIST_CYCLES_HI: read_value = bist_cycles[15:8];
      [7'h10:7'h13]: read_value = seed_lat_max[8*spi_addr[1:0] +: 8];
      [7'h14:7'h27], [7'h2C:7'h2F]: read_value = count_value;
      [7'h28:7'h2B]: read_value = frame_cnt[8*spi_addr[1:0] +: 8];
      [7'h40:7'h6F]: read_value = preamble_value;
      default: read_value = 8'h00;
    endcase
  end

  logic read_clk;

  ubr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= '0;
    end else begin
      spi_rdata <= read_value;
    end
  end

endmodule
