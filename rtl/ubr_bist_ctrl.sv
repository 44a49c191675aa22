// March C- BIST controller shared by all twelve macros.
module ubr_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [11:0] macro_fail,
  output logic [15:0] bist_bus,
  output logic        bist_mode,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [11:0] fail_bits,
  output logic [15:0] cycles
);

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] element;    // March C- element 0 to 5
  logic [8:0] address;
  logic       second_op;  // the write of a read-write element
  logic [2:0] wait_count;

  // The macros need an idle cycle either side of an A_BIST_EN change. The
  // last read sets a collar's fail flag five cycles after it leaves MARCH, so
  // the results are taken four cycles after that, which also allows for a
  // register stage on the way back from the collars.
  localparam logic [2:0] LEAD_CYCLES = 3'd2;
  localparam logic [2:0] ENTER_CYCLES = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;
  localparam logic [2:0] LEAVE_CYCLES = 3'd2;

  // ELEMENT DECODE
  logic descending;
  logic two_ops;
  logic last_op;
  logic last_address;
  logic next_descending;
  logic is_read;
  logic data_bit;

  assign descending = element == 3'd3 || element == 3'd4;
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign last_op = !two_ops || second_op;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign is_read = two_ops ? !second_op : element == 3'd5;
  assign data_bit = is_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            wait_count <= LEAD_CYCLES - 1'b1;
          end
        end
        LEAD: begin
          if (wait_count == 3'd0) begin
            state <= ENTER;
            wait_count <= ENTER_CYCLES - 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        ENTER: begin
          if (wait_count == 3'd0) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              wait_count <= DRAIN_CYCLES - 1'b1;
            end else begin
              element <= element + 1'b1;
              address <= next_descending ? 9'd511 : 9'd0;
            end
          end
        end
        DRAIN: begin
          if (wait_count == 3'd0) begin
            state <= LEAVE;
            wait_count <= LEAVE_CYCLES - 1'b1;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        LEAVE: begin
          if (wait_count == 3'd0) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running = state != IDLE;

  // COMMAND BUS
  // Bits: [8:0] address, [9] read, [10] write, [11] data, [12] BIST enable,
  // [13] hold functional ports, [14] clear fail flags, [15] reserved
  logic [15:0] command;

  always_comb begin
    command = '0;
    case (state)
      LEAD: begin
        command[13] = 1'b1;
        command[14] = 1'b1;
      end
      ENTER, DRAIN: begin
        command[13] = 1'b1;
        command[12] = 1'b1;
      end
      MARCH: begin
        command[13] = 1'b1;
        command[12] = 1'b1;
        command[11] = data_bit;
        command[10] = !is_read;
        command[9] = is_read;
        command[8:0] = address;
      end
      LEAVE: begin
        command[13] = 1'b1;
      end
      default: begin
        command = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus <= command;
    end
  end

  assign bist_mode = bist_bus[13];

  // RESULTS
  logic launch;
  logic finish;
  logic count;
  logic cycles_clk;
  logic fail_bits_clk;

  assign launch = state == IDLE && start;
  assign finish = state == LEAVE && wait_count == 3'd0;
  assign count = running && cycles != 16'hFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (launch) begin
        done <= 1'b0;
        fail <= 1'b0;
      end
      if (finish) begin
        done <= 1'b1;
        fail <= |macro_fail;
      end
    end
  end

  ubr_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (launch || count),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (launch) begin
      cycles <= 16'd1;
    end else begin
      cycles <= cycles + 1'b1;
    end
  end

  ubr_clock_gate u_fail_bits_gate (
    .clk         (clk),
    .enable      (launch || finish),
    .test_enable (scan_en),
    .gated_clk   (fail_bits_clk)
  );

  always_ff @(posedge fail_bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits <= '0;
    end else if (finish) begin
      fail_bits <= macro_fail;
    end else begin
      fail_bits <= '0;
    end
  end

endmodule
