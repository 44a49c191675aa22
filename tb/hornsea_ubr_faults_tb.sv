`timescale 1ns / 1ps

module hornsea_ubr_faults_tb;

  // SIZES AND TIMING
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_SYMBOLS = 1 << 14;

  localparam real SAMPLE_PERIOD = 12.207;
  localparam real MAC_PERIOD = 24.414;
  localparam real SPI_PERIOD = 50.0;
  localparam real SAMPLE_DELAY = 2.5;
  localparam real DESC_DELAY = 5.0;
  localparam real DEFAULT_PERIOD = 8.696;

  // REGISTER MAP
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_MU = 7'h04;
  localparam logic [6:0] ADDR_TRAIN_THRESH = 7'h05;
  localparam logic [6:0] ADDR_PROF_NUM = 7'h06;
  localparam logic [6:0] ADDR_PROF_CMD = 7'h07;
  localparam logic [6:0] ADDR_STAGE_PTR = 7'h08;
  localparam logic [6:0] ADDR_STAGE_DATA = 7'h09;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h0A;
  localparam logic [6:0] ADDR_BIST_FAIL0 = 7'h0B;
  localparam logic [6:0] ADDR_SEED_LAT = 7'h10;
  localparam logic [6:0] ADDR_DESC_DROP = 7'h14;
  localparam logic [6:0] ADDR_PREAMBLE = 7'h40;

  localparam logic [7:0] CHIP_ID = 8'h5B;
  localparam logic [15:0] FILLER = 16'h8080;
  localparam int STATUS_BYTE = 40;         // staging bytes of profile status bits [7:0] and [15:8]
  localparam int COUNT_BYTE = 41;

  // counter groups in a 28-byte read from DESC_DROP
  localparam int DESC_DROP = 0;
  localparam int NO_DESC = 1;
  localparam int OVERRUN = 2;
  localparam int SYM_DROP = 3;
  localparam int UNTRAINED = 4;
  localparam int FRAME_CNT = 5;
  localparam int OVERDUE = 6;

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
  real core_period = DEFAULT_PERIOD;
  bit mac_running = 1;
  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial forever begin
    #(SAMPLE_PERIOD / 2.0);
    sample_clk = ~sample_clk;
  end

  // mac_clk stops low
  initial forever begin
    #(MAC_PERIOD / 2.0);
    if (mac_running || mac_clk) mac_clk = ~mac_clk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // ERRORS AND RUN END
  int error_count = 0;
  bit run_ended = 0;

  function automatic void fail(string message);
    if (run_ended) return;
    error_count++;
    $display("[%0t] BENCH ERROR: %s", $time, message);
    if (error_count >= 30) begin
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

  // SPI MASTER
  logic [7:0] spi_tx [130];
  logic [7:0] spi_rx [130];
  real spi_setup = SPI_PERIOD / 2.0;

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
    #10.0;
    spi_cs_n = 1;
    spi_mosi = 0;
    #100.0;
  endtask

  task automatic spi_write_burst(input logic [6:0] address, input logic [7:0] values [$]);
    spi_tx[0] = {1'b0, address};
    foreach (values[i]) spi_tx[1 + i] = values[i];
    spi_shift(8 * (values.size() + 1), 0);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [7:0] value);
    spi_tx[0] = {1'b0, address};
    spi_tx[1] = value;
    spi_shift(16, 0);
  endtask

  task automatic spi_read_burst(input logic [6:0] address, input int count, output logic [7:0] values [$]);
    spi_tx[0] = {1'b1, address};
    for (int i = 1; i < count + 2; i++) spi_tx[i] = 8'h00;
    spi_shift(8 * (count + 2), 1);
    values = {};
    for (int i = 0; i < count; i++) values.push_back(spi_rx[2 + i]);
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

  // RESET PULSE IN A TRANSFER
  // rst_n falls 5 ns after the chosen rising SCK edge of the next transfer
  int pulse_edge = 0;
  real pulse_width = 0.0;

  initial forever begin
    wait (pulse_edge > 0);
    repeat (pulse_edge) @(posedge spi_sclk);
    #5.0;
    rst_n = 0;
    #(pulse_width);
    rst_n = 1;
    pulse_edge = 0;
  end

  // PROFILES
  // A tap is {Q, I}. Taps 0 to 7 fill staging bytes 0 to 31 and taps 8 to 11 bytes 48 to 63.
  function automatic int tap_byte(int tap);
    return tap < 8 ? 4 * tap : 48 + 4 * (tap - 8);
  endfunction

  // unity centre tap, and small other taps when spread is set
  function automatic logic [511:0] make_profile(int skip, int fraction, int gain, logic [7:0] count, int spread);
    logic [511:0] bytes;
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    bytes = '0;
    for (int t = 0; t < 12; t++) begin
      tap_i = 16'(t == 6 ? 8192 : 0);
      tap_q = 16'(0);
      if (spread > 0) begin
        tap_i = tap_i + 16'((t * 37 + spread) % 41 - 20);
        tap_q = tap_q + 16'((t * 53 + 3 * spread) % 37 - 18);
      end
      bytes[8 * tap_byte(t) +: 32] = {tap_q, tap_i};
    end
    bytes[256 +: 32] = {4'h0, 12'(gain), 6'h0, 2'(skip), 8'(fraction)};
    bytes[320 +: 16] = {count, 8'h01};
    return bytes;
  endfunction

  task automatic wait_profile_idle();
    logic [7:0] status;
    for (int i = 0; i < 64; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1] === 1'b0) return;
    end
    fail("STATUS[1] stays busy after a profile command");
  endtask

  task automatic profile_command(input logic [1:0] channel, input logic [6:0] profile, input bit fetch);
    logic [7:0] values [$];
    values.push_back({1'b0, profile});
    values.push_back({fetch, 5'b0, channel});
    spi_write_burst(ADDR_PROF_NUM, values);
    wait_profile_idle();
  endtask

  task automatic commit_profile(input logic [1:0] channel, input logic [6:0] profile, input logic [511:0] bytes);
    reg_write(ADDR_STAGE_PTR, 8'h00);
    for (int b = 0; b < 64; b++) reg_write(ADDR_STAGE_DATA, bytes[8 * b +: 8]);
    profile_command(channel, profile, 0);
  endtask

  task automatic fetch_profile(input logic [1:0] channel, input logic [6:0] profile, output logic [511:0] bytes);
    logic [7:0] value;
    profile_command(channel, profile, 1);
    reg_write(ADDR_STAGE_PTR, 8'h00);
    for (int b = 0; b < 64; b++) begin
      reg_read(ADDR_STAGE_DATA, value);
      bytes[8 * b +: 8] = value;
    end
  endtask

  // status bits [15:0] of a profile
  task automatic fetch_status(input logic [1:0] channel, input logic [6:0] profile, output logic [15:0] status);
    logic [7:0] low;
    logic [7:0] high;
    profile_command(channel, profile, 1);
    reg_write(ADDR_STAGE_PTR, 8'(STATUS_BYTE));
    reg_read(ADDR_STAGE_DATA, low);
    reg_read(ADDR_STAGE_DATA, high);
    status = {high, low};
  endtask

  function automatic int bytes_differing(logic [511:0] seen, logic [511:0] expected);
    int count;
    count = 0;
    for (int b = 0; b < 64; b++) begin
      if (seen[8 * b +: 8] !== expected[8 * b +: 8]) count++;
    end
    return count;
  endfunction

  task automatic compare_profile(input logic [511:0] seen, input logic [511:0] expected, input string name);
    int wrong;
    wrong = 0;
    for (int b = 0; b < 64; b++) begin
      if (seen[8 * b +: 8] !== expected[8 * b +: 8]) begin
        if (wrong < 3)
          fail($sformatf("%s: staging byte %0d reads 0x%02h, expected 0x%02h", name, b, seen[8 * b +: 8],
                         expected[8 * b +: 8]));
        wrong++;
      end
    end
    if (wrong > 3) fail($sformatf("%s: %0d of 64 staging bytes wrong", name, wrong));
  endtask

  // COUNTERS
  logic [7:0] counters [28];

  task automatic read_counters();
    logic [7:0] values [$];
    spi_read_burst(ADDR_DESC_DROP, 28, values);
    foreach (values[i]) counters[i] = values[i];
  endtask

  function automatic int counter(int group, int channel);
    return int'(counters[4 * group + channel]);
  endfunction

  task automatic clear_counters();
    logic [7:0] values [$];
    for (int i = 0; i < 28; i++) values.push_back(8'h00);
    spi_write_burst(ADDR_DESC_DROP, values);
  endtask

  // SAMPLE STREAM
  // A word is {frame, tag, data}. Words past the end of the stream are idle pairs of rotating channels.
  logic [12:0] word_memory [MAX_WORDS];
  longint word_cycle [MAX_WORDS];          // core cycle at which each word was driven
  int word_count = 0;
  int word_index = 0;
  bit streaming = 0;
  int muted_channel = -1;                  // its words go out as the next channel's
  bit stream_request = 0;
  bit pair_second = 0;
  logic [1:0] idle_channel = 0;

  initial forever begin
    @(posedge sample_clk);
    #(SAMPLE_DELAY);
    if (!pair_second) streaming = stream_request && word_index < word_count;
    if (streaming) begin
      sample_frame = word_memory[word_index][12];
      sample_tag = word_memory[word_index][11:10];
      sample_data = word_memory[word_index][9:0];
      word_cycle[word_index] = core_cycles;
      word_index++;
    end else begin
      sample_frame = 0;
      sample_tag = idle_channel;
      sample_data = '0;
      if (pair_second) idle_channel = idle_channel + 2'd1;
    end
    if (int'(sample_tag) == muted_channel) begin
      sample_frame = 0;
      sample_tag = sample_tag + 2'd1;
    end
    pair_second = !pair_second;
  end

  task automatic stream_start();
    wait (!streaming);
    word_index = 0;
    stream_request = 1;
  endtask

  task automatic stream_finish();
    for (int i = 0; i < 2000000 && word_index < word_count; i++) #(100.0);
    if (word_index < word_count) fail("sample stream did not finish");
    stream_request = 0;
    wait (!streaming);
  endtask

  // Samples of every channel in rounds. In round-robin order a round holds one pair of each channel, in
  // run order four consecutive pairs of each channel.
  bit run_order = 0;

  function automatic int samples_per_round();
    return run_order ? 4 : 1;
  endfunction

  function automatic int word_of(int channel, int sample);
    int per_round;
    per_round = samples_per_round();
    return 8 * per_round * (sample / per_round) + 2 * per_round * channel + 2 * (sample % per_round);
  endfunction

  // pseudo-random word in -160 to 160
  function automatic logic [9:0] noise_word(int index);
    int mixed;
    mixed = (index * 1103515245 + 12345) & 32'h7FFF_FFFF;
    mixed = (mixed >> 9) % 321;
    return 10'(mixed - 160);
  endfunction

  // every channel gets samples (level, level), or noise when level is 0
  task automatic build_stream(input int samples, input int level);
    int index;
    word_count = 8 * samples;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < samples; s++) begin
        index = word_of(c, s);
        word_memory[index] = {1'b0, 2'(c), level != 0 ? 10'(level) : noise_word(index)};
        word_memory[index + 1] = {1'b0, 2'(c), level != 0 ? 10'(level) : noise_word(index + 1)};
      end
    end
  endtask

  function automatic void mark_frame(int channel, int sample);
    word_memory[word_of(channel, sample)][12] = 1'b1;
  endfunction

  // DESCRIPTOR PORT
  function automatic logic [55:0] make_descriptor(int channel, int modulation, int number, int profile,
                                                  int preamble, int payload);
    return {16'(payload), 8'(preamble), 8'd0, 8'(profile), 8'(number), 3'b0, 3'(modulation), 2'(channel)};
  endfunction

  task automatic send_descriptor(input logic [55:0] descriptor);
    bit ready;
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
  endtask

  // Descriptors of a long stream go out 192 words ahead of their frame word.
  logic [55:0] desc_list [$];
  int desc_word [$];
  int desc_total = 0;
  bit desc_request = 0;
  int desc_next = 0;

  initial forever begin
    int frame_word;
    wait (desc_request && desc_next < desc_total);
    frame_word = desc_word[desc_next];
    wait (word_index + 192 >= frame_word || !desc_request);
    if (desc_request) begin
      send_descriptor(desc_list[desc_next]);
      if (stream_request && word_index + 16 > frame_word)
        fail($sformatf("descriptor %0d sent at word %0d, too late for its frame word %0d", desc_next, word_index,
                       frame_word));
      desc_next++;
    end
  end

  // SYMBOL CAPTURE
  logic [18:0] symbols [$];                // {tag, last, data}
  longint symbol_cycle [$];
  bit capture_on = 0;

  always @(negedge mac_clk) begin
    if (capture_on && sym_valid === 1'b1) begin
      symbols.push_back({sym_tag, sym_last, sym_data});
      symbol_cycle.push_back(core_cycles);
    end
  end

  function automatic int symbols_of(int channel);
    int count;
    count = 0;
    foreach (symbols[i]) begin
      if (int'(symbols[i][18:17]) == channel) count++;
    end
    return count;
  endfunction

  function automatic bit is_filler(logic [18:0] symbol);
    return symbol[16] && symbol[15:0] == FILLER;
  endfunction

  // waits until no symbol has come for the given time
  task automatic wait_quiet(input real quiet_ns);
    int seen;
    forever begin
      seen = symbols.size();
      #(quiet_ns);
      if (symbols.size() == seen) return;
    end
  endtask

  // A burst is a run of symbols of one channel from its first symbol after the one before closed.
  // It is whole when it has exactly its payload with sym_last on the last symbol.
  int burst_first [4][$];                  // index into symbols of each burst's first symbol
  int burst_last [4][$];                   // and of its last symbol or filler
  int burst_length [4][$];                 // payload symbols
  bit burst_filler [4][$];                 // closed by a filler
  bit burst_open [4];

  function automatic void split_bursts();
    int c;
    for (c = 0; c < 4; c++) begin
      burst_first[c].delete();
      burst_last[c].delete();
      burst_length[c].delete();
      burst_filler[c].delete();
      burst_open[c] = 0;
    end
    foreach (symbols[i]) begin
      c = int'(symbols[i][18:17]);
      if (!burst_open[c]) begin
        burst_first[c].push_back(i);
        burst_last[c].push_back(i);
        burst_length[c].push_back(0);
        burst_filler[c].push_back(0);
        burst_open[c] = 1;
      end
      burst_last[c][$] = i;
      if (is_filler(symbols[i])) burst_filler[c][$] = 1;
      else burst_length[c][$] = burst_length[c][$] + 1;
      if (symbols[i][16]) burst_open[c] = 0;
    end
  endfunction

  // every payload symbol of a channel must carry this value
  task automatic check_values(input int channel, input logic [15:0] value, input string name);
    int wrong;
    wrong = 0;
    foreach (symbols[i]) begin
      if (int'(symbols[i][18:17]) == channel && !is_filler(symbols[i]) && symbols[i][15:0] !== value) begin
        if (wrong < 3)
          fail($sformatf("%s: channel %0d symbol %0d is 0x%04h, expected 0x%04h", name, channel, i,
                         symbols[i][15:0], value));
        wrong++;
      end
    end
    if (wrong > 3) fail($sformatf("%s: channel %0d has %0d wrong symbols", name, channel, wrong));
  endtask

  task automatic check_whole(input int channel, input int index, input int payload, input string name);
    if (index >= burst_length[channel].size()) begin
      fail($sformatf("%s: channel %0d burst %0d output no symbol", name, channel, index));
    end else if (burst_filler[channel][index] || burst_length[channel][index] != payload) begin
      fail($sformatf("%s: channel %0d burst %0d has %0d of %0d symbols%s", name, channel, index,
                     burst_length[channel][index], payload, burst_filler[channel][index] ? " and a filler" : ""));
    end
  endtask

  // BRING-UP
  task automatic chip_reset();
    logic [7:0] id;
    rst_n = 0;
    spi_cs_n = 1;
    #(8 * MAC_PERIOD);
    @(negedge mac_clk);
    #(MAC_PERIOD / 4.0);
    rst_n = 1;
    spi_setup = 10.0;
    reg_read(ADDR_ID, id);
    spi_setup = SPI_PERIOD / 2.0;
    if (id !== CHIP_ID) fail($sformatf("ID right after reset reads 0x%02h", id));
  endtask

  task automatic soft_reset();
    reg_write(ADDR_CTRL, 8'h01);
    #(1000.0);
    reg_expect(ADDR_STATUS, 8'h01, 8'h01, "STATUS during soft reset");
  endtask

  // Constant samples of 256 with m = 0 and G = 2731 give z = 4096 on I and Q, and a unity centre tap
  // gives y = 4096. A QPSK symbol is then 16'h1010 and the preamble error is 0, so every burst trains
  // and its taps stay as seeded.
  localparam int LEVEL = 256;
  localparam logic [15:0] LEVEL_SYMBOL = 16'h1010;
  localparam int LEVEL_GAIN = 2731;

  // BIST SESSION
  task automatic wait_bist_done(input string name);
    for (int i = 0; i < 20000 && bist_done !== 1'b1; i++) @(posedge core_clk);
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: bist_done did not rise", name));
      end_run();
    end
    reg_expect(ADDR_STATUS, 8'h08, 8'h1C, {name, ": STATUS after the session"});
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN spi_reset
  // The committed profile and the registers must read as rst_n left them after a pulse at each point.
  // Every bit after the pulse is 0, so edges framed as a new transfer would write 0 from ID upwards and
  // commit the cleared staging buffer with PROF_CMD.
  task automatic spi_reset_case(input string name, input logic [6:0] address, input logic [7:0] head [$],
                                input int total_bytes, input int edge_number, input real width,
                                input logic [511:0] committed);
    logic [7:0] values [$];
    logic [7:0] id;
    logic [511:0] seen;

    commit_profile(2'd0, 7'd0, committed);

    // transfer with the pulse
    values = head;
    while (values.size() < total_bytes - 1) values.push_back(8'h00);
    pulse_width = width;
    pulse_edge = edge_number;
    spi_write_burst(address, values);
    if (pulse_edge != 0) fail($sformatf("%s: no rst_n pulse in the transfer", name));
    $display("[%0t] %s: rst_n low for %0.0f ns after rising SCK edge %0d of %0d", $time, name, width, edge_number,
             8 * total_bytes);

    // first access after the pulse
    spi_setup = 10.0;
    reg_read(ADDR_ID, id);
    spi_setup = SPI_PERIOD / 2.0;
    if (id !== CHIP_ID) fail($sformatf("%s: first read after the pulse gives ID 0x%02h", name, id));

    // reset values, nothing of the cut transfer
    spi_read_burst(ADDR_CTRL, 8, values);
    if ((values[0] & 8'hF1) !== 8'h00) fail($sformatf("%s: CTRL reads 0x%02h, expected 0x00", name, values[0]));
    if ((values[1] & 8'h1F) !== 8'h00) fail($sformatf("%s: STATUS reads 0x%02h, expected 0x00", name, values[1]));
    if ((values[3] & 8'h07) !== 8'h02) fail($sformatf("%s: MU reads 0x%02h, expected 0x02", name, values[3]));
    if (values[4] !== 8'h40) fail($sformatf("%s: TRAIN_THRESH reads 0x%02h, expected 0x40", name, values[4]));
    if ((values[5] & 8'h7F) !== 8'h00) fail($sformatf("%s: PROF_NUM reads 0x%02h, expected 0x00", name, values[5]));
    if ((values[7] & 8'h3F) !== 8'h00) fail($sformatf("%s: STAGE_PTR reads 0x%02h, expected 0x00", name, values[7]));
    spi_read_burst(ADDR_PREAMBLE, 16, values);
    foreach (values[i]) begin
      if (values[i] !== 8'h00) fail($sformatf("%s: PREAMBLE[%0d] reads 0x%02h, expected 0x00", name, i, values[i]));
    end
    fetch_profile(2'd0, 7'd0, seen);
    if (bytes_differing(seen, committed) != 0)
      fail($sformatf("%s: profile 0 of channel 0 rewritten by the cut transfer, %0d of 64 bytes changed%s", name,
                     bytes_differing(seen, committed), seen == '0 ? " (all zero)" : ""));

    // a write in the next transfer takes
    reg_write(ADDR_MU, 8'h05);
    reg_expect(ADDR_MU, 8'h05, 8'h07, {name, ": MU written after the pulse"});
    reg_write(ADDR_MU, 8'h02);
  endtask

  task automatic run_spi_reset();
    logic [511:0] committed;
    logic [7:0] head [$];
    chip_reset();
    committed = make_profile(2, 77, 1234, 8'h3C, 5);

    // write to PREAMBLE with 13 data bytes of 0x00
    head = {};
    spi_reset_case("pulse after the command byte", ADDR_PREAMBLE, head, 14, 8, 60.0, committed);
    spi_reset_case("pulse inside the command byte", ADDR_PREAMBLE, head, 14, 3, 30.0, committed);
    spi_reset_case("pulse inside data byte 1", ADDR_PREAMBLE, head, 14, 13, 100.0, committed);
    spi_reset_case("pulse at the end of data byte 2", ADDR_PREAMBLE, head, 14, 24, 150.0, committed);

    // write from MU through PROF_CMD, a fetch that leaves the profile alone, and the pulse in STAGE_PTR
    head = '{8'h05, 8'h11, 8'h00, 8'h80};
    spi_reset_case("pulse after the PROF_CMD byte", ADDR_MU, head, 16, 43, 80.0, committed);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN bist_inflight
  // Channels 2 and 3 are in their payload with symbols out and channels 0 and 1 in their preamble when the
  // host writes CTRL = 0x00 and BIST_CTRL = 0x01.
  localparam int INFLIGHT_EARLY = 24;      // frame sample of channels 2 and 3
  localparam int INFLIGHT_LATE = 120;      // frame sample of channels 0 and 1
  localparam int INFLIGHT_WRITE = 200;     // sample at which the writes start

  task automatic run_bist_inflight();
    logic [511:0] profiles [4];
    logic [511:0] seen;
    logic [15:0] status;
    logic [7:0] values [$];
    int preamble [4] = '{96, 96, 8, 8};
    int payload [4] = '{24, 24, 200, 200};
    int earlier [4];
    int zeros;
    int target;

    chip_reset();
    for (int c = 0; c < 4; c++) begin
      profiles[c] = make_profile(0, 0, LEVEL_GAIN, 8'h10, 0);
      commit_profile(2'(c), 7'(20 + c), profiles[c]);
    end
    reg_write(ADDR_CTRL, 8'hF0);

    // one burst a channel
    build_stream(INFLIGHT_EARLY + 2 * (8 + 200) + 100, LEVEL);
    for (int c = 0; c < 4; c++) mark_frame(c, c < 2 ? INFLIGHT_LATE : INFLIGHT_EARLY);
    for (int c = 0; c < 4; c++) send_descriptor(make_descriptor(c, 0, 0, 20 + c, preamble[c], payload[c]));
    capture_on = 1;
    stream_start();

    // the writes with no wait between them
    target = word_of(0, INFLIGHT_WRITE);
    wait (word_index >= target);
    for (int c = 0; c < 4; c++) earlier[c] = symbols_of(c);
    if (earlier[0] != 0 || earlier[1] != 0 || earlier[2] == 0 || earlier[3] == 0)
      fail($sformatf("bist_inflight: symbols out before the session %0d %0d %0d %0d, the bursts are not placed",
                     earlier[0], earlier[1], earlier[2], earlier[3]));
    reg_write(ADDR_CTRL, 8'h00);
    reg_write(ADDR_BIST_CTRL, 8'h01);
    $display("[%0t] CTRL = 0x00 and BIST_CTRL = 0x01 written, symbols out before: %0d %0d %0d %0d", $time,
             earlier[0], earlier[1], earlier[2], earlier[3]);
    wait_bist_done("bist_inflight");
    stream_finish();
    #(30000.0);
    wait_quiet(5000.0);

    // symbols from the macros' test contents
    zeros = 0;
    foreach (symbols[i]) begin
      if (symbols[i][15:0] == 16'h0000) zeros++;
    end
    if (zeros > 0) fail($sformatf("bist_inflight: %0d symbols of 16'h0000 from the macros' test contents", zeros));

    // every burst in flight cut, one filler where it had output a symbol
    split_bursts();
    read_counters();
    for (int c = 0; c < 4; c++) begin
      check_values(c, LEVEL_SYMBOL, "bist_inflight");
      $display("channel %0d: %0d symbols after the writes, OVERRUN %0d", c, symbols_of(c) - earlier[c],
               counter(OVERRUN, c));
      if (burst_length[c].size() > 1) fail($sformatf("bist_inflight: channel %0d output %0d bursts, expected 1", c,
                                                     burst_length[c].size()));
      if (burst_length[c].size() == 1) begin
        if (!burst_filler[c][0] && burst_length[c][0] == payload[c])
          fail($sformatf("bist_inflight: channel %0d burst completed through the session (%0d symbols, sym_last)",
                         c, burst_length[c][0]));
        else if (!burst_filler[c][0])
          fail($sformatf("bist_inflight: channel %0d burst stopped after %0d symbols with no filler", c,
                         burst_length[c][0]));
        if (burst_length[c][0] == 0 && burst_filler[c][0])
          fail($sformatf("bist_inflight: channel %0d filler for a burst that output no symbol", c));
      end
      if (c >= 2 && burst_length[c].size() == 0) fail($sformatf("bist_inflight: channel %0d output nothing", c));
      if (counter(OVERRUN, c) != 1)
        fail($sformatf("bist_inflight: OVERRUN[%0d] reads %0d, expected 1 for the cut burst", c, counter(OVERRUN, c)));
      if (counter(SYM_DROP, c) != 0)
        fail($sformatf("bist_inflight: SYM_DROP[%0d] reads %0d, expected 0", c, counter(SYM_DROP, c)));
    end

    // nothing written back after the session, so every profile reads as the session left it
    for (int c = 0; c < 4; c++) begin
      fetch_profile(2'(c), 7'(20 + c), seen);
      if (seen !== '0)
        fail($sformatf("bist_inflight: profile %0d of channel %0d written after the session (status 0x%04h, %0d bytes not 0)",
                       20 + c, c, seen[320 +: 16], bytes_differing(seen, '0)));
    end

    // reload and run a burst on every channel
    for (int c = 0; c < 4; c++) commit_profile(2'(c), 7'(20 + c), profiles[c]);
    reg_write(ADDR_CTRL, 8'hF0);
    spi_read_burst(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), 4, values);
    symbols.delete();
    symbol_cycle.delete();
    build_stream(INFLIGHT_EARLY + 2 * 32 + 40, LEVEL);
    for (int c = 0; c < 4; c++) mark_frame(c, INFLIGHT_EARLY);
    for (int c = 0; c < 4; c++) send_descriptor(make_descriptor(c, 0, int'(values[c]), 20 + c, 16, 16));
    stream_start();
    stream_finish();
    #(5000.0);
    wait_quiet(5000.0);
    split_bursts();
    for (int c = 0; c < 4; c++) begin
      check_values(c, LEVEL_SYMBOL, "bist_inflight, after the session");
      check_whole(c, 0, 16, "bist_inflight, after the session");
      fetch_status(2'(c), 7'(20 + c), status);
      if (status !== 16'h1103)
        fail($sformatf("bist_inflight: after the session the burst of channel %0d leaves status 0x%04h, expected 0x1103",
                       c, status));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN bist_wrap
  // Channel 0 alone, one burst of 96 + P framed at sample WRAP_FRAME. From the CTRL write until bist_done
  // the bus carries no word of channel 0, so the burst has read 134 samples when the session starts. Its
  // length 2K + 4 is 646 for P = 225 and 1158 for P = 481, both 134 modulo 512, and P = 224 is the near miss.
  localparam int WRAP_FRAME = 24;
  localparam int WRAP_WRITE = 150;         // sample at which the writes start
  localparam int WRAP_PROFILE = 20;

  task automatic bist_wrap_case(input int payload);
    logic [511:0] profile;
    string name;
    int target;
    int zeros;

    name = $sformatf("bist_wrap, payload %0d", payload);
    chip_reset();
    commit_profile(2'd0, 7'(WRAP_PROFILE), make_profile(0, 0, LEVEL_GAIN, 8'h10, 0));
    reg_write(ADDR_CTRL, 8'h10);
    symbols.delete();
    symbol_cycle.delete();
    build_stream(WRAP_FRAME + 2 * (96 + payload) + 100, LEVEL);
    mark_frame(0, WRAP_FRAME);
    send_descriptor(make_descriptor(0, 0, 0, WRAP_PROFILE, 96, payload));
    capture_on = 1;
    stream_start();

    // session with channel 0 silent
    target = word_of(0, WRAP_WRITE);
    wait (word_index >= target);
    if (symbols.size() != 0)
      fail($sformatf("%s: %0d symbols out before the session, the burst is not in its preamble", name,
                     symbols.size()));
    reg_write(ADDR_CTRL, 8'h00);
    muted_channel = 0;
    reg_write(ADDR_BIST_CTRL, 8'h01);
    wait_bist_done(name);
    muted_channel = -1;
    stream_finish();
    #(30000.0);
    wait_quiet(5000.0);

    // the burst cut before it output a symbol, so no symbol and no filler
    split_bursts();
    read_counters();
    zeros = 0;
    foreach (symbols[i]) begin
      if (symbols[i][15:0] == 16'h0000) zeros++;
    end
    $display("%s: %0d symbols after the session, OVERRUN[0] %0d", name, symbols.size(), counter(OVERRUN, 0));
    if (burst_length[0].size() > 0)
      fail($sformatf("%s: burst went on after the session, %0d symbols (%0d of 16'h0000), sym_last %b, filler %b",
                     name, burst_length[0][0], zeros, symbols[burst_last[0][0]][16], burst_filler[0][0]));
    if (counter(OVERRUN, 0) != 1)
      fail($sformatf("%s: OVERRUN[0] reads %0d, expected 1 for the cut burst", name, counter(OVERRUN, 0)));

    // the session leaves the profile at 0 and nothing is written back
    fetch_profile(2'd0, 7'(WRAP_PROFILE), profile);
    if (profile !== '0)
      fail($sformatf("%s: profile %0d written after the session (status 0x%04h, %0d bytes not 0)", name,
                     WRAP_PROFILE, profile[320 +: 16], bytes_differing(profile, '0)));
  endtask

  task automatic run_bist_wrap();
    bist_wrap_case(224);
    bist_wrap_case(225);
    bist_wrap_case(481);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN bist_enable
  localparam int ENABLE_FRAME = 40;

  task automatic run_bist_enable();
    logic [511:0] profile;
    logic [7:0] frames;
    logic [7:0] values [$];
    logic [7:0] value;

    chip_reset();
    profile = make_profile(0, 0, LEVEL_GAIN, 8'h00, 0);
    commit_profile(2'd0, 7'd30, profile);
    reg_write(ADDR_CTRL, 8'h00);
    reg_read(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), frames);
    capture_on = 1;

    // enables written during the session, then a descriptor and its frame, then a frame with none
    reg_write(ADDR_BIST_CTRL, 8'h01);
    reg_expect(ADDR_STATUS, 8'h04, 8'h0C, "bist_enable: STATUS after the start");
    reg_write(ADDR_CTRL, 8'hF0);
    reg_expect(ADDR_CTRL, 8'hF0, 8'hF1, "bist_enable: CTRL during the session");
    send_descriptor(make_descriptor(0, 0, int'(frames), 30, 8, 8));
    build_stream(ENABLE_FRAME + 80, LEVEL);
    mark_frame(0, ENABLE_FRAME);
    mark_frame(0, ENABLE_FRAME + 40);
    stream_start();
    stream_finish();
    if (bist_done !== 1'b0) fail("bist_enable: the session ended before the frames, so the case is not placed");
    wait_bist_done("bist_enable");
    #(20000.0);

    reg_expect(ADDR_CTRL, 8'hF0, 8'hF1, "bist_enable: CTRL after the session");
    read_counters();
    if (symbols.size() != 0)
      fail($sformatf("bist_enable: %0d symbols from a descriptor sent during the session, the first 0x%04h tag %0d last %b",
                     symbols.size(), symbols[0][15:0], symbols[0][18:17], symbols[0][16]));
    if (counter(DESC_DROP, 0) != 1)
      fail($sformatf("bist_enable: DESC_DROP[0] reads %0d, expected 1 for the descriptor sent during the session",
                     counter(DESC_DROP, 0)));
    if (counter(NO_DESC, 0) != 0)
      fail($sformatf("bist_enable: NO_DESC[0] reads %0d, expected 0 for frames during the session", counter(NO_DESC, 0)));
    if (counter(FRAME_CNT, 0) != int'(frames) + 2)
      fail($sformatf("bist_enable: FRAME_CNT[0] reads %0d, expected %0d", counter(FRAME_CNT, 0), int'(frames) + 2));
    if (counter(OVERRUN, 0) != 0)
      fail($sformatf("bist_enable: OVERRUN[0] reads %0d, expected 0", counter(OVERRUN, 0)));

    // after the session the channel acts enabled
    commit_profile(2'd0, 7'd30, profile);
    reg_read(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), frames);
    symbols.delete();
    symbol_cycle.delete();
    send_descriptor(make_descriptor(0, 0, int'(frames), 30, 8, 8));
    build_stream(ENABLE_FRAME + 40, LEVEL);
    mark_frame(0, ENABLE_FRAME);
    stream_start();
    stream_finish();
    #(5000.0);
    wait_quiet(5000.0);
    split_bursts();
    check_values(0, LEVEL_SYMBOL, "bist_enable, after the session");
    check_whole(0, 0, 8, "bist_enable, after the session");
    if (symbols.size() != 8) fail($sformatf("bist_enable: %0d symbols after the session, expected 8", symbols.size()));
    reg_read(ADDR_DESC_DROP + 7'(4 * NO_DESC), value);
    if (int'(value) != counter(NO_DESC, 0))
      fail($sformatf("bist_enable: NO_DESC[0] steps from %0d to %0d for a burst after the session", counter(NO_DESC, 0),
                     value));
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN fifo_cut
  // Burst A (16 + 60) and B (96 + 20) run back to back on profile FIFO_PROFILE, on noise, with every burst
  // trained. A reference pass runs the same stream with no descriptor for A, so B starts from the committed
  // profile there. In the cut pass mac_clk stops once A's 10th payload symbol has left.
  localparam int FIFO_PROFILE = 40;
  localparam int FIFO_SILENT_PROFILE = 41;
  localparam int FIFO_OTHER_PROFILE = 42;
  localparam int FIFO_FRAME = 24;
  localparam real FIFO_STOP = 8000.0;
  localparam logic [7:0] FIFO_COUNT = 8'h20;

  logic [511:0] fifo_committed;
  logic [7:0] seen_frames [$];

  task automatic fifo_pass(input bit cut, output logic [18:0] b_symbols [$]);
    logic [7:0] frames;
    int a_symbols;
    int b_first;

    commit_profile(2'd0, 7'(FIFO_PROFILE), fifo_committed);
    soft_reset();
    reg_write(ADDR_CTRL, 8'h30);
    reg_read(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), frames);
    symbols.delete();
    symbol_cycle.delete();
    build_stream(FIFO_FRAME + 2 * (76 + 116) + 40, 0);
    mark_frame(0, FIFO_FRAME);
    mark_frame(0, FIFO_FRAME + 2 * 76);
    if (cut) send_descriptor(make_descriptor(0, 2, int'(frames), FIFO_PROFILE, 16, 60));
    send_descriptor(make_descriptor(0, 4, int'(frames) + 1, FIFO_PROFILE, 96, 20));
    stream_start();

    if (cut) begin
      for (int i = 0; i < 100000 && symbols_of(0) < 10; i++) #(20.0);
      if (symbols_of(0) < 10) fail("fifo_cut: burst A gave fewer than 10 symbols");
      mac_running = 0;
      #(FIFO_STOP);
      mac_running = 1;
      $display("[%0t] fifo_cut: mac_clk stopped for %0.0f ns after symbol 10 of burst A", $time, FIFO_STOP);
    end
    stream_finish();
    #(5000.0);
    wait_quiet(5000.0);

    // B is the last burst of channel 0
    split_bursts();
    b_symbols = {};
    if (burst_first[0].size() > 0) begin
      b_first = burst_first[0][$];
      foreach (symbols[i]) begin
        if (i >= b_first && symbols[i][18:17] == 2'd0) b_symbols.push_back(symbols[i]);
      end
    end
    if (cut) begin
      if (burst_length[0].size() != 2) begin
        fail($sformatf("fifo_cut: channel 0 gave %0d bursts, expected A and B", burst_length[0].size()));
      end else begin
        a_symbols = burst_length[0][0];
        $display("fifo_cut: burst A gave %0d of 60 symbols%s", a_symbols, burst_filler[0][0] ? " and a filler" : "");
        if (!burst_filler[0][0]) fail($sformatf("fifo_cut: burst A gave %0d symbols and no filler", a_symbols));
      end
    end
    check_whole(0, cut ? 1 : 0, 20, cut ? "fifo_cut, burst B" : "fifo_cut, reference burst B");
  endtask

  task automatic run_fifo_cut();
    logic [18:0] reference [$];
    logic [18:0] seen [$];
    logic [511:0] reference_profile;
    logic [511:0] profile;
    logic [511:0] silent;
    logic [15:0] status;
    int differing;

    chip_reset();
    reg_write(ADDR_TRAIN_THRESH, 8'hFF);
    fifo_committed = make_profile(1, 100, LEVEL_GAIN, FIFO_COUNT, 7);
    capture_on = 1;

    // reference: B alone, seeded from the committed profile
    fifo_pass(0, reference);
    fetch_profile(2'd0, 7'(FIFO_PROFILE), reference_profile);
    read_counters();
    if (counter(UNTRAINED, 0) != 0 || reference_profile[8 * COUNT_BYTE +: 8] != FIFO_COUNT + 8'd1)
      fail($sformatf("fifo_cut: reference burst B untrained (UNTRAINED[0] %0d, count 0x%02h), the case is not placed",
                     counter(UNTRAINED, 0), reference_profile[8 * COUNT_BYTE +: 8]));
    if (bytes_differing(reference_profile, fifo_committed) < 8)
      fail("fifo_cut: burst B barely moves the taps, so the seed check cannot see a kept burst");
    clear_counters();

    // A cut by a full symbol FIFO
    fifo_pass(1, seen);
    fetch_profile(2'd0, 7'(FIFO_PROFILE), profile);
    read_counters();
    if (counter(SYM_DROP, 0) != 1) fail($sformatf("fifo_cut: SYM_DROP[0] reads %0d, expected 1", counter(SYM_DROP, 0)));
    if (counter(OVERRUN, 0) != 0) fail($sformatf("fifo_cut: OVERRUN[0] reads %0d, expected 0", counter(OVERRUN, 0)));
    if (profile[8 * COUNT_BYTE +: 8] != FIFO_COUNT + 8'd1)
      fail($sformatf("fifo_cut: write-back count reads 0x%02h after B, expected 0x%02h (committed 0x%02h and B alone)",
                     profile[8 * COUNT_BYTE +: 8], FIFO_COUNT + 8'd1, FIFO_COUNT));
    differing = 0;
    foreach (seen[i]) begin
      if (i < reference.size() && seen[i] !== reference[i]) differing++;
    end
    if (differing > 0 || seen.size() != reference.size())
      fail($sformatf("fifo_cut: burst B differs from B seeded from the committed profile in %0d of %0d symbols", differing,
                     reference.size()));
    if (bytes_differing(profile, reference_profile) != 0)
      fail($sformatf("fifo_cut: profile after B differs from B seeded from the committed profile in %0d bytes",
                     bytes_differing(profile, reference_profile)));
    clear_counters();

    // A burst that outputs nothing: channel 1 fills the symbol FIFO while mac_clk is stopped, and the
    // payload of burst D on channel 0 meets the full FIFO.
    silent = make_profile(2, 30, LEVEL_GAIN, 8'h30, 9);
    commit_profile(2'd0, 7'(FIFO_SILENT_PROFILE), silent);
    commit_profile(2'd1, 7'(FIFO_OTHER_PROFILE), make_profile(0, 200, LEVEL_GAIN, 8'h00, 11));
    soft_reset();
    reg_write(ADDR_CTRL, 8'h30);
    spi_read_burst(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), 2, seen_frames);
    symbols.delete();
    symbol_cycle.delete();
    build_stream(FIFO_FRAME + 2 * 158 + 40, 0);
    mark_frame(1, FIFO_FRAME);
    mark_frame(0, FIFO_FRAME + 36);
    send_descriptor(make_descriptor(1, 0, int'(seen_frames[1]), FIFO_OTHER_PROFILE, 8, 150));
    send_descriptor(make_descriptor(0, 0, int'(seen_frames[0]), FIFO_SILENT_PROFILE, 16, 8));
    stream_start();
    for (int i = 0; i < 100000 && symbols_of(1) < 2; i++) #(20.0);
    mac_running = 0;
    #(12000.0);
    mac_running = 1;
    $display("[%0t] fifo_cut: mac_clk stopped for 12000 ns after symbol 2 of channel 1", $time);
    stream_finish();
    #(5000.0);
    wait_quiet(5000.0);
    read_counters();
    fetch_status(2'd0, 7'(FIFO_SILENT_PROFILE), status);
    if (symbols_of(0) != 0) fail($sformatf("fifo_cut: burst D output %0d symbols, expected none", symbols_of(0)));
    if (counter(SYM_DROP, 0) != 1)
      fail($sformatf("fifo_cut: SYM_DROP[0] reads %0d after burst D, expected 1", counter(SYM_DROP, 0)));
    if (counter(UNTRAINED, 0) != 0) fail("fifo_cut: burst D untrained, the case is not placed");
    if (status !== silent[320 +: 16])
      fail($sformatf("fifo_cut: burst D that output nothing was written back, status 0x%04h, committed 0x%04h",
                     status, silent[320 +: 16]));
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN close_frames
  // The bus carries runs of four pairs of one channel. Burst X has no preamble, burst Y follows on the
  // pair given, counted from X's frame.
  task automatic close_case(input string name, input int x_payload, input int gap);
    logic [7:0] frames;
    bit truncating;

    reg_read(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), frames);
    symbols.delete();
    symbol_cycle.delete();
    build_stream(40 + 2 * 16 + 40, LEVEL);
    mark_frame(0, 40);
    mark_frame(0, 40 + gap);
    send_descriptor(make_descriptor(0, 0, int'(frames), 50, 0, x_payload));
    send_descriptor(make_descriptor(0, 0, int'(frames) + 1, 50, 8, 8));
    stream_start();
    stream_finish();
    #(5000.0);
    wait_quiet(5000.0);

    truncating = gap < 2 * x_payload;
    read_counters();
    split_bursts();
    check_values(0, LEVEL_SYMBOL, name);
    $display("%s: X gives %0d bursts, OVERRUN[0] %0d, NO_DESC[0] %0d", name, burst_length[0].size(),
             counter(OVERRUN, 0), counter(NO_DESC, 0));
    if (!truncating) begin
      check_whole(0, 0, x_payload, {name, ", burst X"});
      check_whole(0, 1, 8, {name, ", burst Y"});
      if (burst_length[0].size() != 2)
        fail($sformatf("%s: channel 0 output %0d bursts, expected 2", name, burst_length[0].size()));
      if (counter(OVERRUN, 0) != 0)
        fail($sformatf("%s: OVERRUN[0] reads %0d, expected 0 for a frame after X's %0d samples", name,
                       counter(OVERRUN, 0), 2 * x_payload));
    end else begin
      // X truncated, and closed by a filler only if it output a symbol
      if (burst_length[0].size() == 2) begin
        if (!burst_filler[0][0] || burst_length[0][0] == 0)
          fail($sformatf("%s: burst X not truncated (%0d symbols, filler %b)", name, burst_length[0][0],
                         burst_filler[0][0]));
        check_whole(0, 1, 8, {name, ", burst Y"});
      end else begin
        check_whole(0, 0, 8, {name, ", burst Y"});
        if (burst_length[0].size() != 1)
          fail($sformatf("%s: channel 0 output %0d bursts, expected Y alone or X cut and Y", name,
                         burst_length[0].size()));
      end
      if (counter(OVERRUN, 0) != 1)
        fail($sformatf("%s: OVERRUN[0] reads %0d, expected 1 for X truncated", name, counter(OVERRUN, 0)));
    end
    if (counter(NO_DESC, 0) != 0) fail($sformatf("%s: NO_DESC[0] reads %0d", name, counter(NO_DESC, 0)));
    clear_counters();
  endtask

  task automatic run_close_frames();
    logic [7:0] values [$];
    chip_reset();
    commit_profile(2'd0, 7'd50, make_profile(0, 0, LEVEL_GAIN, 8'h00, 0));
    reg_write(ADDR_CTRL, 8'h10);
    capture_on = 1;
    run_order = 1;

    close_case("close_frames, Y on the next pair after X's two samples", 1, 2);
    close_case("close_frames, Y one sample into X", 2, 1);
    close_case("close_frames, Y two samples into X", 2, 2);

    spi_read_burst(ADDR_SEED_LAT, 4, values);
    $display("SEED_LAT[0] = %0d", values[0]);
    if (values[0] > 13) fail($sformatf("close_frames: SEED_LAT[0] reads %0d, above 13", values[0]));
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN aligned
  // Bursts of 96 + 16 symbols back to back on all four channels, framed in the same round of the bus.
  // The delay from a burst's last input word (Q of x[2K+5+s]) to its last symbol must stay within
  // ALIGNED_SPREAD over the bursts after the first, and the rate within 22.5 cycles a symbol at 8.696 ns
  // (the same time at any other period). Every round is the same, so the delay moves only with the phase
  // of sample_clk and mac_clk against core_clk, about 5 cycles, and the bound allows three times that.
  localparam int ALIGNED_BURSTS = 18;
  localparam int ALIGNED_SKIP = 1;
  localparam int ALIGNED_LEAD = 24;
  localparam real ALIGNED_SPREAD = 16.0;
  localparam real RATE_LIMIT = 22.5;

  task automatic run_aligned();
    int symbols_per_burst;
    int frame;
    int last_word [ALIGNED_BURSTS];
    real delay [4][ALIGNED_BURSTS];
    real lowest;
    real highest;
    real rate;
    real limit;
    real worst_rate;
    real worst_spread;
    int ends;

    chip_reset();
    reg_write(ADDR_TRAIN_THRESH, 8'hFF);
    for (int c = 0; c < 4; c++)
      commit_profile(2'(c), 7'(60 + c), make_profile(ALIGNED_SKIP, 0, LEVEL_GAIN, 8'h00, 0));
    reg_write(ADDR_CTRL, 8'hF0);

    // stream and descriptors
    symbols_per_burst = 96 + 16;
    build_stream(ALIGNED_LEAD + 2 * symbols_per_burst * ALIGNED_BURSTS + 16, LEVEL);
    desc_list.delete();
    desc_word.delete();
    for (int b = 0; b < ALIGNED_BURSTS; b++) begin
      frame = ALIGNED_LEAD + 2 * symbols_per_burst * b;
      last_word[b] = word_of(0, frame + 2 * symbols_per_burst + 5 + ALIGNED_SKIP) + 1;
      for (int c = 0; c < 4; c++) begin
        mark_frame(c, frame);
        desc_list.push_back(make_descriptor(c, (b + c) % 5, b, 60 + c, 96, 16));
        desc_word.push_back(word_of(c, frame));
      end
    end
    desc_total = desc_list.size();
    desc_next = 0;
    desc_request = 1;
    capture_on = 1;
    stream_start();
    stream_finish();
    #(5000.0);
    wait_quiet(5000.0);
    desc_request = 0;

    // delay of each burst
    split_bursts();
    read_counters();
    limit = RATE_LIMIT * DEFAULT_PERIOD / core_period;
    worst_rate = 0.0;
    worst_spread = 0.0;
    for (int c = 0; c < 4; c++) begin
      ends = burst_length[c].size();
      for (int b = 0; b < ALIGNED_BURSTS; b++) check_whole(c, b, 16, "aligned");
      if (ends < ALIGNED_BURSTS) continue;

      // last symbol of each burst
      lowest = 1.0e9;
      highest = -1.0e9;
      for (int b = 0; b < ALIGNED_BURSTS; b++) begin
        delay[c][b] = real'(last_symbol_cycle(c, b) - word_cycle[last_word[b] + 2 * c]);
        if (b > 0 && delay[c][b] < lowest) lowest = delay[c][b];
        if (b > 0 && delay[c][b] > highest) highest = delay[c][b];
      end
      rate = real'(last_symbol_cycle(c, ALIGNED_BURSTS - 1) - last_symbol_cycle(c, 0)) /
             real'(symbols_per_burst * (ALIGNED_BURSTS - 1));
      $display("channel %0d: delay %0.0f, %0.0f, %0.0f and %0.0f cycles at bursts 1, 2, %0d and %0d, %0.3f cycles a symbol",
               c, delay[c][0], delay[c][1], delay[c][ALIGNED_BURSTS / 2 - 1], delay[c][ALIGNED_BURSTS - 1],
               ALIGNED_BURSTS / 2, ALIGNED_BURSTS, rate);
      if (rate > worst_rate) worst_rate = rate;
      if (highest - lowest > worst_spread) worst_spread = highest - lowest;
      if (rate > limit)
        fail($sformatf("aligned: channel %0d takes %0.3f core cycles a symbol over %0d bursts, limit %0.3f", c, rate,
                       ALIGNED_BURSTS, limit));
      if (highest - lowest > ALIGNED_SPREAD)
        fail($sformatf("aligned: channel %0d delay from last input word to last symbol moves from %0.0f to %0.0f cycles over bursts 2 to %0d, %0.1f a burst (bound %0.0f in all)",
                       c, delay[c][1], delay[c][ALIGNED_BURSTS - 1], ALIGNED_BURSTS,
                       (delay[c][ALIGNED_BURSTS - 1] - delay[c][1]) / real'(ALIGNED_BURSTS - 2), ALIGNED_SPREAD));
      if (counter(OVERRUN, c) != 0 || counter(SYM_DROP, c) != 0 || counter(NO_DESC, c) != 0)
        fail($sformatf("aligned: channel %0d OVERRUN %0d SYM_DROP %0d NO_DESC %0d, expected 0", c,
                       counter(OVERRUN, c), counter(SYM_DROP, c), counter(NO_DESC, c)));
    end
    $display("aligned: worst %0.3f cycles a symbol (limit %0.3f), worst delay spread %0.0f cycles (bound %0.0f)",
             worst_rate, limit, worst_spread, ALIGNED_SPREAD);
  endtask

  function automatic longint last_symbol_cycle(int channel, int burst);
    return symbol_cycle[burst_last[channel][burst]];
  endfunction

  // ---------------------------------------------------------------------------------------------------
  // RUN bist_last_read
  // Channel 0 alone, one burst of 8 + 8 framed at LAST_READ_FRAME and nothing after it. CTRL = 0x00 is
  // written from the word of sample LAST_READ_WRITE, and BIST_CTRL = 0x01 follows after a delay that
  // steps across the burst's last sample read. A burst that read all of its samples before the session
  // completes and is not counted, a burst cut by it counts once in OVERRUN.
  localparam int LAST_READ_FRAME = 24;
  localparam int LAST_READ_WRITE = 45;
  localparam int LAST_READ_PROFILE = 20;
  localparam int LAST_READ_STEPS = 11;
  localparam real LAST_READ_STEP = 10.0;

  task automatic bist_last_read_case(input real delay, output bit whole);
    logic [15:0] status;
    string name;
    string ending;
    int target;
    int length;
    bit filler;
    bit last;

    name = $sformatf("bist_last_read, BIST_CTRL %0.0f ns after CTRL", delay);
    chip_reset();
    commit_profile(2'd0, 7'(LAST_READ_PROFILE), make_profile(0, 0, LEVEL_GAIN, 8'h10, 0));
    reg_write(ADDR_CTRL, 8'h10);
    symbols.delete();
    symbol_cycle.delete();
    build_stream(LAST_READ_FRAME + 2 * 16 + 100, LEVEL);
    mark_frame(0, LAST_READ_FRAME);
    send_descriptor(make_descriptor(0, 0, 0, LAST_READ_PROFILE, 8, 8));
    capture_on = 1;
    stream_start();

    // session near the last read
    target = word_of(0, LAST_READ_WRITE);
    wait (word_index >= target);
    reg_write(ADDR_CTRL, 8'h00);
    #(delay);
    reg_write(ADDR_BIST_CTRL, 8'h01);
    wait_bist_done(name);
    stream_finish();
    wait_quiet(5000.0);

    split_bursts();
    read_counters();
    fetch_status(2'd0, 7'(LAST_READ_PROFILE), status);
    check_values(0, LEVEL_SYMBOL, name);
    length = burst_length[0].size() > 0 ? burst_length[0][0] : 0;
    filler = burst_length[0].size() > 0 && burst_filler[0][0];
    last = burst_length[0].size() > 0 && symbols[burst_last[0][0]][16];
    whole = length == 8 && !filler && last;
    ending = "";
    if (filler) ending = " and a filler";
    if (whole) ending = " with sym_last";
    $display("%s: %0d symbols%s, OVERRUN[0] %0d", name, length, ending, counter(OVERRUN, 0));

    // whole and not counted, or cut with a filler after any symbol and counted once
    if (burst_length[0].size() > 1)
      fail($sformatf("%s: channel 0 output %0d bursts, expected 1", name, burst_length[0].size()));
    if (whole && counter(OVERRUN, 0) != 0)
      fail($sformatf("%s: burst whole (8 symbols, sym_last) but OVERRUN[0] reads %0d, expected 0", name,
                     counter(OVERRUN, 0)));
    if (!whole && length > 0 && !filler)
      fail($sformatf("%s: burst stopped after %0d symbols with no filler", name, length));
    if (!whole && length == 0 && filler) fail($sformatf("%s: filler for a burst that output no symbol", name));
    if (!whole && counter(OVERRUN, 0) != 1)
      fail($sformatf("%s: burst cut after %0d symbols but OVERRUN[0] reads %0d, expected 1", name, length,
                     counter(OVERRUN, 0)));
    if (counter(SYM_DROP, 0) != 0 || counter(NO_DESC, 0) != 0)
      fail($sformatf("%s: SYM_DROP[0] %0d NO_DESC[0] %0d, expected 0", name, counter(SYM_DROP, 0),
                     counter(NO_DESC, 0)));

    // the session clears the profile, and neither outcome writes it back
    if (status !== 16'h0000)
      fail($sformatf("%s: profile %0d written back after the session, status 0x%04h", name, LAST_READ_PROFILE,
                     status));
  endtask

  task automatic run_bist_last_read();
    int whole_count;
    bit whole;

    whole_count = 0;
    for (int i = 0; i < LAST_READ_STEPS; i++) begin
      bist_last_read_case(LAST_READ_STEP * i, whole);
      if (whole) whole_count++;
    end

    // the sweep must straddle the last read
    $display("bist_last_read: %0d of %0d cases whole", whole_count, LAST_READ_STEPS);
    if (whole_count == 0 || whole_count == LAST_READ_STEPS)
      fail($sformatf("bist_last_read: every case %s, so the sweep misses the burst's last read",
                     whole_count == 0 ? "cut" : "whole"));
  endtask

  // ---------------------------------------------------------------------------------------------------
  // RUN soft_reset_ahead
  // Channel 0 alone. Bursts A and B of 8 + 8 back to back, so that B is framed and seeded when A's last
  // sample is shifted in. Soft reset is written from the word of sample AHEAD_WRITE plus a delay that steps
  // across the end of A, and ended at once. Bursts C and D then follow on new descriptors, sent after soft
  // reset ends, and must both be whole.
  localparam int AHEAD_FRAME = 24;
  localparam int AHEAD_SYMBOLS = 16;
  localparam int AHEAD_PAYLOAD = 8;
  localparam int AHEAD_AFTER = 150;        // frame sample of burst C
  localparam int AHEAD_WRITE = 50;
  localparam int AHEAD_PROFILE = 30;
  localparam int AHEAD_STEPS = 64;
  localparam real AHEAD_STEP = 25.0;

  // whole, or cut with a filler after at least one symbol
  function automatic bit burst_ok(int channel, int index);
    bit whole;
    whole = burst_length[channel][index] == AHEAD_PAYLOAD && !burst_filler[channel][index]
            && symbols[burst_last[channel][index]][16];
    return whole || (burst_filler[channel][index] && burst_length[channel][index] > 0);
  endfunction

  function automatic string burst_text(int channel, int index);
    if (index >= burst_length[channel].size()) return "nothing";
    return $sformatf("%0d%s", burst_length[channel][index], burst_filler[channel][index] ? "+filler" : "");
  endfunction

  task automatic soft_reset_ahead_case(input real delay, output bit a_whole);
    logic [7:0] frames;
    logic [18:0] captured [$];
    string name;
    int b_frame;
    int c_frame;
    int d_frame;
    int split;
    int cut_at;
    int target;

    name = $sformatf("soft_reset_ahead, soft reset %0.0f ns after sample %0d", delay, AHEAD_WRITE);
    reg_read(ADDR_DESC_DROP + 7'(4 * FRAME_CNT), frames);
    symbols.delete();
    symbol_cycle.delete();
    b_frame = AHEAD_FRAME + 2 * AHEAD_SYMBOLS;
    c_frame = AHEAD_AFTER;
    d_frame = c_frame + 2 * AHEAD_SYMBOLS;
    build_stream(d_frame + 2 * AHEAD_SYMBOLS + 40, LEVEL);
    mark_frame(0, AHEAD_FRAME);
    mark_frame(0, b_frame);
    mark_frame(0, c_frame);
    mark_frame(0, d_frame);
    send_descriptor(make_descriptor(0, 0, int'(frames), AHEAD_PROFILE, 8, AHEAD_PAYLOAD));
    send_descriptor(make_descriptor(0, 0, int'(frames) + 1, AHEAD_PROFILE, 8, AHEAD_PAYLOAD));
    stream_start();

    // soft reset near the end of A
    target = word_of(0, AHEAD_WRITE);
    wait (word_index >= target);
    #(delay);
    reg_write(ADDR_CTRL, 8'h11);
    reg_expect(ADDR_STATUS, 8'h01, 8'h01, {name, ": STATUS during soft reset"});
    reg_write(ADDR_CTRL, 8'h10);

    // C and D on descriptors sent after soft reset
    send_descriptor(make_descriptor(0, 0, int'(frames) + 2, AHEAD_PROFILE, 8, AHEAD_PAYLOAD));
    send_descriptor(make_descriptor(0, 0, int'(frames) + 3, AHEAD_PROFILE, 8, AHEAD_PAYLOAD));
    target = word_of(0, c_frame);
    if (word_index + 16 > target)
      fail($sformatf("%s: descriptors of C and D sent at word %0d, too late for C's frame word %0d", name,
                     word_index, target));
    wait (word_index >= target);
    split = symbols.size();
    stream_finish();
    wait_quiet(5000.0);

    // A and B, each whole or cut with a filler, and nothing after a cut
    captured = symbols;
    symbols = captured[0:split - 1];
    split_bursts();
    check_values(0, LEVEL_SYMBOL, name);
    a_whole = burst_length[0].size() > 0 && burst_ok(0, 0) && !burst_filler[0][0];
    $display("%s: A %s, B %s", name, burst_text(0, 0), burst_text(0, 1));
    if (burst_length[0].size() > 2)
      fail($sformatf("%s: %0d bursts before C, expected A and B at most", name, burst_length[0].size()));
    cut_at = -1;
    for (int i = 0; i < burst_length[0].size(); i++) begin
      if (!burst_ok(0, i))
        fail($sformatf("%s: burst %s before C has %0d of %0d symbols%s", name, i == 0 ? "A" : "B", burst_length[0][i],
                       AHEAD_PAYLOAD, burst_filler[0][i] ? " and a filler" : " and no filler"));
      if (cut_at >= 0) fail($sformatf("%s: a burst output after A was cut", name));
      if (burst_filler[0][i]) cut_at = i;
    end

    // C and D whole
    symbols = captured[split:$];
    split_bursts();
    check_values(0, LEVEL_SYMBOL, {name, ", C and D"});
    check_whole(0, 0, AHEAD_PAYLOAD, {name, ", burst C"});
    check_whole(0, 1, AHEAD_PAYLOAD, {name, ", burst D"});
    for (int i = 0; i < 2 && i < burst_length[0].size(); i++) begin
      if (!symbols[burst_last[0][i]][16])
        fail($sformatf("%s: burst %s ends with no sym_last", name, i == 0 ? "C" : "D"));
    end
    if (burst_length[0].size() != 2)
      fail($sformatf("%s: %0d bursts from C on, expected C and D", name, burst_length[0].size()));
  endtask

  task automatic run_soft_reset_ahead();
    int whole_count;
    bit a_whole;

    chip_reset();
    commit_profile(2'd0, 7'(AHEAD_PROFILE), make_profile(0, 0, LEVEL_GAIN, 8'h00, 0));
    reg_write(ADDR_CTRL, 8'h10);
    capture_on = 1;

    whole_count = 0;
    for (int i = 0; i < AHEAD_STEPS; i++) begin
      soft_reset_ahead_case(AHEAD_STEP * i, a_whole);
      if (a_whole) whole_count++;
    end

    // the sweep must straddle the end of A
    $display("soft_reset_ahead: A whole in %0d of %0d cases", whole_count, AHEAD_STEPS);
    if (whole_count == 0 || whole_count == AHEAD_STEPS)
      fail($sformatf("soft_reset_ahead: A %s in every case, so the sweep misses the end of A",
                     whole_count == 0 ? "cut" : "whole"));
  endtask

  // MAIN
  string test_name;
  real watchdog_us = 3000.0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "spi_reset";
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);
    #1.0;
    case (test_name)
      "spi_reset": run_spi_reset();
      "bist_inflight": run_bist_inflight();
      "bist_wrap": run_bist_wrap();
      "bist_enable": run_bist_enable();
      "fifo_cut": run_fifo_cut();
      "close_frames": run_close_frames();
      "aligned": run_aligned();
      "bist_last_read": run_bist_last_read();
      "soft_reset_ahead": run_soft_reset_ahead();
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
