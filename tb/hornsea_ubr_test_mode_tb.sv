// Two BIST sessions from SPI, the second with one core cycle in test mode.
`timescale 1ns / 1ps

module hornsea_ubr_test_mode_tb;

  // TIMING
  localparam real SAMPLE_PERIOD = 12.207;
  localparam real MAC_PERIOD = 24.414;
  localparam real SPI_PERIOD = 50.0;

  // The last March element, which only reads 0, holds the collar commands from about 4614 to 5126
  // cycles after the start. The pulse goes near address 126, far from both ends of the element.
  localparam int PULSE_CYCLE = 4740;

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h0A;
  localparam logic [6:0] ADDR_BIST_FAIL0 = 7'h0B;

  localparam logic [7:0] CHIP_ID = 8'h5B;

  // PORTS
  logic core_clk = 0;
  logic sample_clk = 0;
  logic [9:0] sample_data = '0;
  logic [1:0] sample_tag = '0;
  logic sample_frame = 0;
  logic mac_clk = 0;
  logic [7:0] desc_data = '0;
  logic desc_valid = 0;
  wire desc_ready;
  wire [15:0] sym_data;
  wire [1:0] sym_tag;
  wire sym_valid;
  wire sym_last;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;                     // raised with the rst_n fall, so the SPI reset sees an edge
  logic spi_mosi = 0;
  wire spi_miso;
  logic rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  wire bist_done;
  wire bist_fail;

  hornsea_ubr dut (
    .core_clk(core_clk),
    .sample_clk(sample_clk),
    .sample_data(sample_data),
    .sample_tag(sample_tag),
    .sample_frame(sample_frame),
    .mac_clk(mac_clk),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .sym_data(sym_data),
    .sym_tag(sym_tag),
    .sym_valid(sym_valid),
    .sym_last(sym_last),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // CLOCKS
  real core_period = 8.696;
  bit sample_running = 1;
  bit mac_running = 1;
  longint core_cycles = 0;

  // the sample and MAC clocks stop low
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever begin
    #(SAMPLE_PERIOD / 2.0);
    if (sample_running || sample_clk) sample_clk = ~sample_clk;
  end

  initial forever begin
    #(MAC_PERIOD / 2.0);
    if (mac_running || mac_clk) mac_clk = ~mac_clk;
  end

  always @(posedge core_clk) core_cycles++;

  // ERRORS AND RUN END
  int error_count = 0;
  bit run_ended = 0;

  function automatic void fail(string message);
    if (run_ended) return;
    error_count++;
    $display("[%0t] BENCH ERROR: %s", $time, message);
  endfunction

  task automatic end_run();
    if (!run_ended) begin
      run_ended = 1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    end
    forever #1000.0;
  endtask

  // SPI MASTER
  logic [7:0] spi_tx [8];
  logic [7:0] spi_rx [8];
  real spi_setup = SPI_PERIOD / 2.0;

  // mode 0, MISO sampled 1 ns before each rising edge
  task automatic spi_shift(input int bit_count);
    spi_cs_n = 0;
    spi_mosi = spi_tx[0][7];
    #(spi_setup - 1.0);
    for (int i = 0; i < bit_count; i++) begin
      spi_rx[i / 8][7 - i % 8] = spi_miso;
      #1.0;
      spi_sclk = 1;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 0;
      if (i + 1 < bit_count) begin
        #5.0;
        spi_mosi = spi_tx[(i + 1) / 8][7 - (i + 1) % 8];
        #(SPI_PERIOD / 2.0 - 6.0);
      end
    end
    #10.0;
    spi_cs_n = 1;
    spi_mosi = 0;
    #100.0;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [7:0] value);
    spi_tx[0] = {1'b0, address};
    spi_tx[1] = value;
    spi_shift(16);
  endtask

  // a read has a turnaround byte after the command
  task automatic spi_read_burst(input logic [6:0] address, input int count, output logic [7:0] values [$]);
    spi_tx[0] = {1'b1, address};
    for (int i = 1; i < count + 2; i++) spi_tx[i] = 8'h00;
    spi_shift(8 * (count + 2));
    values = {};
    for (int i = 0; i < count; i++) values.push_back(spi_rx[2 + i]);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [7:0] value);
    logic [7:0] values [$];
    spi_read_burst(address, 1, values);
    value = values[0];
  endtask

  // OUTPUT CHECKS
  bit checks_on = 0;
  bit bist_fail_seen = 0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if ($isunknown({desc_ready, sym_data, sym_tag, sym_valid, sym_last, spi_miso, bist_done, bist_fail}))
        fail("unknown output");
      if (sym_valid !== 1'b0)
        fail("sym_valid high with no traffic");
      if (bist_fail !== 1'b0 && !bist_fail_seen) begin
        bist_fail_seen = 1;
        fail("bist_fail high");
      end
    end
  end

  // SESSION
  // bist_done falls at the start of every session after the first
  longint launch_cycle;
  bit launch_seen = 0;

  always @(negedge bist_done) begin
    launch_cycle = core_cycles;
    launch_seen = 1;
  end

  // Runs one session from its start write to the result registers and returns BIST_CYCLES.
  task automatic run_session(input int session, input bit pulse, output int cycles);
    logic [7:0] value;
    logic [7:0] values [$];
    longint start_cycle;

    start_cycle = core_cycles;
    launch_seen = 0;
    reg_write(ADDR_BIST_CTRL, 8'h01);
    if (pulse) begin
      for (int i = 0; i < 1000 && !launch_seen; i++) @(posedge core_clk);
      if (!launch_seen) begin
        fail($sformatf("session %0d: bist_done did not fall after the start write", session));
        end_run();
      end
    end
    if (bist_done !== 1'b0) fail($sformatf("session %0d: bist_done high after the start write", session));
    reg_read(ADDR_STATUS, value);
    if (value[2] !== 1'b1) fail($sformatf("session %0d: STATUS 0x%02h, BIST not running", session, value));

    // one core cycle in test mode
    // The Interface specification keeps test_mode static, so it is changed here only while core_clk and
    // the stopped sample and MAC clocks are low. Every test clock mux then switches between low inputs.
    if (pulse) begin
      while (core_cycles < launch_cycle + PULSE_CYCLE - 4) @(posedge core_clk);
      sample_running = 0;
      mac_running = 0;
      while (core_cycles < launch_cycle + PULSE_CYCLE) @(posedge core_clk);
      if (sample_clk !== 1'b0 || mac_clk !== 1'b0) fail("sample or MAC clock not stopped low");
      @(negedge core_clk);
      test_mode = 1;
      @(posedge core_clk);
      #1.0;
      $display("session %0d: test_mode high on the rising core_clk edge %0d after bist_done fell",
               session, core_cycles - launch_cycle);
      @(negedge core_clk);
      test_mode = 0;
      #(2 * MAC_PERIOD);
      sample_running = 1;
      mac_running = 1;
    end

    for (int i = 0; i < 20000 && bist_done !== 1'b1; i++) @(posedge core_clk);
    if (bist_done !== 1'b1) fail($sformatf("session %0d: bist_done did not rise", session));
    if (pulse && core_cycles - launch_cycle < PULSE_CYCLE + 16)
      fail($sformatf("session %0d: ended before the test_mode pulse", session));

    // results
    reg_read(ADDR_STATUS, value);
    if ((value & 8'h1C) !== 8'h08)
      fail($sformatf("session %0d: STATUS 0x%02h after BIST, expected done and no fail", session, value));
    spi_read_burst(ADDR_BIST_FAIL0, 4, values);
    if (values[0] !== 8'h00 || (values[1] & 8'h0F) !== 8'h00)
      fail($sformatf("session %0d: BIST_FAIL1 0x%02h BIST_FAIL0 0x%02h", session, values[1], values[0]));
    cycles = {values[3], values[2]};
    $display("session %0d: BIST_FAIL1 0x%02h BIST_FAIL0 0x%02h BIST_CYCLES %0d, %0d core cycles from the start write",
             session, values[1], values[0], cycles, core_cycles - start_cycle);
    if (cycles < 5120 || longint'(cycles) > core_cycles - start_cycle)
      fail($sformatf("session %0d: BIST_CYCLES %0d out of range", session, cycles));
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("session %0d: bist_done %b bist_fail %b after the reads", session, bist_done, bist_fail));
  endtask

  // MAIN
  real watchdog_us = 1000.0;

  initial begin
    logic [7:0] id;
    int reference_cycles;
    int pulse_cycles;

    $timeformat(-9, 1, " ns", 12);
    $display("run test_mode, core_clk period %0.3f ns", core_period);

    // reset
    #1.0;
    rst_n = 0;
    spi_cs_n = 1;
    #(4 * MAC_PERIOD);
    checks_on = 1;
    #(4 * MAC_PERIOD);
    @(negedge mac_clk);
    #(MAC_PERIOD / 4.0);
    rst_n = 1;
    reg_read(ADDR_ID, id);
    if (id !== CHIP_ID) fail($sformatf("ID reads 0x%02h", id));
    reg_write(ADDR_CTRL, 8'h00);

    // reference session, then one with the pulse
    run_session(0, 0, reference_cycles);
    run_session(1, 1, pulse_cycles);
    if (pulse_cycles != reference_cycles)
      fail($sformatf("BIST_CYCLES %0d with the pulse, %0d without", pulse_cycles, reference_cycles));

    end_run();
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: still going after %0.0f us", watchdog_us));
    end_run();
  end

endmodule
