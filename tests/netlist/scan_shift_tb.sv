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

  typedef struct {
    int    macro;
    int    bit_index;
    int    read_chain;
    int    read_position;
    int    data_chain;
    int    data_position;
    int    control_chain;
    int    control_position;
    int    invert;
    string name;
  } read_bit_t;

  string             map_path;
  int                map_file;
  int                fields;
  read_bit_t         entry;
  read_bit_t         read_bits [$];
  logic [CHAINS-1:0] unload [];
  bit                macro_seen [int];
  logic              expected;
  logic              captured;
  int                mismatches;
  int                ones;
  int                unknown;
  int                unloaded;

  function automatic bit on_chain(int chain, int position);
    return chain >= 0 && chain < CHAINS && position >= 0 && position < length[chain];
  endfunction

  // What the flop at a position held after the shift, counted from scan-in.
  function automatic logic loaded(int chain, int position);
    return pattern[cycles - 1 - position][chain];
  endfunction

  initial begin
    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+chain_length%0d=N)", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // CAPTURE MAP
    if (!$value$plusargs("capture_map=%s", map_path))
      $fatal(1, "no capture map (+capture_map=FILE)");
    map_file = $fopen(map_path, "r");
    if (map_file == 0)
      $fatal(1, "cannot open capture map %s", map_path);
    forever begin
      fields = $fscanf(map_file, "%d %d %d %d %d %d %d %d %d %s", entry.macro, entry.bit_index,
                       entry.read_chain, entry.read_position, entry.data_chain, entry.data_position,
                       entry.control_chain, entry.control_position, entry.invert, entry.name);
      if (fields == -1)
        break;
      if (fields != 10)
        $fatal(1, "capture map %s: entry %0d unreadable", map_path, read_bits.size() + 1);
      if (!on_chain(entry.read_chain, entry.read_position) || !on_chain(entry.data_chain, entry.data_position)
          || (entry.control_chain != -1 && !on_chain(entry.control_chain, entry.control_position)))
        $fatal(1, "capture map %s: a flop of %s lies beyond its chain", map_path, entry.name);
      read_bits.push_back(entry);
    end
    $fclose(map_file);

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

    // CAPTURE
    // rst_n and test_mode stay high, so every read register takes its bypass of the values just
    // shifted in. Only the read registers are judged, the other flops' captured values are not.
    #(PERIOD / 2 - 1.0);
    scan_en = 1'b0;
    sample_data[CHAINS-1:0] = '0;
    #1.0;
    core_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;

    // UNLOAD
    unload = new[longest];
    for (int cycle = 0; cycle < longest; cycle++) begin
      #(PERIOD / 2 - 1.0);
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < length[chain])
          unload[length[chain] - 1 - cycle][chain] = sym_data[chain];
      #1.0;
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
    end

    // READ REGISTERS
    mismatches = 0;
    ones = 0;
    foreach (read_bits[index]) begin
      entry = read_bits[index];
      expected = loaded(entry.data_chain, entry.data_position) ^ entry.invert[0];
      if (entry.control_chain != -1)
        expected ^= loaded(entry.control_chain, entry.control_position);
      captured = unload[entry.read_position][entry.read_chain];
      macro_seen[entry.macro] = 1'b1;
      ones += expected;
      if (captured !== expected) begin
        mismatches++;
        if (mismatches <= 20)
          $display("macro %0d bit %0d: %s captured %b, bypass %b expected (chain %0d flop %0d)", entry.macro,
                   entry.bit_index, entry.name, captured, expected, entry.read_chain, entry.read_position);
      end
    end

    unknown = 0;
    unloaded = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++) begin
        unknown += $isunknown(unload[position][chain]);
        unloaded++;
      end
    $display("capture: %0d of %0d unloaded bits unknown (not judged)", unknown, unloaded);

    if (mismatches != 0 || read_bits.size() == 0)
      $fatal(1, "scan capture failed: %0d of %0d read-register bits differ from their bypass", mismatches,
             read_bits.size());
    $display("scan capture passed: %0d read-register bits compared over %0d macros, all equal to their bypass (%0d ones)",
             read_bits.size(), macro_seen.num(), ones);
    $finish;
  end

endmodule
