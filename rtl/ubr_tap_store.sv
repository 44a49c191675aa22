// Profile store in eight 512x64 macros with seed read, write-back, commit and fetch.
module ubr_tap_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_mode,

  // SEED READ
  input  logic [3:0]   seed_go,
  input  logic [27:0]  seed_go_prof,
  input  logic [3:0]   seed_wait,
  output logic [3:0]   chan_busy,
  output logic [3:0]   seed_valid,
  output logic [7:0]   seed_index,
  output logic [255:0] seed_a,
  output logic [255:0] seed_b,
  input  logic [3:0]   burst_done,

  // WRITE-BACK
  input  logic         wb_valid,
  input  logic [1:0]   wb_chan,
  input  logic [1:0]   wb_index,
  input  logic [63:0]  wb_a,
  input  logic [63:0]  wb_b,
  input  logic [6:0]   wb_profile,
  output logic         wb_ready,

  // PROFILE COMMANDS
  input  logic         prof_go,
  input  logic         prof_fetch,
  input  logic [1:0]   prof_chan,
  input  logic [6:0]   prof_num,
  output logic         prof_busy,
  output logic         commit_done,
  output logic [1:0]   commit_chan,
  output logic [6:0]   commit_prof,

  // STAGING
  input  logic         stage_wr,
  input  logic [5:0]   stage_addr,
  input  logic [7:0]   stage_wdata,
  output logic [7:0]   stage_rdata,

  // SOFT RESET
  input  logic         soft_reset_pending,
  output logic         tapstore_busy,

  // BIST {B3, A3, .. B0, A0}
  input  logic [15:0]  bist_bus,
  output logic [7:0]   bist_fail
);

  localparam logic [1:0] KIND_WRITE_BACK = 2'd0;
  localparam logic [1:0] KIND_COMMIT = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;

  // PROFILE COMMAND
  // The command is held on chip reset so that a soft reset never loses it.
  logic       command_pending;
  logic       command_fetch;
  logic [1:0] command_chan;
  logic [6:0] command_prof;
  logic       command_finished;

  logic       command_take;
  logic       command_clk;

  assign command_take = prof_go && !command_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (command_take) begin
      command_pending <= 1'b1;
    end else if (command_finished) begin
      command_pending <= 1'b0;
    end
  end

  ubr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_fetch <= 1'b0;
      command_chan <= '0;
      command_prof <= '0;
    end else begin
      command_fetch <= prof_fetch;
      command_chan <= prof_chan;
      command_prof <= prof_num;
    end
  end

  assign prof_busy = command_pending;

  // STAGING BUFFER {B3 .. B0, A3 .. A0}
  logic [63:0] stage_word [8];
  logic        fetch_capture;
  logic [1:0]  fetch_capture_index;
  logic [63:0] fetch_a;
  logic [63:0] fetch_b;

  assign stage_rdata = stage_word[stage_addr[5:3]][8*stage_addr[2:0] +: 8];

  // One gate a byte. A fetch beat overwrites a byte written over SPI in the same cycle.
  for (genvar w = 0; w < 8; w++) begin : g_stage_word
    for (genvar b = 0; b < 8; b++) begin : g_byte
      logic       byte_write;
      logic       byte_fetch;
      logic [7:0] fetch_byte;
      logic       byte_clk;

      assign byte_write = stage_wr && stage_addr == 6'(8*w + b);
      assign byte_fetch = fetch_capture && fetch_capture_index == 2'(w % 4);

      if (w < 4) begin : g_word_a
        assign fetch_byte = fetch_a[8*b +: 8];
      end else begin : g_word_b
        assign fetch_byte = fetch_b[8*b +: 8];
      end

      ubr_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (byte_write || byte_fetch),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_word[w][8*b +: 8] <= '0;
        end else if (byte_fetch) begin
          stage_word[w][8*b +: 8] <= fetch_byte;
        end else begin
          stage_word[w][8*b +: 8] <= stage_wdata;
        end
      end
    end
  end

  // SEED SEQUENCERS
  // A channel's sequencer is always free at its seed_go, because chan_busy holds
  // the scheduler's next seed on that channel until the four reads are issued.
  logic [3:0] seed_active;
  logic [6:0] seed_active_prof  [4];
  logic [1:0] seed_active_index [4];

  // CHANNEL ARBITRATION
  // A channel's macros take a seed read first, then a write-back, then a commit
  // or fetch, and a slot once begun is never interrupted. A slot that starts in
  // the same cycle as a strobe on its channel wins, so that the write start does
  // not wait on the strobe decode; that seed then waits the four cycles of the
  // slot, which gives a latency of 12 against the budget of 13.
  logic [3:0] chan_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chan_ok[c] = !seed_active[c] && !seed_wait[c];
    end
  end

  logic       slot_active;
  logic [1:0] slot_kind;
  logic [1:0] slot_chan;
  logic [6:0] slot_prof;
  logic [1:0] slot_index;
  logic       slot_discard;
  logic [9:0] slot_status;
  logic       command_waited;

  logic wb_wants;
  logic wb_start;
  logic wb_beat;
  logic command_start;

  // A write-back requested during a BIST session is taken and discarded like a cancelled one, so none
  // waits for the macros and lands in a profile after the session.
  assign wb_wants = wb_valid && wb_index == 2'd0 && chan_ok[wb_chan] && !soft_reset_pending;
  assign wb_start = wb_wants && !slot_active && !(command_pending && command_waited);
  assign wb_beat = slot_active && slot_kind == KIND_WRITE_BACK && wb_valid && wb_chan == slot_chan
                   && wb_index == slot_index;
  assign wb_ready = wb_start || wb_beat;

  logic command_running;

  assign command_start = command_pending && !command_running && !slot_active && !wb_start && chan_ok[command_chan]
                         && !bist_mode && (command_fetch || !soft_reset_pending);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chan_busy[c] = seed_active[c] || (slot_active && slot_chan == 2'(c)) || (wb_start && wb_chan == 2'(c))
                     || (command_start && command_chan == 2'(c));
    end
  end

  // IN-FLIGHT RECORDS {profile, seed valid bit, count, cancelled, consumed}
  // Two records a channel follow the seeded bursts; the one before them is kept
  // as finished, since its write-back may come after burst_done.
  logic       record_valid     [4][2];
  logic [6:0] record_prof      [4][2];
  logic       record_valid_bit [4][2];
  logic [7:0] record_count     [4][2];
  logic       record_cancel    [4][2];
  logic       record_consumed  [4][2];
  logic       done_valid       [4];
  logic [6:0] done_prof        [4];
  logic       done_valid_bit   [4];
  logic [7:0] done_count       [4];
  logic       done_cancel      [4];
  logic       done_consumed    [4];

  logic       match_done;
  logic       match_record;
  logic       match_slot;
  logic       match_cancel;
  logic       match_valid_bit;
  logic [7:0] match_count;
  logic [7:0] status_count;

  always_comb begin
    match_done = done_valid[wb_chan] && !done_consumed[wb_chan] && done_prof[wb_chan] == wb_profile;
    match_record = 1'b0;
    match_slot = 1'b0;
    for (int j = 1; j >= 0; j--) begin
      if (record_valid[wb_chan][j] && !record_consumed[wb_chan][j] && record_prof[wb_chan][j] == wb_profile) begin
        match_record = 1'b1;
        match_slot = 1'(j);
      end
    end
    if (match_done) begin
      match_cancel = done_cancel[wb_chan];
      match_valid_bit = done_valid_bit[wb_chan];
      match_count = done_count[wb_chan];
    end else if (match_record) begin
      match_cancel = record_cancel[wb_chan][match_slot];
      match_valid_bit = record_valid_bit[wb_chan][match_slot];
      match_count = record_count[wb_chan][match_slot];
    end else begin
      match_cancel = 1'b0;
      match_valid_bit = 1'b1;
      match_count = 8'hFF;
    end
  end

  assign status_count = (match_count == 8'hFF) ? 8'hFF : match_count + 8'd1;

  logic       next_record_valid     [4][2];
  logic [6:0] next_record_prof      [4][2];
  logic       next_record_valid_bit [4][2];
  logic [7:0] next_record_count     [4][2];
  logic       next_record_cancel    [4][2];
  logic       next_record_consumed  [4][2];
  logic       next_done_valid       [4];
  logic [6:0] next_done_prof        [4];
  logic       next_done_valid_bit   [4];
  logic [7:0] next_done_count       [4];
  logic       next_done_cancel      [4];
  logic       next_done_consumed    [4];

  always_comb begin
    logic newest;

    newest = 1'b0;
    for (int c = 0; c < 4; c++) begin
      next_done_valid[c] = done_valid[c];
      next_done_prof[c] = done_prof[c];
      next_done_valid_bit[c] = done_valid_bit[c];
      next_done_count[c] = done_count[c];
      next_done_cancel[c] = done_cancel[c];
      next_done_consumed[c] = done_consumed[c];
      for (int j = 0; j < 2; j++) begin
        next_record_valid[c][j] = record_valid[c][j];
        next_record_prof[c][j] = record_prof[c][j];
        next_record_valid_bit[c][j] = record_valid_bit[c][j];
        next_record_count[c][j] = record_count[c][j];
        next_record_cancel[c][j] = record_cancel[c][j];
        next_record_consumed[c][j] = record_consumed[c][j];
      end

      // seed status word goes to the newest record
      if (seed_valid[c] && seed_index[2*c +: 2] == 2'd1) begin
        newest = record_valid[c][1];
        next_record_valid_bit[c][newest] = seed_b[64*c];
        next_record_count[c][newest] = seed_b[64*c+8 +: 8];
      end

      // a commit cancels the bursts in flight on its profile
      if (command_start && !command_fetch && command_chan == 2'(c)) begin
        for (int j = 0; j < 2; j++) begin
          if (record_prof[c][j] == command_prof) begin
            next_record_cancel[c][j] = 1'b1;
          end
        end
        if (done_prof[c] == command_prof) begin
          next_done_cancel[c] = 1'b1;
        end
      end

      // A write-back carries its new count to later bursts of the same profile,
      // whose seeds were read before it.
      if (wb_start && wb_chan == 2'(c)) begin
        if (match_done) begin
          next_done_consumed[c] = 1'b1;
        end else if (match_record) begin
          next_record_consumed[c][match_slot] = 1'b1;
        end
        if (!match_cancel) begin
          for (int j = 0; j < 2; j++) begin
            if (record_prof[c][j] == wb_profile) begin
              next_record_count[c][j] = status_count;
            end
          end
        end
      end

      // the oldest record becomes the finished one
      if (burst_done[c] && record_valid[c][0]) begin
        next_done_valid[c] = 1'b1;
        next_done_prof[c] = next_record_prof[c][0];
        next_done_valid_bit[c] = next_record_valid_bit[c][0];
        next_done_count[c] = next_record_count[c][0];
        next_done_cancel[c] = next_record_cancel[c][0];
        next_done_consumed[c] = next_record_consumed[c][0];
        next_record_valid[c][0] = next_record_valid[c][1];
        next_record_prof[c][0] = next_record_prof[c][1];
        next_record_valid_bit[c][0] = next_record_valid_bit[c][1];
        next_record_count[c][0] = next_record_count[c][1];
        next_record_cancel[c][0] = next_record_cancel[c][1];
        next_record_consumed[c][0] = next_record_consumed[c][1];
        next_record_valid[c][1] = 1'b0;
      end

      // new seed read
      if (seed_go[c]) begin
        newest = next_record_valid[c][0];
        next_record_valid[c][newest] = 1'b1;
        next_record_prof[c][newest] = seed_go_prof[7*c +: 7];
        next_record_valid_bit[c][newest] = 1'b0;
        next_record_count[c][newest] = '0;
        next_record_cancel[c][newest] = 1'b0;
        next_record_consumed[c][newest] = 1'b0;
      end
    end
  end

  // A channel's records change only on the five events above.
  for (genvar c = 0; c < 4; c++) begin : g_records
    logic record_change;
    logic record_clk;

    assign record_change = (seed_valid[c] && seed_index[2*c +: 2] == 2'd1)
                           || (command_start && !command_fetch && command_chan == 2'(c))
                           || (wb_start && wb_chan == 2'(c))
                           || (burst_done[c] && record_valid[c][0])
                           || seed_go[c];

    ubr_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_change),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        done_valid[c] <= 1'b0;
        done_prof[c] <= '0;
        done_valid_bit[c] <= 1'b0;
        done_count[c] <= '0;
        done_cancel[c] <= 1'b0;
        done_consumed[c] <= 1'b0;
        for (int j = 0; j < 2; j++) begin
          record_valid[c][j] <= 1'b0;
          record_prof[c][j] <= '0;
          record_valid_bit[c][j] <= 1'b0;
          record_count[c][j] <= '0;
          record_cancel[c][j] <= 1'b0;
          record_consumed[c][j] <= 1'b0;
        end
      end else begin
        done_valid[c] <= next_done_valid[c];
        done_prof[c] <= next_done_prof[c];
        done_valid_bit[c] <= next_done_valid_bit[c];
        done_count[c] <= next_done_count[c];
        done_cancel[c] <= next_done_cancel[c];
        done_consumed[c] <= next_done_consumed[c];
        for (int j = 0; j < 2; j++) begin
          record_valid[c][j] <= next_record_valid[c][j];
          record_prof[c][j] <= next_record_prof[c][j];
          record_valid_bit[c][j] <= next_record_valid_bit[c][j];
          record_count[c][j] <= next_record_count[c][j];
          record_cancel[c][j] <= next_record_cancel[c][j];
          record_consumed[c][j] <= next_record_consumed[c][j];
        end
      end
    end
  end

  // MACRO REQUEST REGISTERS
  logic [8:0]  macro_addr  [4];
  logic [3:0]  macro_men_a;
  logic [3:0]  macro_men_b;
  logic [3:0]  macro_wen;
  logic [3:0]  macro_ren;
  logic [63:0] write_a;
  logic [63:0] write_b;

  logic [3:0]  seed_load;
  logic [6:0]  seed_load_prof  [4];
  logic [1:0]  seed_load_index [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      seed_load[c] = seed_go[c] || seed_active[c];
      seed_load_prof[c] = seed_active[c] ? seed_active_prof[c] : seed_go_prof[7*c +: 7];
      seed_load_index[c] = seed_active[c] ? seed_active_index[c] : 2'd0;
    end
  end

  logic [1:0]  slot_load_chan;
  logic [6:0]  slot_load_prof;
  logic [1:0]  slot_load_index;
  logic        slot_load;
  logic [1:0]  slot_load_kind;
  logic        slot_load_discard;

  always_comb begin
    slot_load = 1'b0;
    slot_load_chan = slot_chan;
    slot_load_prof = slot_prof;
    slot_load_index = slot_index;
    slot_load_kind = slot_kind;
    slot_load_discard = slot_discard;
    if (wb_start) begin
      slot_load = 1'b1;
      slot_load_chan = wb_chan;
      slot_load_prof = wb_profile;
      slot_load_index = 2'd0;
      slot_load_kind = KIND_WRITE_BACK;
      slot_load_discard = match_cancel || bist_mode;
    end else if (command_start) begin
      slot_load = 1'b1;
      slot_load_chan = command_chan;
      slot_load_prof = command_prof;
      slot_load_index = 2'd0;
      slot_load_kind = command_fetch ? KIND_FETCH : KIND_COMMIT;
      slot_load_discard = 1'b0;
    end else if (slot_active) begin
      slot_load = (slot_kind != KIND_WRITE_BACK) || wb_beat;
    end
  end

  logic slot_issue;

  assign slot_issue = slot_load && !slot_load_discard;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      macro_men_a <= '0;
      macro_men_b <= '0;
      macro_wen <= '0;
      macro_ren <= '0;
    end else begin
      macro_men_a <= '0;
      macro_men_b <= '0;
      macro_wen <= '0;
      macro_ren <= '0;

      for (int c = 0; c < 4; c++) begin
        if (seed_load[c]) begin
          macro_men_a[c] <= 1'b1;
          macro_men_b[c] <= 1'b1;
          macro_ren[c] <= 1'b1;
        end
      end

      if (slot_issue) begin
        case (slot_load_kind)
          KIND_WRITE_BACK: begin
            macro_men_a[slot_load_chan] <= 1'b1;
            macro_men_b[slot_load_chan] <= slot_load_index != 2'd0;
            macro_wen[slot_load_chan] <= 1'b1;
          end
          KIND_COMMIT: begin
            macro_men_a[slot_load_chan] <= 1'b1;
            macro_men_b[slot_load_chan] <= 1'b1;
            macro_wen[slot_load_chan] <= 1'b1;
          end
          default: begin
            macro_men_a[slot_load_chan] <= 1'b1;
            macro_men_b[slot_load_chan] <= 1'b1;
            macro_ren[slot_load_chan] <= 1'b1;
          end
        endcase
      end
    end
  end

  // A slot's address wins over a seed read's on the same channel.
  for (genvar c = 0; c < 4; c++) begin : g_macro_addr
    logic slot_here;
    logic addr_clk;

    assign slot_here = slot_issue && slot_load_chan == 2'(c);

    ubr_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (seed_load[c] || slot_here),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        macro_addr[c] <= '0;
      end else if (slot_here) begin
        macro_addr[c] <= {slot_load_prof, slot_load_index};
      end else begin
        macro_addr[c] <= {seed_load_prof[c], seed_load_index[c]};
      end
    end
  end

  // WRITE DATA
  logic write_load;
  logic write_clk;

  assign write_load = slot_issue && (slot_load_kind == KIND_WRITE_BACK || slot_load_kind == KIND_COMMIT);

  ubr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      write_a <= '0;
      write_b <= '0;
    end else if (slot_load_kind == KIND_WRITE_BACK) begin
      write_a <= wb_a;
      write_b <= (slot_load_index == 2'd1) ? {48'd0, slot_status[9:2], 6'd0, slot_status[1:0]} : wb_b;
    end else begin
      write_a <= stage_word[{1'b0, slot_load_index}];
      write_b <= stage_word[{1'b1, slot_load_index}];
    end
  end

  // SEQUENCER STATE
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      seed_active <= '0;
      for (int c = 0; c < 4; c++) begin
        seed_active_index[c] <= '0;
      end
      command_waited <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (seed_active[c]) begin
          seed_active_index[c] <= seed_active_index[c] + 2'd1;
          if (seed_active_index[c] == 2'd3) begin
            seed_active[c] <= 1'b0;
          end
        end else if (seed_go[c]) begin
          seed_active[c] <= 1'b1;
          seed_active_index[c] <= 2'd1;
        end
      end

      if (wb_start && command_pending) begin
        command_waited <= 1'b1;
      end else if (command_start) begin
        command_waited <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_seed_prof
    logic prof_clk;

    ubr_clock_gate u_prof_gate (
      .clk         (clk),
      .enable      (!seed_active[c] && seed_go[c]),
      .test_enable (scan_en),
      .gated_clk   (prof_clk)
    );

    always_ff @(posedge prof_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        seed_active_prof[c] <= '0;
      end else begin
        seed_active_prof[c] <= seed_go_prof[7*c +: 7];
      end
    end
  end

  logic slot_clk;

  ubr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_active <= 1'b0;
      slot_kind <= KIND_WRITE_BACK;
      slot_chan <= '0;
      slot_prof <= '0;
      slot_index <= '0;
      slot_discard <= 1'b0;
    end else begin
      slot_active <= slot_load_index != 2'd3;
      slot_kind <= slot_load_kind;
      slot_chan <= slot_load_chan;
      slot_prof <= slot_load_prof;
      slot_index <= slot_load_index + 2'd1;
      slot_discard <= slot_load_discard;
    end
  end

  logic status_clk;

  ubr_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (wb_start),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_status <= '0;
    end else begin
      slot_status <= {status_count, 1'b1, match_valid_bit};
    end
  end

  // MACROS
  logic [63:0] read_a [4];
  logic [63:0] read_b [4];

  for (genvar c = 0; c < 4; c++) begin : g_store
    ubr_sram_512x64 u_sram_a (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .men       (macro_men_a[c]),
      .wen       (macro_wen[c]),
      .ren       (macro_ren[c]),
      .addr      (macro_addr[c]),
      .din       (write_a),
      .dout      (read_a[c]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[2*c])
    );

    ubr_sram_512x64 u_sram_b (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .men       (macro_men_b[c]),
      .wen       (macro_wen[c]),
      .ren       (macro_ren[c]),
      .addr      (macro_addr[c]),
      .din       (write_b),
      .dout      (read_b[c]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[2*c+1])
    );
  end

  // READ RETURN
  // Read data is in the wrapper's read register two cycles after the request
  // cycle, and that register is the beat.
  logic       seed_pipe_valid [4][3];
  logic [1:0] seed_pipe_index [4][3];
  logic       fetch_pipe_valid [3];
  logic [1:0] fetch_pipe_chan  [3];
  logic [1:0] fetch_pipe_index [3];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int j = 0; j < 3; j++) begin
        for (int c = 0; c < 4; c++) begin
          seed_pipe_valid[c][j] <= 1'b0;
          seed_pipe_index[c][j] <= '0;
        end
        fetch_pipe_valid[j] <= 1'b0;
        fetch_pipe_chan[j] <= '0;
        fetch_pipe_index[j] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        seed_pipe_valid[c][0] <= seed_load[c];
        seed_pipe_index[c][0] <= seed_load_index[c];
        for (int j = 1; j < 3; j++) begin
          seed_pipe_valid[c][j] <= seed_pipe_valid[c][j-1];
          seed_pipe_index[c][j] <= seed_pipe_index[c][j-1];
        end
      end

      fetch_pipe_valid[0] <= slot_load && slot_load_kind == KIND_FETCH;
      fetch_pipe_chan[0] <= slot_load_chan;
      fetch_pipe_index[0] <= slot_load_index;
      for (int j = 1; j < 3; j++) begin
        fetch_pipe_valid[j] <= fetch_pipe_valid[j-1];
        fetch_pipe_chan[j] <= fetch_pipe_chan[j-1];
        fetch_pipe_index[j] <= fetch_pipe_index[j-1];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_seed_beat
    assign seed_valid[c] = seed_pipe_valid[c][2];
    assign seed_index[2*c +: 2] = seed_pipe_index[c][2];
    assign seed_a[64*c +: 64] = read_a[c];
    assign seed_b[64*c +: 64] = read_b[c];
  end

  assign fetch_capture = fetch_pipe_valid[2];
  assign fetch_capture_index = fetch_pipe_index[2];
  assign fetch_a = read_a[fetch_pipe_chan[2]];
  assign fetch_b = read_b[fetch_pipe_chan[2]];

  // COMMAND COMPLETION
  logic commit_last;

  assign commit_last = slot_load && slot_load_kind == KIND_COMMIT && slot_load_index == 2'd3;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      command_running <= 1'b0;
    end else if (command_start) begin
      command_running <= 1'b1;
    end else if (command_finished) begin
      command_running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      command_finished <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      command_finished <= commit_last || (fetch_capture && fetch_capture_index == 2'd3);
      commit_done <= commit_last;
    end
  end

  logic commit_clk;

  ubr_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_last),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      commit_chan <= '0;
      commit_prof <= '0;
    end else begin
      commit_chan <= slot_load_chan;
      commit_prof <= slot_load_prof;
    end
  end

  assign tapstore_busy = (slot_active && slot_kind != KIND_FETCH) || (macro_wen != 4'd0);

endmodule
