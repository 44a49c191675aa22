// BIST collar that drives one macro's BIST pins and checks its read data.
module ubr_bist_collar #(
  parameter WIDTH = 64,
  parameter ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           bist_bus,
  input  logic [WIDTH-1:0]      read_data,  // the wrapper's read register
  output logic                  bist_enable,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [WIDTH-1:0]      bist_din,
  output logic                  hold,
  output logic                  fail
);

  // BUS FIELDS
  localparam READ = 9;
  localparam WRITE = 10;
  localparam DATA = 11;
  localparam ENABLE = 12;
  localparam HOLD = 13;
  localparam CLEAR = 14;

  // COMMAND REGISTER
  logic [15:0] command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= bist_bus;
    end
  end

  // A smaller macro sits out the upper part of the sweep. Letting it alias
  // onto its own words would re-read cells written later in the same element.
  logic in_range;

  assign in_range = (command[8:0] >> ADDR_WIDTH) == 9'd0;

  // MACRO PINS
  assign bist_enable = command[ENABLE];
  assign bist_men = (command[READ] || command[WRITE]) && in_range;
  assign bist_wen = command[WRITE];
  assign bist_ren = command[READ];
  assign bist_addr = command[ADDR_WIDTH-1:0];
  assign bist_din = {WIDTH{command[DATA]}};
  assign hold = command[HOLD];

  // READ CHECK
  // Data of a read issued here is in read_data two cycles later.
  logic check_access;
  logic check_capture;
  logic expect_access;
  logic expect_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access <= 1'b0;
      check_capture <= 1'b0;
      expect_access <= 1'b0;
      expect_capture <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_access <= command[ENABLE] && command[READ] && in_range;
      expect_access <= command[DATA];
      check_capture <= check_access;
      expect_capture <= expect_access;
      if (command[CLEAR]) begin
        fail <= 1'b0;
      end else if (check_capture && read_data != {WIDTH{expect_capture}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
