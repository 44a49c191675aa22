// Tap-store macro with its read register, test bypass and BIST collar.
module ubr_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic [15:0] bist_bus,
  output logic        bist_fail
);

  // BIST COLLAR
  logic        bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_hold;

  ubr_bist_collar #(
    .WIDTH      (64),
    .ADDR_WIDTH (9)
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
  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men && !test_mode && !bist_hold),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men && !test_mode),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // In test mode the macro output is unknown, so the register captures its
  // inputs instead and scan never loads an X. The bypass is one kit mux, because
  // the read path has the least margin of the core clock.
  logic [63:0] bypass;
  logic [63:0] read_data;

  assign bypass = din ^ {52'd0, men, wen, ren, addr};

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bypass
    ubr_bypass_mux u_bypass (
      .functional (macro_dout[bit_index]),
      .bypass     (bypass[bit_index]),
      .test_mode  (test_mode),
      .out        (read_data[bit_index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= read_data;
    end
  end

endmodule
