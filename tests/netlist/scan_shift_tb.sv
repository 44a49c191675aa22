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

  // Each clock gate's enable and each gated register's D, read at the capture edge.
  scan_gate_probes probes ();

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
    int    read_gate;
    int    invert;
    string name;
  } read_bit_t;

  typedef struct {
    int    gate;
    int    chain;
    int    position;
    int    held;
    int    invert;
    string name;
  } gated_register_t;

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

  int                gate_index;
  string             gate_name;
  string             gate_names [$];
  gated_register_t   register;
  gated_register_t   gated_registers [$];
  logic              enable_seen [];
  logic              data_seen [];
  logic              held_before [];
  logic              held_after [];
  logic              enable;
  logic              shifted;
  int                gates_low;
  int                gates_high;
  int                gates_unknown;
  int                kept;
  int                loaded_data;
  int                not_judged;
  int                kept_failures;
  int                load_failures;
  int                differing_low;
  int                differing_high;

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
      fields = $fscanf(map_file, "%d %d %d %d %d %d %d %d %d %d %s", entry.macro, entry.bit_index,
                       entry.read_chain, entry.read_position, entry.data_chain, entry.data_position,
                       entry.control_chain, entry.control_position, entry.read_gate, entry.invert, entry.name);
      if (fields == -1)
        break;
      if (fields != 11)
        $fatal(1, "capture map %s: entry %0d unreadable", map_path, read_bits.size() + 1);
      if (!on_chain(entry.read_chain, entry.read_position) || !on_chain(entry.data_chain, entry.data_position)
          || (entry.control_chain != -1 && !on_chain(entry.control_chain, entry.control_position)))
        $fatal(1, "capture map %s: a flop of %s lies beyond its chain", map_path, entry.name);
      read_bits.push_back(entry);
    end
    $fclose(map_file);

    // GATE MAP
    if (!$value$plusargs("gate_map=%s", map_path))
      $fatal(1, "no gate map (+gate_map=FILE)");
    map_file = $fopen(map_path, "r");
    if (map_file == 0)
      $fatal(1, "cannot open gate map %s", map_path);
    forever begin
      fields = $fscanf(map_file, "%d %s", gate_index, gate_name);
      if (fields == -1)
        break;
      if (fields != 2 || gate_index != gate_names.size())
        $fatal(1, "gate map %s: entry %0d unreadable", map_path, gate_names.size() + 1);
      gate_names.push_back(gate_name);
    end
    $fclose(map_file);

    if (!$value$plusargs("gated_map=%s", map_path))
      $fatal(1, "no map of gated registers (+gated_map=FILE)");
    map_file = $fopen(map_path, "r");
    if (map_file == 0)
      $fatal(1, "cannot open map of gated registers %s", map_path);
    forever begin
      fields = $fscanf(map_file, "%d %d %d %d %d %s", register.gate, register.chain, register.position,
                       register.held, register.invert, register.name);
      if (fields == -1)
        break;
      if (fields != 6)
        $fatal(1, "map of gated registers %s: entry %0d unreadable", map_path, gated_registers.size() + 1);
      if (register.gate < 0 || register.gate >= gate_names.size()
          || (register.chain == -1 ? register.held < 0 : !on_chain(register.chain, register.position)))
        $fatal(1, "map of gated registers %s: %s has no gate or no place", map_path, register.name);
      gated_registers.push_back(register);
    end
    $fclose(map_file);

    foreach (read_bits[index])
      if (read_bits[index].read_gate >= gate_names.size())
        $fatal(1, "capture map: %s names gate %0d of %0d", read_bits[index].name, read_bits[index].read_gate,
               gate_names.size());
    if ($bits(probes.enable) != gate_names.size() || $bits(probes.data) != gated_registers.size())
      $fatal(1, "gate probes hold %0d enables and %0d registers, the maps %0d and %0d", $bits(probes.enable),
             $bits(probes.data), gate_names.size(), gated_registers.size());
    enable_seen = new[gate_names.size()];
    data_seen = new[gated_registers.size()];
    held_before = new[$bits(probes.held)];
    held_after = new[$bits(probes.held)];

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
    // shifted in, and a register behind a clock gate loads its D only where the gate's enable is high.
    // The other flops behind no gate are not judged.
    #(PERIOD / 2 - 1.0);
    scan_en = 1'b0;
    sample_data[CHAINS-1:0] = '0;
    #1.0;
    foreach (enable_seen[index])
      enable_seen[index] = probes.enable[index];
    foreach (data_seen[index])
      data_seen[index] = probes.data[index];
    foreach (held_before[index])
      held_before[index] = probes.held[index];
    core_clk = 1'b1;
    #(PERIOD / 2);
    foreach (held_after[index])
      held_after[index] = probes.held[index];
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
      if (entry.read_gate != -1 && enable_seen[entry.read_gate] !== 1'b1)
        expected = enable_seen[entry.read_gate] === 1'b0 ? loaded(entry.read_chain, entry.read_position) : 1'bx;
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

    // GATED REGISTERS
    // A register on a chain is read from the unload, one on no chain from its own output around the edge.
    gates_low = 0;
    gates_high = 0;
    gates_unknown = 0;
    foreach (enable_seen[index]) begin
      gates_low += enable_seen[index] === 1'b0;
      gates_high += enable_seen[index] === 1'b1;
      if ($isunknown(enable_seen[index])) begin
        gates_unknown++;
        if (gates_unknown <= 20)
          $display("gate %s: enable %b at the capture edge", gate_names[index], enable_seen[index]);
      end
    end

    kept = 0;
    loaded_data = 0;
    not_judged = 0;
    kept_failures = 0;
    load_failures = 0;
    differing_low = 0;
    differing_high = 0;
    foreach (gated_registers[index]) begin
      register = gated_registers[index];
      enable = enable_seen[register.gate];
      if (register.chain != -1) begin
        shifted = loaded(register.chain, register.position) ^ register.invert[0];
        captured = unload[register.position][register.chain] ^ register.invert[0];
      end else begin
        shifted = held_before[register.held];
        captured = held_after[register.held];
      end
      expected = enable === 1'b0 ? shifted : enable === 1'b1 ? data_seen[index] : 1'bx;
      if ($isunknown(expected)) begin
        not_judged++;
        continue;
      end

      if (enable === 1'b0) begin
        kept++;
        differing_low += data_seen[index] === ~shifted;
      end else begin
        loaded_data++;
        differing_high += data_seen[index] !== shifted;
      end
      if (captured !== expected) begin
        if (enable === 1'b0)
          kept_failures++;
        else
          load_failures++;
        if (kept_failures + load_failures <= 20)
          $display("gate %s enable %b: %s holds %b after capture, %b expected (D %b, shifted %b)",
                   gate_names[register.gate], enable, register.name, captured, expected, data_seen[index], shifted);
      end
    end
    $display("gated capture: %0d clock gates, %0d low, %0d high, %0d unknown; %0d registers behind them, %0d judged, %0d not judged",
             gate_names.size(), gates_low, gates_high, gates_unknown, gated_registers.size(), kept + loaded_data,
             not_judged);

    if (kept_failures != 0 || load_failures != 0)
      $fatal(1, "scan gated capture failed: %0d of %0d registers behind a low enable did not keep their shifted value, %0d of %0d behind a high enable did not load D",
             kept_failures, kept, load_failures, loaded_data);
    if (gates_unknown != 0)
      $fatal(1, "scan gated capture failed: %0d clock gates had an unknown enable at the capture edge", gates_unknown);
    if (gates_low == 0 || gates_high == 0)
      $fatal(1, "scan gated capture failed: enables seen %0d low and %0d high, both are needed", gates_low, gates_high);
    if (differing_low == 0)
      $fatal(1, "scan gated capture failed: no register behind a low enable had D unlike its shifted value");
    $display("scan gated capture passed: %0d clock gates (%0d low, %0d high), %0d registers judged: %0d kept their shifted value (%0d with D unlike it), %0d loaded D (%0d unlike the shifted value)",
             gate_names.size(), gates_low, gates_high, kept + loaded_data, kept, differing_low, loaded_data, differing_high);
    $finish;
  end

endmodule
