// Channel split and the shared cubic Farrow interpolator with gain.
module ubr_farrow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         scan_en,
  input  logic         bist_mode,

  // SAMPLE FIFO READ SIDE
  input  logic         smp_valid,
  input  logic [12:0]  smp_word,
  input  logic         frame_accept,

  // BURST ANNOUNCEMENT
  input  logic [3:0]   burst_start,
  input  logic [3:0][48:0] burst_info,
  input  logic [3:0][8:0]  burst_base,
  output logic [3:0]   slot_free,

  // OFFSET WORD FROM SEED BEAT 0
  input  logic [3:0]   seed_valid,
  input  logic [7:0]   seed_index,
  input  logic [111:0] seed_offset,

  // RING BOOKKEEPING
  input  logic [3:0]   burst_done,
  input  logic [35:0]  ring_release,
  input  logic [35:0]  ring_used,
  input  logic [3:0]   ring_read_all,
  output logic [35:0]  ring_base,
  output logic [35:0]  avail,
  output logic [3:0]   trunc,
  output logic [3:0]   ev_overrun,

  // BURST BUFFER WRITE
  output logic         wr_valid,
  output logic [1:0]   wr_chan,
  output logic [7:0]   wr_addr,
  output logic [31:0]  wr_data
);

  // WORD PAIRING
  // The word after an I word is always its Q word, so one flag on chip reset
  // keeps the pairing through soft reset.
  logic       word_frame;
  logic [1:0] word_chan;
  logic [9:0] word_data;
  logic       expect_q;
  logic       word_is_q;

  assign word_frame = smp_word[12];
  assign word_chan = smp_word[11:10];
  assign word_data = smp_word[9:0];
  assign word_is_q = smp_valid && expect_q && !word_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_q <= 1'b0;
    end else if (smp_valid) begin
      expect_q <= !word_is_q;
    end
  end

  logic       hold_valid;
  logic [1:0] hold_chan;
  logic       hold_frame;
  logic       hold_accept;
  logic [9:0] hold_i;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      hold_valid <= 1'b0;
      hold_chan <= '0;
      hold_frame <= 1'b0;
      hold_accept <= 1'b0;
      hold_i <= '0;
    end else if (smp_valid) begin
      hold_valid <= !word_is_q;
      hold_chan <= word_chan;
      hold_frame <= word_frame;
      hold_accept <= frame_accept;
      hold_i <= word_data;
    end
  end

  // Pairs before the first frame after a reset may be split, because the
  // pairing flag cannot know which word of a pair came first. They are dropped,
  // so the history stays at zero until a frame has aligned the pairs.
  logic aligned;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      aligned <= 1'b0;
    end else if (smp_valid && word_frame) begin
      aligned <= 1'b1;
    end
  end

  logic sample_in;

  assign sample_in = word_is_q && hold_valid && aligned;

  // SKID BUFFERS {frame, accepted, I, Q}, four samples a channel
  logic [21:0] skid [4][4];
  logic [1:0]  skid_read [4];
  logic [1:0]  skid_write [4];
  logic [2:0]  skid_count [4];
  logic [21:0] skid_head [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      skid_head[c] = skid[c][skid_read[c]];
    end
  end

  // SLOT STATE
  // Two slots a channel hold the bursts that the equalizer has been told of
  // and not finished; head points at the oldest.
  logic        slot_used     [4][2];
  logic        slot_gen      [4][2];
  logic [8:0]  slot_base     [4][2];
  logic [17:0] slot_length   [4][2];
  logic        slot_offset   [4][2];
  logic [1:0]  slot_skip     [4][2];
  logic [7:0]  slot_frac     [4][2];
  logic [11:0] slot_gain     [4][2];
  logic        slot_started  [4][2];
  logic        slot_active   [4][2];
  logic [17:0] slot_count    [4][2];
  logic [8:0]  slot_written  [4][2];
  logic        slot_trunc    [4][2];
  logic        slot_reported [4][2];
  logic        head          [4];
  logic [1:0]  fill          [4];

  logic waiting_slot   [4];
  logic waiting_exists [4];
  logic waiting_ready  [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      waiting_slot[c] = (slot_used[c][head[c]] && !slot_started[c][head[c]]) ? head[c] : !head[c];
      waiting_exists[c] = slot_used[c][waiting_slot[c]] && !slot_started[c][waiting_slot[c]];
      waiting_ready[c] = slot_offset[c][waiting_slot[c]];
    end
  end

  // SAMPLE SELECT
  // An accepted frame waits in its skid buffer until the offset word is in. A
  // channel is not picked while its previous sample is still in the slot stage.
  logic [3:0]  job_mask;
  logic        engine_free;
  logic [3:0]  ready;
  logic [1:0]  rotate;
  logic        select;
  logic [1:0]  select_chan;
  logic [21:0] select_entry;
  logic        stage_valid;
  logic [1:0]  stage_chan;
  logic        stage_frame;
  logic        stage_accept;
  logic        stage_advance;

  assign engine_free = (job_mask & (job_mask - 4'd1)) == 4'd0;
  assign stage_advance = stage_valid && engine_free;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ready[c] = (skid_count[c] != 3'd0)
                 && !(skid_head[c][21] && skid_head[c][20] && waiting_exists[c] && !waiting_ready[c])
                 && !(stage_valid && stage_chan == 2'(c));
    end
  end

  always_comb begin
    logic [1:0] candidate;

    select = 1'b0;
    select_chan = '0;
    candidate = '0;
    for (int j = 3; j >= 0; j--) begin
      candidate = rotate + 2'(j);
      if (ready[candidate]) begin
        select = !stage_valid || stage_advance;
        select_chan = candidate;
      end
    end
  end

  assign select_entry = skid_head[select_chan];

  // HISTORY
  logic [9:0] history_i [4][3];
  logic [9:0] history_q [4][3];

  // SLOT STAGE
  // The sample in the slot stage meets the two slots of its channel, the older
  // one first: a frame may cut or start a burst, then each running burst that
  // needs an output from this sample gets a job if its ring has room.
  logic [9:0]  stage_window_i [4];
  logic [9:0]  stage_window_q [4];
  logic        stage_slot     [2];
  logic        stage_started  [2];
  logic        stage_active   [2];
  logic        stage_trunc    [2];
  logic [17:0] stage_count    [2];
  logic [2:0]  stage_overrun;
  logic [3:0]  new_mask;
  logic [7:0]  new_addr [2];

  always_comb begin
    logic        used;
    logic [1:0]  skip;
    logic [8:0]  base;
    logic [17:0] length;
    logic [18:0] position;
    logic [8:0]  ring_position;
    logic [8:0]  distance;

    logic started_now;

    started_now = 1'b0;
    stage_overrun = '0;
    new_mask = '0;
    for (int order = 0; order < 2; order++) begin
      stage_slot[order] = head[stage_chan] ^ 1'(order);
      used = slot_used[stage_chan][stage_slot[order]];
      skip = slot_skip[stage_chan][stage_slot[order]];
      base = slot_base[stage_chan][stage_slot[order]];
      length = slot_length[stage_chan][stage_slot[order]];
      stage_started[order] = slot_started[stage_chan][stage_slot[order]];
      stage_active[order] = slot_active[stage_chan][stage_slot[order]];
      stage_trunc[order] = slot_trunc[stage_chan][stage_slot[order]];
      stage_count[order] = slot_count[stage_chan][stage_slot[order]];
      new_addr[order] = '0;

      // A frame inside a running burst's own samples cuts that burst.
      if (stage_frame && used && stage_started[order] && stage_active[order] && stage_count[order] + 18'd4 < length) begin
        stage_active[order] = 1'b0;
        stage_trunc[order] = 1'b1;
        stage_overrun = stage_overrun + 3'd1;
      end
      if (stage_frame && stage_accept && used && !stage_started[order] && !started_now) begin
        started_now = 1'b1;
        stage_started[order] = 1'b1;
        stage_active[order] = !stage_trunc[order];
        stage_count[order] = '0;
      end

      position = {1'b0, stage_count[order]} - {17'd0, skip} - 19'd2;
      ring_position = base + position[8:0];
      distance = ring_position - ring_release[9*stage_chan +: 9];
      if (used && stage_started[order] && stage_active[order]) begin
        if (!position[18]) begin
          if (distance[8]) begin
            stage_active[order] = 1'b0;
            stage_trunc[order] = 1'b1;
            stage_overrun = stage_overrun + 3'd1;
          end else begin
            new_mask[2*order] = 1'b1;
            new_mask[2*order+1] = 1'b1;
            new_addr[order] = ring_position[7:0];
            if (position[17:0] == length - 18'd1) begin
              stage_active[order] = 1'b0;
            end
          end
        end
        stage_count[order] = stage_count[order] + 18'd1;
      end
    end
  end

  // SLOT NEXT STATE
  logic        next_used     [4][2];
  logic        next_gen      [4][2];
  logic [8:0]  next_base     [4][2];
  logic [17:0] next_length   [4][2];
  logic        next_offset   [4][2];
  logic [1:0]  next_skip     [4][2];
  logic [7:0]  next_frac     [4][2];
  logic [11:0] next_gain     [4][2];
  logic        next_started  [4][2];
  logic        next_active   [4][2];
  logic [17:0] next_count    [4][2];
  logic [8:0]  next_written  [4][2];
  logic        next_trunc    [4][2];
  logic        next_reported [4][2];
  logic        next_head     [4];
  logic [1:0]  next_fill     [4];

  logic        load_burst    [4][2];
  logic        load_offset   [4][2];
  logic        load_count    [4][2];
  logic        load_written  [4][2];

  logic [2:0]  overrun_new [4];
  logic [3:0]  trunc_next;
  logic [3:0]  inflight;
  logic        skid_drop [4];
  logic        write_done;
  logic        write_slot;
  logic        write_gen;
  logic [17:0] info_length [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      info_length[c] = {({1'b0, burst_info[c][23:8]} + {10'd0, burst_info[c][30:24]}), 1'b0} + 18'd4;
    end
  end

  always_comb begin
    logic pick;

    pick = 1'b0;
    trunc_next = '0;
    next_head = head;
    next_fill = fill;
    for (int c = 0; c < 4; c++) begin
      overrun_new[c] = '0;
      for (int k = 0; k < 2; k++) begin
        load_burst[c][k] = 1'b0;
        load_offset[c][k] = 1'b0;
        load_count[c][k] = 1'b0;
        load_written[c][k] = 1'b0;
        next_used[c][k] = slot_used[c][k];
        next_gen[c][k] = slot_gen[c][k];
        next_base[c][k] = slot_base[c][k];
        next_length[c][k] = slot_length[c][k];
        next_offset[c][k] = slot_offset[c][k];
        next_skip[c][k] = slot_skip[c][k];
        next_frac[c][k] = slot_frac[c][k];
        next_gain[c][k] = slot_gain[c][k];
        next_started[c][k] = slot_started[c][k];
        next_active[c][k] = slot_active[c][k];
        next_count[c][k] = slot_count[c][k];
        next_written[c][k] = slot_written[c][k];
        next_trunc[c][k] = slot_trunc[c][k];
        next_reported[c][k] = slot_reported[c][k];
      end
    end

    // slot stage
    if (stage_advance) begin
      for (int order = 0; order < 2; order++) begin
        next_started[stage_chan][stage_slot[order]] = stage_started[order];
        next_active[stage_chan][stage_slot[order]] = stage_active[order];
        next_trunc[stage_chan][stage_slot[order]] = stage_trunc[order];
        next_count[stage_chan][stage_slot[order]] = stage_count[order];
        load_count[stage_chan][stage_slot[order]] = 1'b1;
      end
      overrun_new[stage_chan] = stage_overrun;
    end

    for (int c = 0; c < 4; c++) begin
      // dropped sample
      if (skid_drop[c]) begin
        for (int k = 0; k < 2; k++) begin
          if (next_used[c][k] && !next_trunc[c][k]) begin
            next_trunc[c][k] = 1'b1;
            next_active[c][k] = 1'b0;
            next_started[c][k] = 1'b1;
            overrun_new[c] = overrun_new[c] + 3'd1;
          end
        end
      end

      // completed write
      for (int k = 0; k < 2; k++) begin
        if (write_done && wr_chan == 2'(c) && write_slot == 1'(k) && write_gen == slot_gen[c][k]) begin
          next_written[c][k] = slot_written[c][k] + 9'd1;
          load_written[c][k] = 1'b1;
        end
      end

      // offset word
      if (seed_valid[c] && seed_index[2*c +: 2] == 2'd0) begin
        pick = (slot_used[c][head[c]] && !slot_offset[c][head[c]]) ? head[c] : !head[c];
        next_offset[c][pick] = 1'b1;
        load_offset[c][pick] = 1'b1;
        next_frac[c][pick] = seed_offset[28*c +: 8];
        next_skip[c][pick] = seed_offset[28*c+8 +: 2];
        next_gain[c][pick] = seed_offset[28*c+16 +: 12];
      end

      // BIST session
      // The session takes the rings, so every burst that still needs a sample from its ring is truncated,
      // and the equalizer is shown only the samples that it has read already. Only the equalizer's current
      // burst can have read all of its samples, and the full read count decides it, since the ring's
      // 9-bit count repeats every 512 samples. The head slot that the equalizer frees in this cycle has
      // read all of its samples, and its supply has already moved on.
      if (bist_mode) begin
        for (int k = 0; k < 2; k++) begin
          next_written[c][k] = (1'(k) == head[c]) ? ring_used[9*c +: 9] : 9'd0;
          load_written[c][k] = 1'b1;
          if (next_used[c][k] && !next_trunc[c][k] && !(1'(k) == head[c] && (ring_read_all[c] || burst_done[c]))) begin
            next_trunc[c][k] = 1'b1;
            next_active[c][k] = 1'b0;
            next_started[c][k] = 1'b1;
            overrun_new[c] = overrun_new[c] + 3'd1;
          end
        end
      end

      // truncation reaches the equalizer once it is the current burst
      if (slot_used[c][head[c]] && slot_trunc[c][head[c]] && !slot_reported[c][head[c]] && !inflight[c]) begin
        trunc_next[c] = 1'b1;
        next_reported[c][head[c]] = 1'b1;
      end

      // burst finished by the equalizer
      if (burst_done[c] && fill[c] != 2'd0) begin
        next_used[c][head[c]] = 1'b0;
        next_head[c] = !head[c];
        next_fill[c] = next_fill[c] - 2'd1;
      end

      // new burst
      if (burst_start[c] && fill[c] != 2'd2) begin
        pick = head[c] ^ fill[c][0];
        next_used[c][pick] = 1'b1;
        next_gen[c][pick] = !slot_gen[c][pick];
        next_base[c][pick] = burst_base[c];
        next_length[c][pick] = info_length[c];
        next_offset[c][pick] = 1'b0;
        next_started[c][pick] = skid_drop[c];
        next_active[c][pick] = 1'b0;
        next_count[c][pick] = '0;
        next_written[c][pick] = '0;
        next_trunc[c][pick] = skid_drop[c];
        next_reported[c][pick] = 1'b0;
        load_burst[c][pick] = 1'b1;
        load_count[c][pick] = 1'b1;
        load_written[c][pick] = 1'b1;
        if (skid_drop[c]) begin
          overrun_new[c] = overrun_new[c] + 3'd1;
        end
        next_fill[c] = next_fill[c] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        head[c] <= 1'b0;
        fill[c] <= '0;
        for (int k = 0; k < 2; k++) begin
          slot_used[c][k] <= 1'b0;
          slot_offset[c][k] <= 1'b0;
          slot_started[c][k] <= 1'b0;
          slot_active[c][k] <= 1'b0;
          slot_trunc[c][k] <= 1'b0;
          slot_reported[c][k] <= 1'b0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        head[c] <= next_head[c];
        fill[c] <= next_fill[c];
        for (int k = 0; k < 2; k++) begin
          slot_used[c][k] <= next_used[c][k];
          slot_offset[c][k] <= next_offset[c][k];
          slot_started[c][k] <= next_started[c][k];
          slot_active[c][k] <= next_active[c][k];
          slot_trunc[c][k] <= next_trunc[c][k];
          slot_reported[c][k] <= next_reported[c][k];
        end
      end
    end
  end

  // SLOT FIELDS
  for (genvar c = 0; c < 4; c++) begin : g_chan
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic burst_clk;
      logic offset_clk;
      logic count_clk;
      logic written_clk;

      ubr_clock_gate u_burst_gate (
        .clk         (clk),
        .enable      (load_burst[c][k]),
        .test_enable (scan_en),
        .gated_clk   (burst_clk)
      );

      ubr_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (load_offset[c][k]),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
      );

      ubr_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (load_count[c][k]),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      ubr_clock_gate u_written_gate (
        .clk         (clk),
        .enable      (load_written[c][k]),
        .test_enable (scan_en),
        .gated_clk   (written_clk)
      );

      always_ff @(posedge burst_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          slot_gen[c][k] <= 1'b0;
          slot_base[c][k] <= '0;
          slot_length[c][k] <= '0;
        end else begin
          slot_gen[c][k] <= next_gen[c][k];
          slot_base[c][k] <= next_base[c][k];
          slot_length[c][k] <= next_length[c][k];
        end
      end

      always_ff @(posedge offset_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          slot_skip[c][k] <= '0;
          slot_frac[c][k] <= '0;
          slot_gain[c][k] <= '0;
        end else begin
          slot_skip[c][k] <= next_skip[c][k];
          slot_frac[c][k] <= next_frac[c][k];
          slot_gain[c][k] <= next_gain[c][k];
        end
      end

      always_ff @(posedge count_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          slot_count[c][k] <= '0;
        end else begin
          slot_count[c][k] <= next_count[c][k];
        end
      end

      always_ff @(posedge written_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          slot_written[c][k] <= '0;
        end else begin
          slot_written[c][k] <= next_written[c][k];
        end
      end
    end
  end

  // SKID AND HISTORY UPDATE
  logic [3:0] pushing;
  logic [3:0] popping;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      popping[c] = select && select_chan == 2'(c);
      skid_drop[c] = sample_in && hold_chan == 2'(c) && skid_count[c] == 3'd4 && !popping[c];
      pushing[c] = sample_in && hold_chan == 2'(c) && !skid_drop[c];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_valid <= 1'b0;
    end else if (select) begin
      stage_valid <= 1'b1;
    end else if (stage_advance) begin
      stage_valid <= 1'b0;
    end
  end

  logic stage_clk;

  ubr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      stage_chan <= '0;
      stage_frame <= 1'b0;
      stage_accept <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        stage_window_i[j] <= '0;
        stage_window_q[j] <= '0;
      end
    end else begin
      stage_chan <= select_chan;
      stage_frame <= select_entry[21];
      stage_accept <= select_entry[20];
      stage_window_i[0] <= history_i[select_chan][2];
      stage_window_i[1] <= history_i[select_chan][1];
      stage_window_i[2] <= history_i[select_chan][0];
      stage_window_i[3] <= select_entry[19:10];
      stage_window_q[0] <= history_q[select_chan][2];
      stage_window_q[1] <= history_q[select_chan][1];
      stage_window_q[2] <= history_q[select_chan][0];
      stage_window_q[3] <= select_entry[9:0];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rotate <= '0;
      for (int c = 0; c < 4; c++) begin
        skid_read[c] <= '0;
        skid_write[c] <= '0;
        skid_count[c] <= '0;
      end
    end else begin
      if (select) begin
        rotate <= select_chan + 2'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (pushing[c]) begin
          skid_write[c] <= skid_write[c] + 2'd1;
        end
        if (popping[c]) begin
          skid_read[c] <= skid_read[c] + 2'd1;
        end
        skid_count[c] <= skid_count[c] + {2'd0, pushing[c]} - {2'd0, popping[c]};
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_skid
    for (genvar j = 0; j < 4; j++) begin : g_entry
      logic entry_clk;

      ubr_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pushing[c] && skid_write[c] == 2'(j)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
          skid[c][j] <= '0;
        end else begin
          skid[c][j] <= {hold_frame, hold_accept, hold_i, word_data};
        end
      end
    end

    logic history_clk;

    ubr_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (popping[c]),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        for (int j = 0; j < 3; j++) begin
          history_i[c][j] <= '0;
          history_q[c][j] <= '0;
        end
      end else begin
        history_i[c][0] <= select_entry[19:10];
        history_i[c][1] <= history_i[c][0];
        history_i[c][2] <= history_i[c][1];
        history_q[c][0] <= select_entry[9:0];
        history_q[c][1] <= history_q[c][0];
        history_q[c][2] <= history_q[c][1];
      end
    end
  end

  // JOB ENGINE
  // A sample gives an I and a Q job for each burst that needs an output from it,
  // the older burst first.
  logic [1:0]  job_chan;
  logic [9:0]  job_window_i [4];
  logic [9:0]  job_window_q [4];
  logic        job_slot [2];
  logic        job_gen  [2];
  logic [7:0]  job_addr [2];
  logic [7:0]  job_frac [2];
  logic [11:0] job_gain [2];
  logic [3:0]  job_step;
  logic [3:0]  job_left;

  assign job_step = job_mask & (~job_mask + 4'd1);
  assign job_left = job_mask & ~job_step;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_mask <= '0;
    end else if (stage_advance) begin
      job_mask <= new_mask;
    end else begin
      job_mask <= job_left;
    end
  end

  logic job_clk;

  ubr_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (stage_advance),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      job_chan <= '0;
      for (int j = 0; j < 4; j++) begin
        job_window_i[j] <= '0;
        job_window_q[j] <= '0;
      end
      for (int order = 0; order < 2; order++) begin
        job_slot[order] <= 1'b0;
        job_gen[order] <= 1'b0;
        job_addr[order] <= '0;
        job_frac[order] <= '0;
        job_gain[order] <= '0;
      end
    end else begin
      job_chan <= stage_chan;
      for (int j = 0; j < 4; j++) begin
        job_window_i[j] <= stage_window_i[j];
        job_window_q[j] <= stage_window_q[j];
      end
      for (int order = 0; order < 2; order++) begin
        job_slot[order] <= stage_slot[order];
        job_gen[order] <= slot_gen[stage_chan][stage_slot[order]];
        job_addr[order] <= new_addr[order];
        job_frac[order] <= slot_frac[stage_chan][stage_slot[order]];
        job_gain[order] <= slot_gain[stage_chan][stage_slot[order]];
      end
    end
  end

  // STAGE 1: operands
  logic        s1_valid;
  logic [1:0]  s1_chan;
  logic        s1_slot;
  logic        s1_gen;
  logic        s1_q;
  logic [7:0]  s1_addr;
  logic [7:0]  s1_frac;
  logic [11:0] s1_gain;
  logic signed [9:0] s1_a;
  logic signed [9:0] s1_b;
  logic signed [9:0] s1_c;
  logic signed [9:0] s1_d;

  logic step_newer;
  logic step_q;

  assign step_newer = job_step[2] || job_step[3];
  assign step_q = job_step[1] || job_step[3];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s1_valid <= 1'b0;
      s1_chan <= '0;
      s1_slot <= 1'b0;
      s1_gen <= 1'b0;
      s1_q <= 1'b0;
      s1_addr <= '0;
      s1_frac <= '0;
      s1_gain <= '0;
      s1_a <= '0;
      s1_b <= '0;
      s1_c <= '0;
      s1_d <= '0;
    end else begin
      s1_valid <= job_mask != 4'd0;
      s1_chan <= job_chan;
      s1_slot <= job_slot[step_newer];
      s1_gen <= job_gen[step_newer];
      s1_q <= step_q;
      s1_addr <= job_addr[step_newer];
      s1_frac <= job_frac[step_newer];
      s1_gain <= job_gain[step_newer];
      s1_a <= step_q ? job_window_q[0] : job_window_i[0];
      s1_b <= step_q ? job_window_q[1] : job_window_i[1];
      s1_c <= step_q ? job_window_q[2] : job_window_i[2];
      s1_d <= step_q ? job_window_q[3] : job_window_i[3];
    end
  end

  // STAGE 2: polynomial coefficients
  logic        s2_valid;
  logic [1:0]  s2_chan;
  logic        s2_slot;
  logic        s2_gen;
  logic        s2_q;
  logic [7:0]  s2_addr;
  logic [7:0]  s2_frac;
  logic [11:0] s2_gain;
  logic signed [13:0] s2_k3;
  logic signed [13:0] s2_k2;
  logic signed [13:0] s2_k1;
  logic signed [13:0] s2_k0;

  logic signed [13:0] wide_a;
  logic signed [13:0] wide_b;
  logic signed [13:0] wide_c;
  logic signed [13:0] wide_d;

  assign wide_a = 14'(s1_a);
  assign wide_b = 14'(s1_b);
  assign wide_c = 14'(s1_c);
  assign wide_d = 14'(s1_d);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s2_valid <= 1'b0;
      s2_chan <= '0;
      s2_slot <= 1'b0;
      s2_gen <= 1'b0;
      s2_q <= 1'b0;
      s2_addr <= '0;
      s2_frac <= '0;
      s2_gain <= '0;
      s2_k3 <= '0;
      s2_k2 <= '0;
      s2_k1 <= '0;
      s2_k0 <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_chan <= s1_chan;
      s2_slot <= s1_slot;
      s2_gen <= s1_gen;
      s2_q <= s1_q;
      s2_addr <= s1_addr;
      s2_frac <= s1_frac;
      s2_gain <= s1_gain;
      s2_k3 <= (wide_d - wide_a) + 14'sd3 * (wide_b - wide_c);
      s2_k2 <= 14'sd3 * (wide_a + wide_c) - 14'sd6 * wide_b;
      s2_k1 <= 14'sd6 * wide_c - 14'sd2 * wide_a - 14'sd3 * wide_b - wide_d;
      s2_k0 <= 14'sd6 * wide_b;
    end
  end

  // STAGES 3 TO 5: Horner steps in mu
  logic        s3_valid;
  logic [1:0]  s3_chan;
  logic        s3_slot;
  logic        s3_gen;
  logic        s3_q;
  logic [7:0]  s3_addr;
  logic [7:0]  s3_frac;
  logic [11:0] s3_gain;
  logic signed [15:0] s3_t;
  logic signed [13:0] s3_k1;
  logic signed [13:0] s3_k0;

  logic signed [22:0] product_3;

  assign product_3 = s2_k3 * $signed({1'b0, s2_frac});

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s3_valid <= 1'b0;
      s3_chan <= '0;
      s3_slot <= 1'b0;
      s3_gen <= 1'b0;
      s3_q <= 1'b0;
      s3_addr <= '0;
      s3_frac <= '0;
      s3_gain <= '0;
      s3_t <= '0;
      s3_k1 <= '0;
      s3_k0 <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_chan <= s2_chan;
      s3_slot <= s2_slot;
      s3_gen <= s2_gen;
      s3_q <= s2_q;
      s3_addr <= s2_addr;
      s3_frac <= s2_frac;
      s3_gain <= s2_gain;
      s3_t <= 16'(product_3 >>> 8) + 16'(s2_k2);
      s3_k1 <= s2_k1;
      s3_k0 <= s2_k0;
    end
  end

  logic        s4_valid;
  logic [1:0]  s4_chan;
  logic        s4_slot;
  logic        s4_gen;
  logic        s4_q;
  logic [7:0]  s4_addr;
  logic [7:0]  s4_frac;
  logic [11:0] s4_gain;
  logic signed [16:0] s4_t;
  logic signed [13:0] s4_k0;

  logic signed [24:0] product_4;

  assign product_4 = s3_t * $signed({1'b0, s3_frac});

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s4_valid <= 1'b0;
      s4_chan <= '0;
      s4_slot <= 1'b0;
      s4_gen <= 1'b0;
      s4_q <= 1'b0;
      s4_addr <= '0;
      s4_frac <= '0;
      s4_gain <= '0;
      s4_t <= '0;
      s4_k0 <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_chan <= s3_chan;
      s4_slot <= s3_slot;
      s4_gen <= s3_gen;
      s4_q <= s3_q;
      s4_addr <= s3_addr;
      s4_frac <= s3_frac;
      s4_gain <= s3_gain;
      s4_t <= 17'(product_4 >>> 8) + 17'(s3_k1);
      s4_k0 <= s3_k0;
    end
  end

  logic        s5_valid;
  logic [1:0]  s5_chan;
  logic        s5_slot;
  logic        s5_gen;
  logic        s5_q;
  logic [7:0]  s5_addr;
  logic [11:0] s5_gain;
  logic signed [17:0] s5_t;

  logic signed [25:0] product_5;

  assign product_5 = s4_t * $signed({1'b0, s4_frac});

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s5_valid <= 1'b0;
      s5_chan <= '0;
      s5_slot <= 1'b0;
      s5_gen <= 1'b0;
      s5_q <= 1'b0;
      s5_addr <= '0;
      s5_gain <= '0;
      s5_t <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_chan <= s4_chan;
      s5_slot <= s4_slot;
      s5_gen <= s4_gen;
      s5_q <= s4_q;
      s5_addr <= s4_addr;
      s5_gain <= s4_gain;
      s5_t <= 18'(product_5 >>> 8) + 18'(s4_k0);
    end
  end

  // STAGE 6: gain, in two partial products
  logic        s6_valid;
  logic [1:0]  s6_chan;
  logic        s6_slot;
  logic        s6_gen;
  logic        s6_q;
  logic [7:0]  s6_addr;
  logic signed [24:0] s6_high;
  logic signed [24:0] s6_low;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      s6_valid <= 1'b0;
      s6_chan <= '0;
      s6_slot <= 1'b0;
      s6_gen <= 1'b0;
      s6_q <= 1'b0;
      s6_addr <= '0;
      s6_high <= '0;
      s6_low <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_chan <= s5_chan;
      s6_slot <= s5_slot;
      s6_gen <= s5_gen;
      s6_q <= s5_q;
      s6_addr <= s5_addr;
      s6_high <= s5_t * $signed({1'b0, s5_gain[11:6]});
      s6_low <= s5_t * $signed({1'b0, s5_gain[5:0]});
    end
  end

  // STAGE 7: saturation and ring write
  logic signed [30:0] product;
  logic signed [20:0] scaled;
  logic [15:0]        saturated;
  logic [15:0]        result_i;

  assign product = (31'(s6_high) <<< 6) + 31'(s6_low);
  assign scaled = 21'(product >>> 10);

  always_comb begin
    if (scaled > 21'sd32767) begin
      saturated = 16'h7FFF;
    end else if (scaled < -21'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wr_valid <= 1'b0;
      wr_chan <= '0;
      wr_addr <= '0;
      wr_data <= '0;
      write_slot <= 1'b0;
      write_gen <= 1'b0;
    end else begin
      wr_valid <= s6_valid && s6_q;
      wr_chan <= s6_chan;
      wr_addr <= s6_addr;
      wr_data <= {saturated, result_i};
      write_slot <= s6_slot;
      write_gen <= s6_gen;
    end
  end

  logic result_clk;

  ubr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s6_valid && !s6_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      result_i <= '0;
    end else begin
      result_i <= saturated;
    end
  end

  assign write_done = wr_valid;

  // JOBS IN FLIGHT
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      inflight[c] = (stage_valid && stage_chan == 2'(c))
                    || (job_mask != 4'd0 && job_chan == 2'(c))
                    || (s1_valid && s1_chan == 2'(c))
                    || (s2_valid && s2_chan == 2'(c))
                    || (s3_valid && s3_chan == 2'(c))
                    || (s4_valid && s4_chan == 2'(c))
                    || (s5_valid && s5_chan == 2'(c))
                    || (s6_valid && s6_chan == 2'(c))
                    || (wr_valid && wr_chan == 2'(c));
    end
  end

  // OUTPUTS
  logic [2:0] overrun_owed [4];
  logic [2:0] overrun_total [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      overrun_total[c] = overrun_owed[c] + overrun_new[c];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      trunc <= '0;
      ev_overrun <= '0;
      for (int c = 0; c < 4; c++) begin
        overrun_owed[c] <= '0;
      end
    end else begin
      trunc <= trunc_next;
      for (int c = 0; c < 4; c++) begin
        ev_overrun[c] <= overrun_total[c] != 3'd0;
        overrun_owed[c] <= (overrun_total[c] != 3'd0) ? overrun_total[c] - 3'd1 : overrun_total[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_free[c] = fill[c] != 2'd2;
      ring_base[9*c +: 9] = slot_base[c][head[c]];
      avail[9*c +: 9] = slot_used[c][head[c]] ? slot_written[c][head[c]] : 9'd0;
    end
  end

endmodule
