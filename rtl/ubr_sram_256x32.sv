// Burst-buffer macro with its read register, test bypass and BIST collar.
module ubr_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic [15:0] bist_bus,
  output logic        bist_fail
);

  // BIST COLLAR
  logic        bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic        bist_hold;

  ubr_bist_collar #(
    .WIDTH      (32),
    .ADDR_WIDTH (8)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_bus    (bist_bus),
    .read_data   (dout),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .hold        (bist_hold),
    .fail        (bist_fail)
  );

  // MACRO
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men && !test_mode && !bist_hold),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men && !test_mode),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // READ REGISTER
  // In test mode the macro output is unknown, so the register captures its
  // inputs instead and scan never loads an X.
  logic [31:0] bypass;

  assign bypass = din ^ {21'd0, men, wen, ren, addr};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (test_mode) begin
      dout <= bypass;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
