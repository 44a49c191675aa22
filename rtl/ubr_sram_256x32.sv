// Burst-buffer macro with its read register, test bypass and BIST collar.
module ubr_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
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

  // INPUT REGISTERS
  // The ring arbitration sits in front of these registers, so the macro's
  // inputs leave a register and the arbitration stays out of its setup time.
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      addr_q <= addr;
    end
  end

  logic din_clk;

  ubr_clock_gate u_din_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else begin
      din_q <= din;
    end
  end

  // MACRO
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q && !test_mode && !bist_hold),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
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
  // inputs instead and scan never loads an X. The bypass is one kit mux, because
  // the read path has the least margin of the core clock.
  logic [31:0] bypass;
  logic [31:0] read_data;

  assign bypass = din_q ^ {21'd0, men_q, wen_q, ren_q, addr_q};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bypass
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
