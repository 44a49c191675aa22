`timescale 1ns / 1ps

module hornsea_ubr_tb;

  // SIZES AND TIMING
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_SYMBOLS = 1 << 15;
  localparam int MAX_LINES = 1 << 14;
  localparam int MAX_DESCS = 4096;
  localparam int DESC_WINDOW = 192;         // words before its frame that a descriptor may start
  localparam int DESC_MARGIN = 32;        // words left between a descriptor's last byte and its frame

  localparam real SAMPLE_PERIOD = 12.207;
  localparam real MAC_PERIOD = 24.414;
  localparam real SPI_PERIOD = 50.0;
  localparam real SAMPLE_DELAY = 2.5;     // inside the 1.0 to 6.0 ns window
  localparam real DESC_DELAY = 5.0;       // after the 2 ns hold, before the 11 ns input delay

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_FLUSH = 7'h03;
  localparam logic [6:0] ADDR_MU = 7'h04;
  localparam logic [6:0] ADDR_TRAIN_THRESH = 7'h05;
  localparam logic [6:0] ADDR_PROF_NUM = 7'h06;
  localparam logic [6:0] ADDR_PROF_CMD = 7'h07;
  localparam logic [6:0] ADDR_STAGE_PTR = 7'h08;
  localparam logic [6:0] ADDR_STAGE_DATA = 7'h09;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h0A;
  localparam logic [6:0] ADDR_BIST_FAIL0 = 7'h0B;
  localparam logic [6:0] ADDR_BIST_FAIL1 = 7'h0C;
  localparam logic [6:0] ADDR_BIST_CYCLES_LO = 7'h0D;
  localparam logic [6:0] ADDR_BIST_CYCLES_HI = 7'h0E;
  localparam logic [6:0] ADDR_SEED_LAT = 7'h10;
  localparam logic [6:0] ADDR_DESC_DROP = 7'h14;
  localparam logic [6:0] ADDR_NO_DESC = 7'h18;
  localparam logic [6:0] ADDR_OVERRUN = 7'h1C;
  localparam logic [6:0] ADDR_SYM_DROP = 7'h20;
  localparam logic [6:0] ADDR_UNTRAINED = 7'h24;
  localparam logic [6:0] ADDR_FRAME_CNT = 7'h28;
  localparam logic [6:0] ADDR_OVERDUE = 7'h2C;
  localparam logic [6:0] ADDR_PREAMBLE = 7'h40;

  localparam logic [7:0] CHIP_ID = 8'h5B;
  localparam logic [15:0] FILLER = 16'h8080;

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
  logic spi_cs_n = 0;                     // raised with the first rst_n fall, so the SPI reset sees an edge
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
  bit core_running = 1;
  bit sample_running = 1;
  bit mac_running = 1;
  longint core_cycles = 0;

  // each clock stops low so that its next edge is a rising one
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk) core_clk = ~core_clk;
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

  realtime core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    core_edge_time = $realtime;
  end

  // ERRORS AND RUN END
  int error_count = 0;
  bit run_ended = 0;

  // the simulator finishes the current time step after $finish, so later calls print nothing
  function automatic void fail(string message);
    if (run_ended) return;
    error_count++;
    $display("[%0t] BENCH ERROR: %s", $time, message);
    if (error_count >= 20) begin
      run_ended = 1;
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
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

  function automatic int bump(int count);
    return count < 255 ? count + 1 : 255;
  endfunction

  // CASE FILES
  string case_root = "tests/cases";

  logic [15:0] word_memory [MAX_WORDS];
  int word_count = 0;
  logic [87:0] desc_memory [MAX_DESCS];
  int desc_count = 0;
  logic [19:0] expect_memory [4 * MAX_SYMBOLS];
  logic [15:0] register_memory [MAX_LINES];
  int register_count = 0;
  logic [15:0] counter_memory [256];
  int counter_count = 0;
  logic [47:0] action_memory [MAX_DESCS];
  int action_count = 0;
  logic [527:0] profile_memory [256];
  int profile_count = 0;

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic need_file(string path);
    if (!readable(path)) begin
      fail($sformatf("case file %s cannot be read", path));
      end_run();
    end
  endtask

  task automatic load_case(string name);
    string folder;
    int lines;
    folder = {case_root, "/", name, "/"};

    need_file({folder, "regs.hex"});
    need_file({folder, "words.hex"});
    need_file({folder, "descs.hex"});
    need_file({folder, "expect.hex"});

    // registers
    $readmemh({folder, "regs.hex"}, register_memory);
    register_count = -1;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (register_memory[i] === 16'hFFFF) begin
        register_count = i;
        break;
      end
    end

    // sample words
    $readmemh({folder, "words.hex"}, word_memory);
    word_count = -1;
    for (int i = 0; i < MAX_WORDS; i++) begin
      if (word_memory[i] === 16'hFFFF) begin
        word_count = i;
        break;
      end
    end

    // descriptors
    $readmemh({folder, "descs.hex"}, desc_memory);
    desc_count = -1;
    for (int i = 0; i < MAX_DESCS; i++) begin
      if (desc_memory[i] === {88{1'b1}}) begin
        desc_count = i;
        break;
      end
    end

    // symbols
    $readmemh({folder, "expect.hex"}, expect_memory);
    lines = -1;
    for (int i = 0; i < 4 * MAX_SYMBOLS; i++) begin
      if (expect_memory[i] === 20'hFFFFF) begin
        lines = i;
        break;
      end
    end

    if (register_count < 0 || word_count < 0 || desc_count < 0 || lines < 0) begin
      fail($sformatf("case %s has a file without its sentinel line", name));
      end_run();
    end
    load_expectations(lines);

    // optional files
    counter_count = 0;
    if (readable({folder, "counters.hex"})) begin
      $readmemh({folder, "counters.hex"}, counter_memory);
      counter_count = -1;
      for (int i = 0; i < 256; i++) begin
        if (counter_memory[i] === 16'hFFFF) begin
          counter_count = i;
          break;
        end
      end
    end
    action_count = 0;
    if (readable({folder, "actions.hex"})) begin
      $readmemh({folder, "actions.hex"}, action_memory);
      action_count = -1;
      for (int i = 0; i < MAX_DESCS; i++) begin
        if (action_memory[i] === {48{1'b1}}) begin
          action_count = i;
          break;
        end
      end
    end
    profile_count = 0;
    if (readable({folder, "writeback.hex"})) begin
      $readmemh({folder, "writeback.hex"}, profile_memory);
      profile_count = -1;
      for (int i = 0; i < 256; i++) begin
        if (profile_memory[i] === {528{1'b1}}) begin
          profile_count = i;
          break;
        end
      end
    end
    if (counter_count < 0 || action_count < 0 || profile_count < 0) begin
      fail($sformatf("case %s has a file without its sentinel line", name));
      end_run();
    end

    $display("case %s: %0d register writes, %0d words, %0d descriptors, %0d symbols, %0d actions",
             name, register_count, word_count, desc_count, lines, action_count);
  endtask

  // SPI MASTER
  logic [7:0] spi_tx [130];
  logic [7:0] spi_rx [130];
  bit spi_locked = 0;
  real spi_setup = SPI_PERIOD / 2.0;       // CS fall to the first rising SCK edge
  real spi_lag = 10.0;                    // last falling SCK edge to CS rise
  real spi_gap = 100.0;                   // CS high between transfers

  task automatic spi_acquire();
    wait (!spi_locked);
    spi_locked = 1;
  endtask

  // MISO is sampled 1 ns before each rising edge, where the previous rising edge launched it
  task automatic spi_shift(input int bit_count, input bit reading);
    logic miso_bit;
    spi_cs_n = 0;
    spi_mosi = spi_tx[0][7];
    #(spi_setup - 1.0);
    for (int i = 0; i < bit_count; i++) begin
      miso_bit = spi_miso;
      spi_rx[i / 8][7 - i % 8] = miso_bit;
      if ((!reading || i < 16) && miso_bit !== 1'b0)
        fail($sformatf("spi_miso is %b outside read data (bit %0d)", miso_bit, i));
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
    #(spi_lag);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(spi_gap);
  endtask

  task automatic spi_write_burst(input logic [6:0] address, input logic [7:0] values [$]);
    spi_acquire();
    spi_tx[0] = {1'b0, address};
    foreach (values[i]) spi_tx[1 + i] = values[i];
    spi_shift(8 * (values.size() + 1), 0);
    foreach (values[i]) note_write(address + 7'(i), values[i]);
    spi_locked = 0;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] values [$];
    values.push_back(value);
    spi_write_burst(address, values);
  endtask

  task automatic spi_read_burst(input logic [6:0] address, input int count, output logic [7:0] values [$]);
    spi_acquire();
    spi_tx[0] = {1'b1, address};
    for (int i = 1; i < count + 2; i++) spi_tx[i] = 8'h00;
    spi_shift(8 * (count + 2), 1);
    values = {};
    for (int i = 0; i < count; i++) values.push_back(spi_rx[2 + i]);
    spi_locked = 0;
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [7:0] value);
    logic [7:0] values [$];
    spi_read_burst(address, 1, values);
    value = values[0];
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [7:0] expected, input logic [7:0] mask,
                            input string name);
    logic [7:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%02h) reads 0x%02h, expected 0x%02h under mask 0x%02h",
                     name, address, value, expected, mask));
  endtask

  // transfer cut after bit_count bits, to end a transfer in the middle of a byte
  task automatic spi_cut(input logic [7:0] first, input logic [7:0] second, input int bit_count);
    spi_acquire();
    spi_tx[0] = first;
    spi_tx[1] = second;
    spi_shift(bit_count, first[7]);
    spi_locked = 0;
  endtask

  // REGISTER ACCESS
  logic [7:0] ctrl_value = 8'h00;
  logic [7:0] written [128];              // last value written to each address

  task automatic wait_profile_idle();
    logic [7:0] status;
    for (int i = 0; i < 64; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1] === 1'b0) return;
    end
    fail("STATUS[1] stays busy after a profile command");
  endtask

  function automatic bit profile_register(logic [6:0] address);
    return address >= ADDR_PROF_NUM && address <= ADDR_STAGE_DATA;
  endfunction

  // consecutive addresses go in one transfer, as auto-increment allows
  task automatic apply_register_list(input bit profiles = 1);
    int line;
    int last;
    logic [6:0] address;
    logic [7:0] values [$];
    line = 0;
    while (line < register_count) begin
      address = register_memory[line][14:8];
      if (!profiles && profile_register(address)) begin
        line++;
        continue;
      end
      values = '{register_memory[line][7:0]};
      last = line;
      while (last + 1 < register_count && values.size() < 64 &&
             register_memory[last + 1][14:8] == register_memory[last][14:8] + 7'd1 &&
             (profiles || !profile_register(register_memory[last + 1][14:8]))) begin
        last++;
        values.push_back(register_memory[last][7:0]);
      end
      spi_write_burst(address, values);
      if (int'(address) <= int'(ADDR_PROF_CMD) && int'(address) + values.size() > int'(ADDR_PROF_CMD))
        wait_profile_idle();
      line = last + 1;
    end
  endtask

  task automatic stage_profile(input logic [511:0] bytes);
    reg_write(ADDR_STAGE_PTR, 8'h00);
    for (int b = 0; b < 64; b++) reg_write(ADDR_STAGE_DATA, bytes[8 * b +: 8]);
  endtask

  task automatic profile_command(input logic [1:0] channel, input logic [6:0] profile, input bit fetch);
    logic [7:0] values [$];
    values.push_back({1'b0, profile});
    values.push_back({fetch, 5'b0, channel});
    spi_write_burst(ADDR_PROF_NUM, values);
    wait_profile_idle();
  endtask

  task automatic fetch_and_compare(input logic [1:0] channel, input logic [6:0] profile, input logic [511:0] bytes);
    logic [7:0] value;
    int wrong;
    profile_command(channel, profile, 1);
    reg_write(ADDR_STAGE_PTR, 8'h00);
    wrong = 0;
    for (int b = 0; b < 64; b++) begin
      reg_read(ADDR_STAGE_DATA, value);
      if (value !== bytes[8 * b +: 8]) begin
        if (wrong < 4)
          fail($sformatf("profile %0d of channel %0d, staging byte %0d reads 0x%02h, expected 0x%02h",
                         profile, channel, b, value, bytes[8 * b +: 8]));
        wrong++;
      end
    end
    if (wrong > 4) fail($sformatf("profile %0d of channel %0d: %0d staging bytes wrong", profile, channel, wrong));
  endtask

  task automatic check_written_profiles();
    for (int i = 0; i < profile_count; i++)
      fetch_and_compare(profile_memory[i][521:520], profile_memory[i][518:512], profile_memory[i][511:0]);
  endtask

  // PAIRING MODEL
  // Frames and descriptors are paired here as the chip must pair them, which gives the
  // expected counters and the descriptor of every burst that will be output.
  logic [7:0] model_frames [4];
  logic [55:0] model_queue [4][$];
  int model_desc_drop [4];
  int model_no_desc [4];
  int model_overdue [4];
  logic [3:0] model_enable = 4'h0;
  bit model_soft = 0;

  int paired_size [4][$];                 // {preamble length, payload length} of each paired burst
  int paired_word [4][$];                 // word index of its frame

  function automatic bit descriptor_valid(logic [55:0] descriptor);
    return descriptor[4:2] <= 3'd4 && descriptor[39:32] <= 8'd96 &&
           int'(descriptor[31:24]) + int'(descriptor[39:32]) <= 192 && descriptor[55:40] != 16'd0;
  endfunction

  function automatic void model_reset();
    for (int c = 0; c < 4; c++) begin
      model_frames[c] = 0;
      model_queue[c].delete();
      model_desc_drop[c] = 0;
      model_no_desc[c] = 0;
      model_overdue[c] = 0;
    end
    model_enable = 4'h0;
    model_soft = 0;
    ctrl_value = 8'h00;
    written[ADDR_MU] = 8'h02;
    written[ADDR_TRAIN_THRESH] = 8'h40;
    for (int i = 0; i < 48; i++) written[int'(ADDR_PREAMBLE) + i] = 8'h00;
  endfunction

  function automatic void model_descriptor(logic [55:0] descriptor);
    int c;
    c = int'(descriptor[1:0]);
    if (model_soft) return;
    if (!descriptor_valid(descriptor) || !model_enable[c] || model_queue[c].size() >= 4)
      model_desc_drop[c] = bump(model_desc_drop[c]);
    else
      model_queue[c].push_back(descriptor);
  endfunction

  function automatic void model_frame(int c, int index);
    logic [7:0] number;
    logic [7:0] distance;
    logic [55:0] descriptor;
    number = model_frames[c];
    model_frames[c] = model_frames[c] + 8'd1;
    if (model_soft || !model_enable[c]) return;

    // overdue entries
    for (int i = model_queue[c].size() - 1; i >= 0; i--) begin
      distance = number - model_queue[c][i][15:8];
      if (distance >= 8'd1 && distance <= 8'd127) begin
        model_queue[c].delete(i);
        model_overdue[c] = bump(model_overdue[c]);
      end
    end

    // head pairs or the burst is lost
    if (model_queue[c].size() > 0 && model_queue[c][0][15:8] == number) begin
      descriptor = model_queue[c].pop_front();
      paired_size[c].push_back((int'(descriptor[39:32]) << 16) | int'(descriptor[55:40]));
      paired_word[c].push_back(index);
    end else begin
      model_no_desc[c] = bump(model_no_desc[c]);
    end
  endfunction

  function automatic void note_write(logic [6:0] address, logic [7:0] value);
    written[address] = value;
    if (address == ADDR_CTRL) begin
      ctrl_value = value;
      model_enable = value[7:4];
      if (value[0]) begin
        for (int c = 0; c < 4; c++) model_queue[c].delete();
      end
      model_soft = value[0];
    end
    if (address == ADDR_FLUSH) begin
      for (int c = 0; c < 4; c++) begin
        if (value[c]) model_queue[c].delete();
      end
    end
  endfunction

  // SAMPLE STREAM
  bit stream_request = 0;
  bit streaming = 0;
  bit pair_second = 0;
  int word_index = 0;
  logic [1:0] idle_channel = 0;
  int frames_sent [4];

  // the source switches only between pairs, so idle words never split an I,Q pair
  initial forever begin
    @(posedge sample_clk);
    #(SAMPLE_DELAY);
    if (!pair_second) streaming = stream_request && word_index < word_count;
    if (streaming) begin
      sample_frame = word_memory[word_index][12];
      sample_tag = word_memory[word_index][11:10];
      sample_data = word_memory[word_index][9:0];
      if (sample_frame) begin
        frames_sent[sample_tag]++;
        model_frame(int'(sample_tag), word_index);
      end
      word_index++;
    end else begin
      sample_frame = 0;
      sample_tag = idle_channel;
      sample_data = '0;
      if (pair_second) idle_channel = idle_channel + 2'd1;
    end
    pair_second = !pair_second;
  end

  task automatic stream_restart();
    stream_request = 0;
    wait (!streaming);
    word_index = 0;
  endtask

  // DESCRIPTOR PORT
  bit desc_request = 0;
  bit desc_hold = 0;
  bit desc_busy = 0;
  bit desc_early_first = 0;
  int desc_next = 0;
  logic [7:0] sequence_offset [4];

  task automatic send_descriptor(input logic [55:0] descriptor);
    bit ready;
    desc_busy = 1;
    @(posedge mac_clk);
    #(DESC_DELAY);
    for (int b = 0; b < 7; b++) begin
      desc_data = descriptor[8 * b +: 8];
      desc_valid = 1;
      forever begin
        @(negedge mac_clk);
        ready = desc_ready;
        @(posedge mac_clk);
        if (ready) break;
      end
      #(DESC_DELAY);
    end
    desc_valid = 0;
    desc_data = '0;
    model_descriptor(descriptor);
    desc_busy = 0;
  endtask

  initial forever begin
    int frame_word;
    logic [55:0] descriptor;
    wait (desc_request && !desc_hold && desc_next < desc_count);
    frame_word = int'(desc_memory[desc_next][87:56]);
    if (!(desc_early_first && desc_next == 0))
      wait (word_index + DESC_WINDOW >= frame_word || !desc_request || desc_hold);
    if (desc_request && !desc_hold) begin
      descriptor = desc_memory[desc_next][55:0];
      descriptor[15:8] = descriptor[15:8] + sequence_offset[descriptor[1:0]];
      send_descriptor(descriptor);
      if (stream_request && word_index + DESC_MARGIN > frame_word)
        fail($sformatf("descriptor %0d delivered at word %0d, too late for its frame word %0d",
                       desc_next, word_index, frame_word));
      desc_next++;
    end
  end

  // ACTIONS DURING TRAFFIC
  bit action_request = 0;
  int action_next = 0;

  initial forever begin
    wait (action_request && action_next < action_count);
    wait (word_index >= int'(action_memory[action_next][47:16]) || !action_request);
    if (action_request) begin
      reg_write(action_memory[action_next][14:8], action_memory[action_next][7:0]);
      if (action_memory[action_next][14:8] == ADDR_PROF_CMD) wait_profile_idle();
      action_next++;
    end
  end

  // SYMBOL CHECKS
  logic [16:0] expected [4][MAX_SYMBOLS];  // {last, data} in the model's order
  int expected_count [4];
  int expected_bursts [4];
  int pointer [4];
  int burst_begin [4];
  int burst_index [4];
  int cuts [4];
  int vanished [4];
  int cut_limit_word = -1;                // bursts framed before this word may be cut or lost
  bit soft_reset_active = 0;
  int symbols_received = 0;
  longint last_symbol_time = 0;

  longint first_end_cycle [4];
  longint last_end_cycle [4];
  longint symbols_after_first [4];
  int bursts_complete [4];

  function automatic void load_expectations(int lines);
    int c;
    for (c = 0; c < 4; c++) begin
      expected_count[c] = 0;
      expected_bursts[c] = 0;
    end
    for (int i = 0; i < lines; i++) begin
      c = int'(expect_memory[i][17:16]);
      if (expected_count[c] < MAX_SYMBOLS) begin
        expected[c][expected_count[c]] = {expect_memory[i][18], expect_memory[i][15:0]};
        expected_count[c]++;
        if (expect_memory[i][18]) expected_bursts[c]++;
      end
    end
    clear_progress();
  endfunction

  function automatic void clear_progress();
    for (int c = 0; c < 4; c++) begin
      pointer[c] = 0;
      burst_begin[c] = 0;
      burst_index[c] = 0;
      cuts[c] = 0;
      vanished[c] = 0;
      bursts_complete[c] = 0;
      symbols_after_first[c] = 0;
      paired_size[c].delete();
      paired_word[c].delete();
    end
  endfunction

  function automatic bit at_risk(int c, int index);
    return index < paired_word[c].size() && paired_word[c][index] < cut_limit_word;
  endfunction

  function automatic int burst_end(int c, int from);
    int p;
    p = from;
    while (p < expected_count[c] && !expected[c][p][16]) p++;
    return p + 1;
  endfunction

  // a burst has ended in the model's order, whole or cut
  function automatic void close_burst(int c, bit whole);
    int size;
    int preamble;
    int payload;
    if (burst_index[c] >= paired_size[c].size()) begin
      fail($sformatf("channel %0d output a burst with no paired descriptor", c));
    end else begin
      size = paired_size[c][burst_index[c]];
      preamble = size >> 16;
      payload = size & 16'hFFFF;
      if (whole && pointer[c] - burst_begin[c] != payload)
        fail($sformatf("channel %0d burst %0d has %0d symbols, its descriptor %0d",
                       c, burst_index[c], pointer[c] - burst_begin[c], payload));
      if (whole) begin
        if (bursts_complete[c] == 0) begin
          first_end_cycle[c] = core_cycles;
        end else begin
          last_end_cycle[c] = core_cycles;
          symbols_after_first[c] += preamble + payload;
        end
        bursts_complete[c]++;
      end
    end
    burst_index[c]++;
    burst_begin[c] = pointer[c];
  endfunction

  function automatic void receive_symbol(int c, logic last, logic [15:0] data);
    bit filler;
    int p;
    int q;
    int k;
    p = pointer[c];
    filler = last && data == FILLER;
    symbols_received++;
    last_symbol_time = $time;

    // soft values
    if (!filler && (data[15:8] == 8'h80 || data[7:0] == 8'h80))
      fail($sformatf("channel %0d symbol 0x%04h last %b holds the code 0x80", c, data, last));
    if (filler && soft_reset_active)
      fail($sformatf("channel %0d filler during soft reset", c));
    if (burst_index[c] >= paired_size[c].size())
      fail($sformatf("channel %0d symbol 0x%04h with no paired descriptor", c, data));

    // in order
    if (p < expected_count[c] && expected[c][p] == {last, data}) begin
      pointer[c] = p + 1;
      if (last) close_burst(c, 1);
      return;
    end

    // cut burst ends with a filler
    if (filler && p > burst_begin[c] && at_risk(c, burst_index[c])) begin
      pointer[c] = burst_end(c, p);
      cuts[c]++;
      $display("[%0t] channel %0d burst %0d cut after %0d symbols", $time, c, burst_index[c], p - burst_begin[c]);
      close_burst(c, 0);
      return;
    end

    // lost bursts give no symbol at all
    if (!filler && p == burst_begin[c]) begin
      q = p;
      k = burst_index[c];
      while (at_risk(c, k) && q < expected_count[c]) begin
        q = burst_end(c, q);
        k++;
        if (q < expected_count[c] && expected[c][q] == {last, data}) begin
          while (burst_index[c] < k) begin
            $display("[%0t] channel %0d burst %0d lost", $time, c, burst_index[c]);
            vanished[c]++;
            pointer[c] = burst_end(c, pointer[c]);
            close_burst(c, 0);
          end
          pointer[c] = q + 1;
          if (last) close_burst(c, 1);
          return;
        end
      end
    end

    // mismatch
    if (p < expected_count[c]) begin
      fail($sformatf("channel %0d burst %0d symbol %0d is 0x%04h last %b, expected 0x%04h last %b",
                     c, burst_index[c], p - burst_begin[c], data, last, expected[c][p][15:0], expected[c][p][16]));
      pointer[c] = p + 1;
      if (expected[c][p][16]) close_burst(c, 1);
    end else begin
      fail($sformatf("channel %0d extra symbol 0x%04h last %b", c, data, last));
    end
  endfunction

  function automatic bit all_received();
    for (int c = 0; c < 4; c++) begin
      if (pointer[c] < expected_count[c]) return 0;
    end
    return 1;
  endfunction

  // remaining bursts may only be missing where they were at risk
  function automatic void finish_expectations();
    for (int c = 0; c < 4; c++) begin
      if (pointer[c] > burst_begin[c])
        fail($sformatf("channel %0d burst %0d stopped after %0d symbols with no filler",
                       c, burst_index[c], pointer[c] - burst_begin[c]));
      while (pointer[c] < expected_count[c] && pointer[c] == burst_begin[c] && at_risk(c, burst_index[c])) begin
        vanished[c]++;
        pointer[c] = burst_end(c, pointer[c]);
        close_burst(c, 0);
      end
      if (pointer[c] < expected_count[c])
        fail($sformatf("channel %0d: %0d of %0d symbols missing", c, expected_count[c] - pointer[c], expected_count[c]));
      if (paired_size[c].size() != expected_bursts[c])
        fail($sformatf("channel %0d paired %0d bursts, the case expects %0d",
                       c, paired_size[c].size(), expected_bursts[c]));
    end
  endfunction

  // OUTPUT MONITORS
  bit checks_on = 0;
  bit capturing = 0;                      // symbols go to captured instead of the checks
  logic [18:0] captured [$];              // {tag, last, data}
  bit bist_allowed = 0;
  int mac_cycles_in_reset = 0;
  int cycles_cs_high = 0;

  always @(negedge mac_clk) begin
    if (checks_on) begin
      if (sym_valid !== 1'b1 && (sym_data !== '0 || sym_tag !== '0 || sym_last !== 1'b0))
        fail($sformatf("sym_* not 0 without sym_valid: data 0x%04h tag %0d last %b", sym_data, sym_tag, sym_last));
      if (!rst_n && mac_cycles_in_reset > 0 && (desc_ready !== 1'b0 || sym_valid !== 1'b0))
        fail("desc_ready or sym_valid high while rst_n is low");
      if (soft_reset_active && desc_ready !== 1'b0)
        fail("desc_ready high during soft reset");
      if (sym_valid === 1'b1) begin
        if (capturing) captured.push_back({sym_tag, sym_last, sym_data});
        else receive_symbol(int'(sym_tag), sym_last, sym_data);
      end
      mac_cycles_in_reset = rst_n ? 0 : mac_cycles_in_reset + 1;
    end
  end

  // DESCRIPTOR PORT RELEASE
  // desc_ready must stay low until the fourth rising mac_clk edge after rst_n rises
  int release_edges = 0;

  always @(posedge mac_clk or negedge rst_n) begin
    if (!rst_n) release_edges <= 0;
    else if (release_edges < 4) release_edges <= release_edges + 1;
  end

  always @(negedge mac_clk) begin
    if (checks_on && rst_n && release_edges < 4 && desc_ready === 1'b1)
      fail($sformatf("desc_ready high %0d mac_clk edges after rst_n rose", release_edges));
  end

  always @(posedge core_clk) begin
    if (checks_on) begin
      if ($isunknown({desc_ready, sym_data, sym_tag, sym_valid, sym_last, spi_miso, bist_done, bist_fail}))
        fail($sformatf("unknown output: desc_ready %b sym_valid %b sym_last %b sym_tag %b sym_data %h spi_miso %b bist_done %b bist_fail %b",
                       desc_ready, sym_valid, sym_last, sym_tag, sym_data, spi_miso, bist_done, bist_fail));
      if (cycles_cs_high > 1 && spi_miso !== 1'b0)
        fail("spi_miso high while spi_cs_n is high");
      if (bist_fail !== 1'b0)
        fail("bist_fail high");
      if (!bist_allowed && bist_done !== 1'b0)
        fail("bist_done high with no BIST session");
    end
    cycles_cs_high = spi_cs_n ? cycles_cs_high + 1 : 0;
  end

  // BIST STATUS PINS
  // The output constraint bounds bist_done and bist_fail to two core periods, because both are static once
  // a session has ended. This holds them to it: bist_fail is settled when bist_done rises and neither moves
  // again until the host starts the next session.
  bit   bist_restarting = 0;
  logic bist_done_before = 1'b0;
  logic bist_fail_before = 1'b0;

  always @(posedge core_clk) begin
    if (checks_on && bist_done_before === 1'b1) begin
      if (bist_fail !== bist_fail_before)
        fail("bist_fail changed after bist_done rose");
      if (bist_done !== 1'b1 && !bist_restarting && rst_n === 1'b1)
        fail("bist_done fell with no new session");
    end
    bist_done_before <= bist_done;
    bist_fail_before <= bist_fail;
  end

  // RESET AND BRING-UP
  // rst_n rises a quarter period before a rising mac_clk edge, so the edge count is unambiguous
  task automatic release_reset();
    @(negedge mac_clk);
    #(MAC_PERIOD / 4.0);
    rst_n = 1;
  endtask

  // A pulse that spans no rising core_clk edge is the shortest reset the core can see, so what
  // was in flight at the fall must be cleared by the reset alone. rst_n rises as in release_reset.
  // The sample source stops with the fall, so no frame reaches the chip after the pulse.
  task automatic reset_pulse(input realtime width);
    realtime fall;
    realtime edge_time;
    forever begin
      @(negedge mac_clk);
      fall = $realtime + MAC_PERIOD / 4.0 - width;
      edge_time = core_edge_time + core_period;
      while (edge_time < fall - 0.5) edge_time += core_period;
      if (edge_time > fall + width + 0.5) break;
    end
    #(MAC_PERIOD / 4.0 - width);
    rst_n = 0;
    stream_request = 0;
    #(width);
    rst_n = 1;
  endtask

  task automatic chip_reset();
    logic [7:0] id;
    desc_hold = 1;
    wait (!desc_busy);
    stream_request = 0;
    action_request = 0;
    desc_request = 0;
    rst_n = 0;
    spi_cs_n = 1;
    model_reset();
    clear_progress();
    for (int c = 0; c < 4; c++) begin
      frames_sent[c] = 0;
      sequence_offset[c] = 0;
    end
    #(4 * MAC_PERIOD);
    checks_on = 1;
    #(4 * MAC_PERIOD);
    release_reset();
    desc_hold = 0;

    // first access after release
    spi_setup = 10.0;
    reg_read(ADDR_ID, id);
    spi_setup = SPI_PERIOD / 2.0;
    if (id !== CHIP_ID) fail($sformatf("ID right after reset reads 0x%02h", id));
  endtask

  task automatic start_traffic(input bit early_first);
    desc_next = 0;
    action_next = 0;
    desc_early_first = early_first;
    word_index = 0;
    desc_request = 1;
    action_request = 1;
    stream_request = 1;
  endtask

  task automatic stop_traffic();
    desc_request = 0;
    action_request = 0;
    stream_request = 0;
    wait (!desc_busy && !spi_locked && !streaming);
  endtask

  // waits for the stream, the descriptors and every symbol, or for 20 us of silence
  task automatic wait_traffic_done(input bit tolerant);
    longint quiet;
    for (int i = 0; i < 400000 && word_index < word_count; i++) #(1000.0);
    if (word_index < word_count) fail("sample stream did not finish");
    for (int i = 0; i < 2000 && (action_next < action_count || desc_next < desc_count); i++) #(1000.0);
    if (desc_next < desc_count) fail($sformatf("only %0d of %0d descriptors sent", desc_next, desc_count));
    if (action_next < action_count) fail($sformatf("only %0d of %0d actions done", action_next, action_count));
    for (int i = 0; i < 1000 && !all_received(); i++) begin
      quiet = $time - last_symbol_time;
      if (tolerant && quiet > 20000) break;
      #(1000.0);
    end
    #(3000.0);
    stop_traffic();
    finish_expectations();
  endtask

  // COUNTER CHECKS
  task automatic check_counters(input bit drop_accounting, input bit untrained_free);
    logic [7:0] values [$];
    bit listed [128];
    int expected_value;
    int address;
    string name;

    for (int i = 0; i < 128; i++) listed[i] = 0;
    for (int i = 0; i < counter_count; i++) listed[counter_memory[i][14:8]] = 1;

    spi_read_burst(ADDR_DESC_DROP, 28, values);
    for (int c = 0; c < 4; c++) begin
      for (int group = 0; group < 7; group++) begin
        address = int'(ADDR_DESC_DROP) + 4 * group + c;
        expected_value = -1;
        case (group)
          0: begin name = "DESC_DROP"; expected_value = model_desc_drop[c]; end
          1: begin name = "NO_DESC"; expected_value = model_no_desc[c]; end
          2: begin name = "OVERRUN"; expected_value = drop_accounting ? -1 : 0; end
          3: begin name = "SYM_DROP"; expected_value = drop_accounting ? -1 : 0; end
          4: begin name = "UNTRAINED"; expected_value = untrained_free ? -1 : 0; end
          5: begin name = "FRAME_CNT"; expected_value = int'(model_frames[c]); end
          default: begin name = "OVERDUE"; expected_value = model_overdue[c]; end
        endcase
        if (group == 4 && listed[address]) expected_value = -1;
        if (expected_value >= 0 && values[4 * group + c] != 8'(expected_value))
          fail($sformatf("%s[%0d] reads %0d, expected %0d", name, c, values[4 * group + c], expected_value));
      end

      // every lost or cut burst is counted once
      if (drop_accounting && cuts[c] + vanished[c] != int'(values[8 + c]) + int'(values[12 + c]))
        fail($sformatf("channel %0d: %0d bursts cut and %0d lost, OVERRUN %0d and SYM_DROP %0d",
                       c, cuts[c], vanished[c], values[8 + c], values[12 + c]));
    end

    // the case's own figures
    for (int i = 0; i < counter_count; i++)
      reg_expect(counter_memory[i][14:8], counter_memory[i][7:0], 8'hFF, "case counter");
  endtask

  task automatic report_seed_latency();
    logic [7:0] values [$];
    int largest;
    spi_read_burst(ADDR_SEED_LAT, 4, values);
    largest = 0;
    for (int c = 0; c < 4; c++) begin
      $display("SEED_LAT[%0d] = %0d", c, values[c]);
      if (int'(values[c]) > largest) largest = int'(values[c]);
    end
    $display("FIGURE seed_latency_cycles %0d", largest);
  endtask

  task automatic report_symbol_cycles();
    real worst;
    real cycles;
    worst = 0.0;
    for (int c = 0; c < 4; c++) begin
      if (bursts_complete[c] >= 2 && symbols_after_first[c] > 0) begin
        cycles = real'(last_end_cycle[c] - first_end_cycle[c]) / real'(symbols_after_first[c]);
        $display("channel %0d: %0d bursts, %0.3f core cycles a symbol", c, bursts_complete[c], cycles);
        if (cycles > worst) worst = cycles;
      end
    end
    if (worst == 0.0) fail("no channel gave two whole bursts for the throughput figure");
    $display("FIGURE symbol_cycles %0.2f", worst);
  endtask

  // CASE RUNS
  task automatic run_case(input string name, input bit tolerant);
    load_case(name);
    chip_reset();
    apply_register_list();
    cut_limit_word = tolerant ? MAX_WORDS : -1;
    start_traffic(0);
  endtask

  task automatic close_case(input bit tolerant, input bit untrained_free);
    wait_traffic_done(tolerant);
    check_counters(tolerant, untrained_free);
    check_written_profiles();
    report_seed_latency();
  endtask

  task automatic run_workload();
    run_case("workload", 0);
    close_case(0, 0);
    report_symbol_cycles();
  endtask

  // Commits to a profile that no burst uses are timed around every frame, so that they meet
  // seed reads and write-backs on the same macros. The results must not change.
  task automatic run_strobes();
    logic [6:0] spare;
    bit used [128];
    int offsets [7] = '{84, 78, 72, 66, 60, 54, 48};
    int target;
    int previous;
    int count;

    run_case("strobes", 0);
    for (int p = 0; p < 128; p++) used[p] = 0;
    for (int i = 0; i < desc_count; i++) used[desc_memory[i][22:16]] = 1;
    for (int i = 0; i < profile_count; i++) used[profile_memory[i][518:512]] = 1;
    spare = 7'h7F;
    while (used[spare] && spare > 0) spare--;

    previous = -1000;
    count = 0;
    for (int i = 0; i < word_count; i++) begin
      if (word_memory[i][12] && i - previous > 200) begin
        previous = i;
        target = i - offsets[count % 7];
        wait (word_index >= target);
        if (word_index < i) begin
          profile_command(2'(count), spare, 0);
          count++;
        end
      end
    end
    $display("%0d commits of spare profile %0d during traffic", count, spare);
    close_case(0, 0);
  endtask

  task automatic run_errors();
    run_case("errors", 0);
    close_case(0, 0);
  endtask

  task automatic run_profiles();
    run_case("profiles", 0);
    close_case(0, 0);
    run_counts();
  endtask

  task automatic run_untrained();
    logic [7:0] values [$];
    int total;
    int write_backs;
    run_case("untrained", 0);
    close_case(0, 1);
    spi_read_burst(ADDR_UNTRAINED, 4, values);
    total = 0;
    foreach (values[c]) total += int'(values[c]);
    if (total == 0) fail("no burst counted as untrained");

    // write-back count near 0xFF
    write_backs = int'(profile_memory[0][8 * COUNT_BYTE +: 8]) - int'(staged_bytes() >> (8 * COUNT_BYTE) & 8'hFF);
    count_replay(8'hFD, write_backs, 0);
    count_replay(8'hFE, write_backs, 1);
    if (count_steps_seen != 4'b1111)
      fail($sformatf("count replays met only steps %04b of {untrained at 0xFF, trained from 0xFF, 0xFE, below}",
                     count_steps_seen));
  endtask

  // WRITE-BACK COUNT
  // The case is replayed with its profile committed at a count near 0xFF, and the status word is fetched
  // after each burst of the replay. A trained burst adds one to the count, which stops at 0xFF, and an
  // untrained burst leaves the word as it was. Each fetch must finish before the next burst outputs a
  // symbol, because that burst's write-back may come any time after.
  localparam int COUNT_BYTE = 41;          // staging byte of status bits [15:8]
  localparam int STATUS_BYTE = 40;

  logic [3:0] count_steps_seen = '0;       // {untrained at 0xFF, trained from 0xFF, from 0xFE, from below}

  // the commit of the register list takes the last staged count byte
  task automatic stage_count(input logic [7:0] count);
    int pointer;
    int line;
    pointer = 0;
    line = -1;
    for (int i = 0; i < register_count; i++) begin
      if (register_memory[i][14:8] == ADDR_STAGE_PTR) pointer = int'(register_memory[i][5:0]);
      if (register_memory[i][14:8] == ADDR_STAGE_DATA) begin
        if (pointer == COUNT_BYTE) line = i;
        pointer = (pointer + 1) % 64;
      end
    end
    if (line < 0) begin
      fail("the register list stages no write-back count");
      end_run();
    end
    register_memory[line][7:0] = count;
  endtask

  task automatic count_replay(input logic [7:0] start, input int write_backs, input bit whole);
    logic [1:0] channel;
    logic [6:0] profile;
    logic [7:0] count;
    logic [7:0] status;
    logic [7:0] expected_status;
    logic [7:0] untrained;
    logic [7:0] value;
    logic [511:0] bytes;
    bit trained;
    string outcome;
    int trained_bursts;

    if (profile_count != 1) begin
      fail("the count replay needs a case that lists exactly one profile");
      return;
    end
    channel = profile_memory[0][521:520];
    profile = profile_memory[0][518:512];
    expected_status = staged_bytes() >> (8 * STATUS_BYTE) & 8'hFF;
    stage_count(start);
    reg_read(ADDR_UNTRAINED + 7'(channel), untrained);
    count = start;
    trained_bursts = 0;
    cut_limit_word = -1;
    replay_after_soft_reset();

    for (int k = 0; k < expected_bursts[channel]; k++) begin
      for (int i = 0; i < 400 && burst_index[channel] <= k; i++) #(500.0);
      if (burst_index[channel] <= k) begin
        fail($sformatf("count replay from 0x%02h: burst %0d of channel %0d did not end", start, k, channel));
        break;
      end

      // an untrained burst steps UNTRAINED and is not written back
      #(1000.0);
      reg_read(ADDR_UNTRAINED + 7'(channel), value);
      trained = value == untrained;
      untrained = value;
      if (trained) begin
        count_steps_seen |= count == 8'hFF ? 4'b0100 : count == 8'hFE ? 4'b0010 : 4'b0001;
        count = 8'(bump(int'(count)));
        expected_status[1] = 1'b1;
        trained_bursts++;
      end else if (count == 8'hFF) begin
        count_steps_seen |= 4'b1000;
      end

      // status word of the profile
      profile_command(channel, profile, 1);
      if (burst_index[channel] != k + 1 || pointer[channel] != burst_begin[channel])
        fail($sformatf("count replay from 0x%02h: the fetch after burst %0d ended after a symbol of the next burst",
                       start, k));
      reg_write(ADDR_STAGE_PTR, 8'(STATUS_BYTE));
      reg_read(ADDR_STAGE_DATA, status);
      reg_read(ADDR_STAGE_DATA, value);
      outcome = trained ? "trained" : "untrained";
      $display("count replay from 0x%02h: burst %0d %s, status word 0x%02h%02h", start, k, outcome, value, status);
      if (value !== count || status !== expected_status)
        fail($sformatf("count replay from 0x%02h: after burst %0d the status word reads 0x%02h%02h, expected 0x%02h%02h",
                       start, k, value, status, count, expected_status));
    end
    wait_traffic_done(0);
    if (trained_bursts != write_backs)
      fail($sformatf("count replay from 0x%02h: %0d bursts trained, the case wrote back %0d", start, trained_bursts,
                     write_backs));

    // the whole profile as the case wrote it back, with the count of this replay
    if (whole) begin
      bytes = profile_memory[0][511:0];
      bytes[8 * COUNT_BYTE +: 8] = count;
      fetch_and_compare(channel, profile, bytes);
    end
  endtask

  // BURSTS IN FLIGHT TOGETHER
  // The counts case follows the profiles case after a soft reset. Its stream starts at a fixed offset from
  // core_clk, so that every word meets the core in the same cycles as when its frames were placed. In each
  // pair on channel 3 the first burst's write-back is then requested 1 to 3 cycles after the second burst's
  // seed read has started, and the count that it carries into the second burst's record must outlast that
  // read's status beat. Channel 0's profile is committed at 0xFF, and its two bursts are in flight together.
  // A retiming of the sample port, the equalizer or the tap store moves the offsets, which only a probe of the
  // tap store shows.
  localparam real COUNT_PHASE = 5.268;     // ns from a core_clk edge to the stream's first sample_clk edge

  // count that the register list commits to a profile
  function automatic int committed_count(logic [1:0] channel, logic [6:0] profile);
    logic [7:0] staged;
    logic [6:0] number;
    int pointer;
    int count;
    staged = 8'h00;
    number = 7'h00;
    pointer = 0;
    count = -1;
    for (int i = 0; i < register_count; i++) begin
      case (register_memory[i][14:8])
        ADDR_STAGE_PTR: pointer = int'(register_memory[i][5:0]);
        ADDR_STAGE_DATA: begin
          if (pointer == COUNT_BYTE) staged = register_memory[i][7:0];
          pointer = (pointer + 1) % 64;
        end
        ADDR_PROF_NUM: number = register_memory[i][6:0];
        ADDR_PROF_CMD: begin
          if (!register_memory[i][7] && register_memory[i][1:0] == channel && number == profile)
            count = int'(staged);
        end
        default: ;
      endcase
    end
    return count;
  endfunction

  task automatic run_counts();
    logic [1:0] channel;
    logic [6:0] profile;
    logic [7:0] status;
    logic [7:0] count;
    logic [7:0] expected;
    int committed;
    int bursts;

    load_case("counts");
    cut_limit_word = -1;
    replay_after_soft_reset(COUNT_PHASE);
    wait_traffic_done(0);

    // status word of each listed profile
    for (int i = 0; i < profile_count; i++) begin
      channel = profile_memory[i][521:520];
      profile = profile_memory[i][518:512];
      committed = committed_count(channel, profile);
      expected = profile_memory[i][8 * COUNT_BYTE +: 8];
      bursts = 0;
      for (int j = 0; j < desc_count; j++) begin
        if (desc_memory[j][1:0] == channel && desc_memory[j][22:16] == profile) bursts++;
      end

      profile_command(channel, profile, 1);
      reg_write(ADDR_STAGE_PTR, 8'(STATUS_BYTE));
      reg_read(ADDR_STAGE_DATA, status);
      reg_read(ADDR_STAGE_DATA, count);
      $display("profile %0d of channel %0d: count %0d after %0d bursts from %0d", profile, channel, count, bursts,
               committed);
      if (status !== profile_memory[i][8 * STATUS_BYTE +: 8])
        fail($sformatf("profile %0d of channel %0d: status byte 0x%02h after its bursts, expected 0x%02h",
                       profile, channel, status, profile_memory[i][8 * STATUS_BYTE +: 8]));
      if (count !== expected && committed == 255)
        fail($sformatf("profile %0d of channel %0d, committed at count 0xFF: %0d bursts in flight together %s",
                       profile, channel, bursts, $sformatf("leave 0x%02h, expected 0x%02h", count, expected)));
      else if (count !== expected)
        fail($sformatf("profile %0d of channel %0d: %0d bursts in flight together from count %0d leave %0d, %s",
                       profile, channel, bursts, committed, count,
                       $sformatf("expected %0d, so the count carried into the later burst was lost", expected)));
    end
  endtask

  task automatic run_overload();
    int total;
    logic [7:0] value;
    run_case("overload", 1);
    close_case(1, 1);
    total = 0;
    for (int c = 0; c < 4; c++) begin
      reg_read(ADDR_OVERRUN + 7'(c), value);
      total += int'(value);
    end
    if (total == 0) fail("no overrun happened under overload");
  endtask

  // The first burst of channels 2 and 3 is cut in its payload by the frame of the second one
  task automatic run_truncation();
    int total;
    run_case("truncation", 0);
    cut_limit_word = int'(desc_memory[2][87:56]);
    close_case(1, 0);
    total = 0;
    for (int c = 2; c < 4; c++) begin
      if (cuts[c] == 0) fail($sformatf("channel %0d burst not cut by the next frame", c));
      total += cuts[c];
    end
    $display("%0d bursts cut by a frame", total);
  endtask

  task automatic run_macstop();
    int waited;
    int lost;
    run_case("macstop", 0);
    for (waited = 0; waited < 100000 && symbols_received < 8; waited++) #(100.0);
    if (symbols_received < 8) fail("no symbols before mac_clk stop");

    // stop mac_clk long enough for the symbol FIFO to fill
    mac_running = 0;
    $display("[%0t] mac_clk stopped", $time);
    #(10000.0);
    cut_limit_word = word_index;
    mac_running = 1;
    $display("[%0t] mac_clk running, bursts framed before word %0d may be cut", $time, cut_limit_word);
    close_case(1, 1);
    lost = 0;
    for (int c = 0; c < 4; c++) lost += cuts[c] + vanished[c];
    if (lost == 0) fail("stopping mac_clk dropped nothing");

    // core_clk stops, sample_clk runs
    core_stops();
  endtask

  // KEEP RULE
  // Two trained bursts on one profile follow each other, and the profile's own content is committed at
  // each core cycle around the end of the first. A commit that completes before the seed bank moves
  // cancels the keep rule, so the second burst starts from its seed. One that completes after the move
  // finds the kept taps already in use. The case lists both symbol streams.
  localparam int KEEP_CHANNEL = 0;
  localparam int KEEP_FIRST = -6;          // trial offsets in core cycles
  localparam int KEEP_LAST = 6;
  // Both figures below were measured in the probe run, and a retiming of the equalizer or the tap store
  // moves them. At offset 0 the commit starts in the cycle in which the first burst ends. From offset 2
  // the write-back takes the macros first, and the commit completes after the move.
  localparam real KEEP_LEAD = 11791.32;    // ns from the stream's first core edge to the commit transfer at offset 0
  localparam int KEEP_KEPT_FROM = 2;

  logic [16:0] seeded [MAX_SYMBOLS];
  realtime stream_phase = -1.0;

  task automatic load_seeded();
    string path;
    int n;
    path = {case_root, "/keep/seeded.hex"};
    need_file(path);
    $readmemh(path, expect_memory);
    n = 0;
    for (int i = 0; i < 4 * MAX_SYMBOLS && expect_memory[i] !== 20'hFFFFF; i++) begin
      if (int'(expect_memory[i][17:16]) == KEEP_CHANNEL) begin
        seeded[n] = {expect_memory[i][18], expect_memory[i][15:0]};
        n++;
      end
    end
  endtask

  function automatic logic [511:0] staged_bytes();
    logic [511:0] bytes;
    int pointer;
    bytes = '0;
    pointer = 0;
    for (int i = 0; i < register_count; i++) begin
      if (register_memory[i][14:8] == ADDR_STAGE_PTR) pointer = int'(register_memory[i][5:0]);
      if (register_memory[i][14:8] == ADDR_STAGE_DATA) begin
        bytes[8 * pointer +: 8] = register_memory[i][7:0];
        pointer = (pointer + 1) % 64;
      end
    end
    return bytes;
  endfunction

  // The stream starts at a sample_clk edge that lies as far after a core_clk edge as in the first trial,
  // so that every trial meets the core in the same cycles. At the simulated periods (8.696 and 12.208 ns)
  // the offset repeats every 1,087 sample periods, and the stream starts on every other edge.
  task automatic start_stream_in_phase(output realtime core_edge);
    realtime phase;
    for (int i = 0; i < 2500; i++) begin
      @(posedge sample_clk);
      phase = $realtime - core_edge_time;
      if (!pair_second && (stream_phase < 0.0 ? phase > 1.0 && phase < core_period - 1.0
                                              : phase > stream_phase - 0.0005 && phase < stream_phase + 0.0005)) begin
        stream_phase = phase;
        core_edge = core_edge_time;
        stream_request = 1;
        return;
      end
    end
    fail("no sample_clk edge lies at the first trial's offset from core_clk");
    end_run();
  endtask

  // outcome 1: the second burst started from its seed, 2: from the kept taps
  task automatic keep_trial(input int offset, output int outcome);
    realtime core_edge;
    int symbols;
    bit kept;
    bit seed;
    string source;

    // restart under soft reset, with the first descriptor waiting on the port
    for (int c = 0; c < 4; c++) sequence_offset[c] = model_frames[c];
    clear_progress();
    captured.delete();
    capturing = 1;
    reg_write(ADDR_CTRL, ctrl_value | 8'h01);
    hold_soft_reset_check();
    word_index = 0;
    desc_next = 0;
    desc_early_first = 1;
    desc_request = 1;
    #(200.0);
    if (!desc_busy) fail("first descriptor not waiting during soft reset");
    soft_reset_active = 0;
    reg_write(ADDR_CTRL, ctrl_value & 8'hFE);
    for (int i = 0; i < 400 && desc_ready !== 1'b1; i++) #(2.0);

    // commit at the offset
    start_stream_in_phase(core_edge);
    #(core_edge + KEEP_LEAD + real'(offset) * core_period - $realtime);
    reg_write(ADDR_PROF_CMD, {6'b0, 2'(KEEP_CHANNEL)});
    wait_profile_idle();

    // both bursts at the pins
    symbols = expected_count[KEEP_CHANNEL];
    for (int i = 0; i < 400 && (word_index < word_count || captured.size() < symbols); i++) #(100.0);
    #(1000.0);
    stop_traffic();
    capturing = 0;

    // A commit before the second burst's seed read lets that burst write back, so the profile is committed
    // again for the next trial.
    reg_write(ADDR_PROF_CMD, {6'b0, 2'(KEEP_CHANNEL)});
    wait_profile_idle();

    kept = captured.size() == symbols;
    seed = kept;
    foreach (captured[i]) begin
      if (i >= symbols || int'(captured[i][18:17]) != KEEP_CHANNEL) begin
        kept = 0;
        seed = 0;
      end else begin
        if (captured[i][16:0] !== expected[KEEP_CHANNEL][i]) kept = 0;
        if (captured[i][16:0] !== seeded[i]) seed = 0;
      end
    end
    outcome = seed ? 1 : kept ? 2 : 0;
    source = seed ? "from its seed" : kept ? "from the kept taps" : "matches neither stream";
    $display("keep trial %0d: %0d symbols, second burst %s", offset, captured.size(), source);
    if (outcome == 0) fail($sformatf("keep trial %0d: the bursts match neither the seeded nor the kept stream", offset));
  endtask

  task automatic run_keep();
    int outcome;
    int first_kept;
    int seeded_count;

    load_case("keep");
    load_seeded();
    chip_reset();
    apply_register_list();
    cut_limit_word = -1;

    first_kept = KEEP_LAST + 1;
    seeded_count = 0;
    for (int offset = KEEP_FIRST; offset <= KEEP_LAST; offset++) begin
      keep_trial(offset, outcome);
      if (outcome == 1) begin
        seeded_count++;
        if (first_kept <= KEEP_LAST)
          fail($sformatf("keep trial %0d: seed taken after an earlier commit found the taps kept", offset));
      end
      if (outcome == 2 && first_kept > KEEP_LAST) first_kept = offset;
    end

    // commits that complete before the move must find the seed taken
    if (first_kept < KEEP_KEPT_FROM)
      fail($sformatf("keep trial %0d: taps kept although the commit completes before the move", first_kept));
    if (seeded_count == 0 || first_kept > KEEP_LAST)
      fail($sformatf("keep trials do not span the move: %0d seeded, first kept at offset %0d", seeded_count, first_kept));
    $display("second burst from its seed up to offset %0d, from the kept taps from offset %0d",
             first_kept - 1, first_kept);

    // the committed content stands
    fetch_and_compare(2'(KEEP_CHANNEL), desc_memory[0][22:16], staged_bytes());
  endtask

  // CORE CLOCK STOPS
  localparam int STOP_CHANNEL = 1;
  localparam int STOP_COUNT = 8;
  localparam int STOP_LEAD = 16;           // unframed words before the first stop
  localparam int STOP_SPACING = 29;        // words from one stop's word 0 to the next

  // runs sample_clk until the word of this index is on the bus at a rising edge, then stops it
  task automatic sample_until(input int index);
    sample_running = 1;
    @(posedge sample_clk);
    while (word_index <= index) @(posedge sample_clk);
    sample_running = 0;
  endtask

  // Word 0 of a stop is the word in the pad register when sample_clk stops, and it is written at
  // the first edge after the restart. sample_clk stays stopped while the core takes the held words,
  // so the FIFO is empty again at the next stop.
  task automatic core_stop(input int stop, input int first, input int words, inout logic [7:0] frames);
    logic [7:0] value;

    // FIFO empty
    sample_until(first);
    #(300.0);
    core_running = 0;

    // held words and lost words
    sample_until(first + words);
    core_running = 1;
    #(300.0);

    reg_read(ADDR_FRAME_CNT + 7'(STOP_CHANNEL), value);
    if (value - frames != 8'd2)
      fail($sformatf("core_clk stop %0d: FRAME_CNT[%0d] went from %0d to %0d, expected 2 more from the 16 held words",
                     stop, STOP_CHANNEL, frames, value));
    frames = value;
  endtask

  // Each stop holds 16 words with frames on two I words, words 0 and 14 where word 0 is an I word and
  // words 1 and 15 where it is a Q word. The two kinds alternate, because a stop sends 25 or 24 words
  // and the next stop's word 0 comes 29 words later. A full check that is a few words off depends on
  // the low two bits of the read pointer, so the stops of each kind must meet all four values. Between
  // stops the pointer moves by the 16 held words and the 4 or 5 written while the core runs, less any
  // lost when sample_clk restarts, which are as many at every stop. Two stops therefore move it by an
  // odd number, and the four stops of each kind meet all four values.
  task automatic core_stops();
    int framed;
    logic [7:0] frames;
    reg_write(ADDR_CTRL, 8'h00);

    // stream of channel 1 words
    word_count = STOP_LEAD + STOP_COUNT * STOP_SPACING;
    for (int i = 0; i < word_count; i++) word_memory[i] = {3'b0, 1'b0, 2'(STOP_CHANNEL), 10'(i)};
    for (int stop = 0; stop < STOP_COUNT; stop++) begin
      framed = STOP_LEAD + STOP_SPACING * stop + stop % 2;
      word_memory[framed][12] = 1'b1;
      word_memory[framed + 14][12] = 1'b1;
    end
    reg_read(ADDR_FRAME_CNT + 7'(STOP_CHANNEL), frames);
    stream_restart();
    stream_request = 1;

    $display("[%0t] core_clk stops with sample_clk running", $time);
    for (int stop = 0; stop < STOP_COUNT; stop++)
      core_stop(stop, STOP_LEAD + STOP_SPACING * stop, 25 - stop % 2, frames);
    sample_running = 1;
    stop_traffic();
  endtask

  // RESETS
  task automatic hold_soft_reset_check();
    logic [7:0] status;
    for (int i = 0; i < 400 && desc_ready !== 1'b0; i++) #(10.0);
    if (desc_ready !== 1'b0) fail("desc_ready stays high after soft reset is written");
    soft_reset_active = 1;
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS 0x%02h does not show soft reset", status));
  endtask

  // clean restart of the case: profiles restored, equalizer cleared by a soft reset, and the
  // first descriptor waiting on the port so that it moves in the first cycle desc_ready is high.
  // A phase of 0 or more starts the stream at a sample_clk edge that lies that far after a core_clk edge.
  task automatic replay_after_soft_reset(input realtime phase = -1.0);
    realtime core_edge;
    for (int c = 0; c < 4; c++) sequence_offset[c] = model_frames[c];
    apply_register_list();
    clear_progress();
    reg_write(ADDR_CTRL, ctrl_value | 8'h01);
    hold_soft_reset_check();
    word_index = 0;
    desc_next = 0;
    action_next = 0;
    desc_early_first = 1;
    desc_request = 1;
    #(200.0);
    if (!desc_busy) fail("first descriptor not waiting during soft reset");
    soft_reset_active = 0;
    reg_write(ADDR_CTRL, ctrl_value & 8'hFE);
    for (int i = 0; i < 400 && desc_ready !== 1'b1; i++) #(2.0);
    if (desc_ready !== 1'b1) fail("desc_ready stays low after soft reset ends");
    if (phase < 0.0) begin
      stream_request = 1;
    end else begin
      stream_phase = phase;
      start_stream_in_phase(core_edge);
    end
    action_request = 1;
  endtask

  task automatic check_kept_registers();
    logic [7:0] values [$];
    spi_read_burst(ADDR_MU, 2, values);
    if ((values[0] & 8'h07) !== (written[ADDR_MU] & 8'h07) || values[1] !== written[ADDR_TRAIN_THRESH])
      fail($sformatf("MU 0x%02h and TRAIN_THRESH 0x%02h not kept through soft reset", values[0], values[1]));
    spi_read_burst(ADDR_PREAMBLE, 48, values);
    foreach (values[i]) begin
      if (values[i] !== written[int'(ADDR_PREAMBLE) + i])
        fail($sformatf("PREAMBLE[%0d] 0x%02h not kept through soft reset", i, values[i]));
    end
  endtask

  // Profiles stay in the tap store through rst_n, and every pulse comes before the first burst
  // ends and is written back, so only the registers are loaded again after a pulse.
  task automatic pulse_resets();
    logic [7:0] value;
    int target;
    int waited;
    for (int pulse = 0; pulse < 12; pulse++) begin
      apply_register_list(0);
      cut_limit_word = -1;
      start_traffic(0);
      target = 4 + 3 * pulse;
      for (waited = 0; waited < 400 && pointer[0] < target; waited++) #(100.0);
      // A stall ends the run, because later pulses would then meet profiles changed by write-backs
      if (pointer[0] < target) begin
        fail($sformatf("channel 0 gave %0d of %0d symbols before rst_n pulse %0d", pointer[0], target, pulse));
        end_run();
      end

      // pulse with the descriptor port idle
      desc_hold = 1;
      wait (!desc_busy);
      reset_pulse(2.0);
      $display("[%0t] rst_n pulse %0d after %0d symbols of channel 0", $time, pulse, pointer[0]);
      action_request = 0;
      desc_request = 0;
      desc_hold = 0;
      wait (!streaming);
      model_reset();
      clear_progress();
      for (int c = 0; c < 4; c++) begin
        frames_sent[c] = 0;
        sequence_offset[c] = 0;
      end

      // first access after the pulse
      spi_setup = 10.0;
      reg_read(ADDR_ID, value);
      spi_setup = SPI_PERIOD / 2.0;
      if (value !== CHIP_ID) fail($sformatf("ID right after rst_n pulse %0d reads 0x%02h", pulse, value));
    end
  endtask

  task automatic run_resets();
    logic [7:0] value;
    int waited;

    load_case("resets");
    chip_reset();

    // pass 1: rst_n in mid-traffic
    apply_register_list();
    cut_limit_word = MAX_WORDS;
    start_traffic(0);
    for (waited = 0; waited < 100000 && symbols_received < 10; waited++) #(100.0);
    if (symbols_received < 10) fail("no symbols before rst_n");
    desc_hold = 1;
    wait (!desc_busy);
    stream_request = 0;
    action_request = 0;
    desc_request = 0;
    rst_n = 0;
    $display("[%0t] rst_n asserted in traffic", $time);
    model_reset();
    load_case("resets");
    for (int c = 0; c < 4; c++) begin
      frames_sent[c] = 0;
      sequence_offset[c] = 0;
    end

    // descriptor for a disabled channel waits on the port through the reset
    desc_hold = 0;
    fork
      send_descriptor(make_descriptor(2, 0, 0, 0, 4, 8));
    join_none
    #(8 * MAC_PERIOD);
    release_reset();
    spi_setup = 10.0;
    reg_read(ADDR_ID, value);
    spi_setup = SPI_PERIOD / 2.0;
    if (value !== CHIP_ID) fail($sformatf("ID right after rst_n reads 0x%02h", value));
    wait (!desc_busy);
    reg_expect(ADDR_CTRL, 8'h00, 8'hF1, "CTRL after rst_n");
    reg_expect(ADDR_MU, 8'h02, 8'h07, "MU after rst_n");
    reg_expect(ADDR_TRAIN_THRESH, 8'h40, 8'hFF, "TRAIN_THRESH after rst_n");
    reg_expect(ADDR_PREAMBLE, 8'h00, 8'hFF, "PREAMBLE[0] after rst_n");
    check_counters(0, 0);

    // cs_n raised inside a byte
    reg_write(ADDR_MU, 8'h05);
    spi_cut({1'b0, ADDR_MU}, 8'h07, 12);
    spi_setup = 10.0;
    reg_expect(ADDR_MU, 8'h05, 8'h07, "MU after a write cut in its data byte");
    spi_cut({1'b0, ADDR_MU}, 8'h07, 15);
    reg_expect(ADDR_MU, 8'h05, 8'h07, "MU after a write cut one bit short");
    spi_cut({1'b0, ADDR_TRAIN_THRESH}, 8'h00, 3);
    reg_expect(ADDR_TRAIN_THRESH, 8'h40, 8'hFF, "TRAIN_THRESH after a cut address byte");
    spi_cut({1'b1, ADDR_ID}, 8'h00, 12);
    reg_expect(ADDR_ID, CHIP_ID, 8'hFF, "ID after a read cut in its turnaround byte");
    spi_setup = SPI_PERIOD / 2.0;

    // pass 2: short rst_n pulses in traffic
    pulse_resets();

    // pass 3: whole case after the last pulse
    apply_register_list();
    cut_limit_word = -1;
    start_traffic(0);
    wait_traffic_done(0);
    check_counters(0, 0);

    // pass 4: soft reset in mid-traffic
    cut_limit_word = MAX_WORDS;
    replay_after_soft_reset();
    waited = symbols_received;
    for (int i = 0; i < 100000 && symbols_received < waited + 10; i++) #(100.0);
    desc_hold = 1;
    wait (!desc_busy);
    reg_write(ADDR_CTRL, ctrl_value | 8'h01);
    $display("[%0t] soft reset written in traffic", $time);
    hold_soft_reset_check();
    #(1000.0);
    stream_request = 0;
    action_request = 0;
    desc_request = 0;
    desc_hold = 0;
    #(3000.0);
    check_kept_registers();
    check_counters(0, 0);
    soft_reset_active = 0;
    reg_write(ADDR_CTRL, ctrl_value & 8'hFE);
    #(3000.0);
    for (int c = 0; c < 4; c++) begin
      if (pointer[c] > burst_begin[c])
        fail($sformatf("channel %0d burst cut by soft reset got no filler", c));
    end

    // pass 5: frame right after soft reset ends
    cut_limit_word = -1;
    replay_after_soft_reset();
    wait_traffic_done(0);
    check_counters(0, 0);
    report_seed_latency();
  endtask

  // BIST
  task automatic run_bist();
    logic [7:0] value;
    logic [7:0] values [$];
    logic [511:0] pattern;
    longint start_cycle;
    longint done_cycle;
    longint session_cycles;
    int cycles;

    chip_reset();
    bist_allowed = 1;

    // refused while a channel is enabled
    reg_write(ADDR_CTRL, 8'h10);
    reg_write(ADDR_BIST_CTRL, 8'h01);
    #(2000.0);
    reg_expect(ADDR_STATUS, 8'h00, 8'h0C, "STATUS after a refused BIST start");
    if (bist_done !== 1'b0) fail("BIST started with a channel enabled");

    // session
    for (int session = 0; session < 2; session++) begin
      reg_write(ADDR_CTRL, 8'h00);
      start_cycle = core_cycles;
      bist_restarting = 1;
      reg_write(ADDR_BIST_CTRL, 8'h01);
      reg_read(ADDR_STATUS, value);
      if (value[2] !== 1'b1 || value[3] !== 1'b0) fail($sformatf("STATUS 0x%02h during BIST", value));
      if (bist_done !== 1'b0) fail("bist_done high during a session");
      bist_restarting = 0;
      for (int i = 0; i < 20000 && bist_done !== 1'b1; i++) @(posedge core_clk);
      done_cycle = core_cycles;
      if (bist_done !== 1'b1) fail("bist_done did not rise");
      reg_expect(ADDR_STATUS, 8'h08, 8'h1C, "STATUS after BIST");
      spi_read_burst(ADDR_BIST_FAIL0, 4, values);
      if (values[0] !== 8'h00 || (values[1] & 8'h0F) !== 8'h00)
        fail($sformatf("BIST fail bits 0x%02h 0x%02h", values[1], values[0]));
      cycles = {values[3], values[2]};
      $display("session %0d: BIST_CYCLES %0d, %0d core cycles from the start write to bist_done",
               session, cycles, done_cycle - start_cycle);
      if (cycles < 5120 || longint'(cycles) > done_cycle - start_cycle)
        fail($sformatf("BIST_CYCLES %0d out of range", cycles));
      if (session == 0) $display("FIGURE bist_cycles %0d", cycles);
      session_cycles = done_cycle - start_cycle;
    end

    // tap store works after the session
    for (int b = 0; b < 64; b++) pattern[8 * b +: 8] = 8'(b * 29 + 7);
    pattern[287:256] = {4'h0, 12'd2731, 6'h0, 2'd1, 8'd77};
    pattern[351:320] = 32'h0000_0001;
    pattern[383:352] = 32'h0;
    pattern[319:288] = 32'h0;
    stage_profile(pattern);
    profile_command(2'd0, 7'd0, 0);
    profile_command(2'd3, 7'd127, 0);
    reg_write(ADDR_STAGE_PTR, 8'h00);
    reg_write(ADDR_STAGE_DATA, 8'hEE);
    fetch_and_compare(2'd3, 7'd127, pattern);
    fetch_and_compare(2'd0, 7'd0, pattern);
    if (bist_done !== 1'b1) fail("bist_done fell after the session");

    soft_reset_commits(pattern, session_cycles);
  endtask

  // SOFT RESET INTO A COMMIT
  // A commit written during a BIST session waits for the session's end and starts at once, so the end
  // places the commit's four write cycles. CTRL[0] is written one core cycle later in each trial. The
  // commit must run whole, before soft reset takes effect or after it ends, and never leave old words
  // (zeros after the session) beside new ones.
  localparam int SOFT_FIRST = -2;          // trial offsets in core cycles
  localparam int SOFT_LAST = 5;
  // At offset 1 the probe run sees CTRL[0] reach the core in the commit's first write cycle.
  localparam real SOFT_LEAD = 797.824;     // ns from the start of the CTRL transfer to offset 0
  localparam logic [1:0] SOFT_CHANNEL = 2'd1;
  localparam logic [6:0] SOFT_PROFILE = 7'd64;

  task automatic soft_reset_commits(input logic [511:0] pattern, input longint session_cycles);
    realtime start;
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] values [$];
    int fresh;
    int cleared;
    int first_done;
    int held_count;
    string outcome;

    first_done = SOFT_LAST + 1;
    held_count = 0;
    for (int offset = SOFT_FIRST; offset <= SOFT_LAST; offset++) begin

      // session, then the commit waiting behind it
      @(posedge core_clk);
      #(1.0);
      start = $realtime;
      bist_restarting = 1;
      reg_write(ADDR_BIST_CTRL, 8'h01);
      values = '{{1'b0, SOFT_PROFILE}, {6'b0, SOFT_CHANNEL}};
      spi_write_burst(ADDR_PROF_NUM, values);
      if (bist_done !== 1'b0) fail($sformatf("soft reset trial %0d: no BIST session running", offset));
      bist_restarting = 0;

      // soft reset at the offset
      #(start + real'(session_cycles + offset) * core_period - SOFT_LEAD - $realtime);
      reg_write(ADDR_CTRL, 8'h01);
      for (int i = 0; i < 2000 && bist_done !== 1'b1; i++) @(posedge core_clk);
      reg_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("soft reset trial %0d: STATUS 0x%02h shows no soft reset", offset, status));
      if (status[1] === 1'b1) held_count++;
      else if (first_done > SOFT_LAST) first_done = offset;
      if (status[1] === 1'b1 && first_done <= SOFT_LAST)
        fail($sformatf("soft reset trial %0d: commit held, after an earlier trial saw it done", offset));
      reg_write(ADDR_CTRL, 8'h00);
      wait_profile_idle();

      // one byte of each of the eight words
      profile_command(SOFT_CHANNEL, SOFT_PROFILE, 1);
      fresh = 0;
      cleared = 0;
      for (int w = 0; w < 8; w++) begin
        reg_write(ADDR_STAGE_PTR, 8'(8 * w));
        reg_read(ADDR_STAGE_DATA, value);
        if (value === pattern[64 * w +: 8]) fresh++;
        else if (value === 8'h00) cleared++;
      end
      outcome = status[1] ? "held until soft reset ended" : "done before soft reset took effect";
      $display("soft reset trial %0d: commit %s, %0d new and %0d old words", offset, outcome, fresh, cleared);
      if (fresh != 8) begin
        if (fresh > 0 && cleared > 0)
          fail($sformatf("soft reset trial %0d: profile mixes %0d new words with %0d old ones", offset, fresh, cleared));
        else
          fail($sformatf("soft reset trial %0d: committed profile not whole (%0d of 8 words new)", offset, fresh));
      end
    end

    // the sweep must reach from before the write to past its last cycle
    if (held_count == 0 || first_done + 4 > SOFT_LAST)
      fail($sformatf("soft reset trials do not span the commit: %0d held, first done at offset %0d", held_count, first_done));
    else
      $display("commit held in %0d trials, done first at offset %0d, so offsets %0d to %0d fall in its write",
               held_count, first_done, first_done, first_done + 3);
  endtask

  // SPI AND REGISTERS
  task automatic send_stream(input int channel, input int frames);
    for (int i = 0; i < frames; i++) begin
      word_memory[2 * i] = {3'b0, 1'b1, 2'(channel), 10'd100};
      word_memory[2 * i + 1] = {3'b0, 1'b0, 2'(channel), 10'd50};
    end
    word_count = 2 * frames;
    stream_restart();
    stream_request = 1;
    wait (word_index == word_count);
    stream_request = 0;
    #(500.0);
  endtask

  function automatic logic [55:0] make_descriptor(int channel, int modulation, int number, int offset,
                                                  int preamble, int payload);
    return {16'(payload), 8'(preamble), 8'(offset), 8'd1, 8'(number), 3'b0, 3'(modulation), 2'(channel)};
  endfunction

  task automatic run_spi();
    logic [7:0] values [$];
    logic [7:0] pattern [$];
    logic [7:0] masks [48];

    chip_reset();

    // reset values, in one read across the map
    for (int a = 0; a < 48; a++) masks[a] = 8'hFF;
    masks[ADDR_CTRL] = 8'hF1;
    masks[ADDR_STATUS] = 8'h1F;
    masks[ADDR_MU] = 8'h07;
    masks[ADDR_PROF_NUM] = 8'h7F;
    masks[ADDR_STAGE_PTR] = 8'h3F;
    masks[ADDR_BIST_FAIL1] = 8'h0F;
    foreach (masks[a]) begin
      if (a == ADDR_FLUSH || a == ADDR_PROF_CMD || a == ADDR_STAGE_DATA || a == ADDR_BIST_CTRL || a == 15)
        masks[a] = 8'h00;
    end
    spi_read_burst(ADDR_ID, 48, values);
    for (int a = 0; a < 48; a++) begin
      logic [7:0] reset_value;
      reset_value = a == ADDR_ID ? CHIP_ID : a == ADDR_MU ? 8'h02 : a == ADDR_TRAIN_THRESH ? 8'h40 : 8'h00;
      if ((values[a] & masks[a]) !== (reset_value & masks[a]))
        fail($sformatf("register 0x%02h resets to 0x%02h, expected 0x%02h", a, values[a], reset_value));
    end
    reg_expect(ADDR_STAGE_PTR, 8'h00, 8'h3F, "STAGE_PTR after a read burst that passes STAGE_DATA");
    spi_read_burst(ADDR_PREAMBLE, 48, values);
    foreach (values[i]) begin
      if (values[i] !== 8'h00) fail($sformatf("PREAMBLE[%0d] resets to 0x%02h", i, values[i]));
    end

    // read-write registers
    reg_write(ADDR_CTRL, 8'hF1);
    reg_expect(ADDR_CTRL, 8'hF1, 8'hF1, "CTRL");
    reg_expect(ADDR_STATUS, 8'h01, 8'h1F, "STATUS in soft reset");
    if (desc_ready !== 1'b0) fail("desc_ready high in soft reset");
    reg_write(ADDR_CTRL, 8'h50);
    reg_expect(ADDR_CTRL, 8'h50, 8'hF1, "CTRL");
    reg_expect(ADDR_STATUS, 8'h00, 8'h1F, "STATUS after soft reset");
    if (desc_ready !== 1'b1) fail("desc_ready low after soft reset");
    reg_write(ADDR_MU, 8'hFF);
    reg_expect(ADDR_MU, 8'h07, 8'h07, "MU");
    reg_write(ADDR_MU, 8'h05);
    reg_expect(ADDR_MU, 8'h05, 8'h07, "MU");
    reg_write(ADDR_TRAIN_THRESH, 8'hA5);
    reg_expect(ADDR_TRAIN_THRESH, 8'hA5, 8'hFF, "TRAIN_THRESH");
    reg_write(ADDR_PROF_NUM, 8'hFF);
    reg_expect(ADDR_PROF_NUM, 8'h7F, 8'h7F, "PROF_NUM");
    reg_write(ADDR_PROF_NUM, 8'h2A);
    reg_expect(ADDR_PROF_NUM, 8'h2A, 8'h7F, "PROF_NUM");
    reg_write(ADDR_STAGE_PTR, 8'hFF);
    reg_expect(ADDR_STAGE_PTR, 8'h3F, 8'h3F, "STAGE_PTR");

    // auto-increment over the preamble
    pattern = {};
    for (int i = 0; i < 48; i++) pattern.push_back(8'(i * 37 + 11));
    spi_write_burst(ADDR_PREAMBLE, pattern);
    spi_read_burst(ADDR_PREAMBLE, 48, values);
    foreach (values[i]) begin
      if (values[i] !== pattern[i]) fail($sformatf("PREAMBLE[%0d] reads 0x%02h after 0x%02h", i, values[i], pattern[i]));
    end

    // read-only registers ignore writes
    spi_write_burst(ADDR_BIST_FAIL0, '{8'hFF, 8'hFF, 8'hFF, 8'hFF});
    spi_write_burst(ADDR_SEED_LAT, '{8'hFF, 8'hFF, 8'hFF, 8'hFF});
    spi_write_burst(ADDR_FRAME_CNT, '{8'hFF, 8'hFF, 8'hFF, 8'hFF});
    reg_write(ADDR_ID, 8'h00);
    reg_write(ADDR_STATUS, 8'hFF);
    reg_expect(ADDR_ID, CHIP_ID, 8'hFF, "ID after a write");
    reg_expect(ADDR_STATUS, 8'h00, 8'h1F, "STATUS after a write");
    spi_read_burst(ADDR_BIST_FAIL0, 4, values);
    foreach (values[i]) begin
      if (values[i] !== 8'h00) fail($sformatf("BIST register 0x%02h changed by a write", ADDR_BIST_FAIL0 + i));
    end
    spi_read_burst(ADDR_SEED_LAT, 4, values);
    foreach (values[i]) begin
      if (values[i] !== 8'h00) fail($sformatf("SEED_LAT[%0d] changed by a write", i));
    end

    // address wraps from 0x7F to 0x00
    spi_write_burst(7'h7F, '{8'h00, 8'h00, 8'h30});
    spi_read_burst(7'h7F, 3, values);
    if (values[1] !== CHIP_ID || (values[2] & 8'hF1) !== 8'h30)
      fail($sformatf("wrapped read gives ID 0x%02h and CTRL 0x%02h", values[1], values[2]));

    // staging pointer steps on every access and wraps
    reg_write(ADDR_STAGE_PTR, 8'h3E);
    reg_write(ADDR_STAGE_DATA, 8'h11);
    reg_write(ADDR_STAGE_DATA, 8'h22);
    reg_expect(ADDR_STAGE_PTR, 8'h00, 8'h3F, "STAGE_PTR after two writes from 0x3E");
    reg_write(ADDR_STAGE_PTR, 8'h3E);
    reg_expect(ADDR_STAGE_DATA, 8'h11, 8'hFF, "staging byte 62");
    reg_expect(ADDR_STAGE_DATA, 8'h22, 8'hFF, "staging byte 63");
    reg_expect(ADDR_STAGE_PTR, 8'h00, 8'h3F, "STAGE_PTR after two reads from 0x3E");

    // descriptors dropped on disabled channels, saturating
    reg_write(ADDR_CTRL, 8'h00);
    for (int i = 0; i < 3; i++) send_descriptor(make_descriptor(1, 0, i, 0, 8, 8));
    for (int i = 0; i < 258; i++) send_descriptor(make_descriptor(0, 2, i, 0, 8, 8));

    // invalid descriptors on enabled channels
    reg_write(ADDR_CTRL, 8'hF0);
    send_descriptor(make_descriptor(3, 5, 0, 0, 8, 8));
    send_descriptor(make_descriptor(3, 0, 0, 0, 97, 8));
    send_descriptor(make_descriptor(3, 0, 0, 100, 93, 8));
    send_descriptor(make_descriptor(3, 0, 0, 0, 8, 0));

    // queue full and flush, with sequence numbers ahead of every frame sent here
    send_descriptor(make_descriptor(2, 4, 200, 96, 96, 1));
    send_descriptor(make_descriptor(2, 0, 201, 0, 0, 1));
    send_descriptor(make_descriptor(2, 3, 202, 191, 1, 16'hFFFF));
    send_descriptor(make_descriptor(2, 1, 203, 0, 1, 2));
    send_descriptor(make_descriptor(2, 0, 204, 0, 1, 2));
    reg_write(ADDR_FLUSH, 8'h04);
    send_descriptor(make_descriptor(2, 0, 205, 0, 1, 2));
    reg_write(ADDR_FLUSH, 8'h04);

    // frames with no descriptor, on enabled and disabled channels
    send_stream(1, 260);
    reg_write(ADDR_CTRL, 8'hE0);
    send_stream(0, 5);

    // overdue: sequence 255 is behind frame 0, 40 is ahead of it
    send_descriptor(make_descriptor(2, 0, 255, 0, 1, 2));
    send_descriptor(make_descriptor(2, 0, 40, 0, 1, 2));
    send_stream(2, 1);
    reg_write(ADDR_FLUSH, 8'h04);
    check_counters(0, 0);

    // read-clear counters
    pattern = {};
    for (int i = 0; i < 28; i++) pattern.push_back(8'h5A);
    spi_write_burst(ADDR_DESC_DROP, pattern);
    for (int c = 0; c < 4; c++) begin
      model_desc_drop[c] = 0;
      model_no_desc[c] = 0;
      model_overdue[c] = 0;
    end
    check_counters(0, 0);

    // writes closed right after the last falling edge, and back to back
    spi_lag = 1.0;
    reg_write(ADDR_TRAIN_THRESH, 8'h77);
    spi_lag = 10.0;
    reg_expect(ADDR_TRAIN_THRESH, 8'h77, 8'hFF, "TRAIN_THRESH after a write closed at the last edge");
    spi_gap = 20.0;
    reg_write(ADDR_MU, 8'h03);
    reg_write(ADDR_TRAIN_THRESH, 8'h12);
    reg_write(ADDR_PROF_NUM, 8'h55);
    spi_gap = 100.0;
    spi_read_burst(ADDR_MU, 3, values);
    if ((values[0] & 8'h07) !== 8'h03 || values[1] !== 8'h12 || (values[2] & 8'h7F) !== 8'h55)
      fail($sformatf("back-to-back writes read back 0x%02h 0x%02h 0x%02h", values[0], values[1], values[2]));
  endtask

  // MAIN
  string test_name;
  real watchdog_us = 5000.0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);

    #1.0;
    case (test_name)
      "workload": run_workload();
      "strobes": run_strobes();
      "bist": run_bist();
      "resets": run_resets();
      "errors": run_errors();
      "profiles": run_profiles();
      "macstop": run_macstop();
      "overload": run_overload();
      "untrained": run_untrained();
      "truncation": run_truncation();
      "spi": run_spi();
      "keep": run_keep();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    end_run();
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    end_run();
  end

endmodule
