`timescale 1ns/10ps

module reset_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  localparam int SYNC_STAGES = 2;

  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b0;

  wire  [15:0] sym_data;
  wire  [1:0]  sym_tag;
  wire         desc_ready;
  wire         sym_valid;
  wire         sym_last;
  wire         spi_miso;
  wire         bist_done;
  wire         bist_fail;

  // CLOCKS
  always #4.348 core_clk = ~core_clk;
  always #6.1035 sample_clk = ~sample_clk;
  always #12.207 mac_clk = ~mac_clk;
  always #25.0 spi_sclk = ~spi_sclk;

  hornsea_ubr dut (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .sample_data  (10'd0),
    .sample_tag   (2'b00),
    .sample_frame (1'b0),
    .mac_clk      (mac_clk),
    .desc_data    (8'h00),
    .desc_valid   (1'b0),
    .desc_ready   (desc_ready),
    .sym_data     (sym_data),
    .sym_tag      (sym_tag),
    .sym_valid    (sym_valid),
    .sym_last     (sym_last),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  wire [5:0] controls = {spi_miso, bist_fail, bist_done, sym_last, sym_valid, desc_ready};
  string names [6] = '{"desc_ready", "sym_valid", "sym_last", "bist_done", "bist_fail", "spi_miso"};

  int errors = 0;
  int checked = 0;
  realtime released;

  initial begin
    // RESET
    repeat (RESET_CYCLES) @(posedge core_clk);
    // release between clock edges
    #1.3;
    rst_n = 1'b1;
    released = $realtime;

    // SYNCHRONIZER RELEASE
    fork
      repeat (SYNC_STAGES) @(posedge core_clk);
      repeat (SYNC_STAGES) @(posedge sample_clk);
      repeat (SYNC_STAGES) @(posedge mac_clk);
    join
    @(posedge core_clk);
    $display("rst_n released at %0.3f ns, checking from %0.3f ns", released, $realtime);

    // RUN
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      checked++;
      for (int index = 0; index < 6; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          errors++;
          if (errors <= 20)
            $display("%0.1f ns: %s is %b", $realtime, names[index], controls[index]);
        end
      end
    end

    // RESULT
    $display("controls at the end: desc_ready %b sym_valid %b sym_last %b bist_done %b bist_fail %b spi_miso %b",
             desc_ready, sym_valid, sym_last, bist_done, bist_fail, spi_miso);
    if (errors != 0 || checked != RUN_CYCLES)
      $fatal(1, "reset check failed: %0d unknown values in %0d cycles", errors, checked);
    $display("reset check passed: %0d control outputs known for %0d core cycles", 6, checked);
    $finish;
  end

endmodule
