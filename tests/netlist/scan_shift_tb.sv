`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 8.696;

  logic        core_clk = 1'b0;
  logic [9:0]  sample_data = '0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  wire  [15:0] sym_data;
  wire         desc_ready;
  wire  [1:0]  sym_tag;
  wire         sym_valid;
  wire         sym_last;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;

  // The functional clocks stay low, so only the test clock muxes can clock their domains.
  hornsea_ubr dut (
    .core_clk     (core_clk),
    .sample_clk   (1'b0),
    .sample_data  (sample_data),
    .sample_tag   (2'b00),
    .sample_frame (1'b0),
    .mac_clk      (1'b0),
    .desc_data    (8'h00),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .sym_data     (sym_data),
    .sym_tag      (sym_tag),
    .sym_valid    (sym_valid),
    .sym_last     (sym_last),
    .spi_sclk     (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  int length [CHAINS];
  int longest;
  int cycles;
  int errors;
  int checked;
  logic [CHAINS-1:0] pattern [];

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+chain_length%0d=N)", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Every chain takes in more bits than the longest chain holds, so each bit of every flop
    // is seen at least once.
    cycles = 2 * longest + 16;
    pattern = new[cycles];
    foreach (pattern[cycle])
      pattern[cycle] = CHAINS'($urandom);

    // SHIFT
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == length[chain] - 1 && sym_data[chain] !== 1'bx) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d: scan_out is %b one cycle before the first bit can arrive", chain, sym_data[chain]);
        end
        if (cycle >= length[chain]) begin
          checked++;
          if (sym_data[chain] !== pattern[cycle - length[chain]][chain]) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", chain, cycle,
                       sym_data[chain], pattern[cycle - length[chain]][chain], cycle - length[chain]);
          end
        end
      end
      sample_data[CHAINS-1:0] = pattern[cycle];
      #1.0;
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], cycles - length[chain]);
    if (errors != 0 || checked == 0)
      $fatal(1, "scan shift failed: %0d mismatches in %0d bits", errors, checked);
    $display("scan shift passed: %0d bits over %0d chains in %0d cycles", checked, CHAINS, cycles);
    $finish;
  end

endmodule
