// Descriptor queues, frame pairing, seed read issue and burst announcement.
module ubr_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,
  input  logic         scan_en,

  // SAMPLE FIFO READ SIDE
  input  logic         smp_valid,
  input  logic         smp_frame,
  input  logic [1:0]   smp_tag,
  input  logic [31:0]  frame_cnt,
  output logic         frame_accept,

  // DESCRIPTOR FIFO READ SIDE
  input  logic         desc_valid,
  input  logic [55:0]  desc_word,
  output logic         desc_pop,

  // CONFIGURATION
  input  logic [3:0]   chan_en,
  input  logic [3:0]   flush,

  // BURST ANNOUNCEMENT
  output logic [3:0]   burst_start,        // to the interpolator, at the strobe
  output logic [3:0]   eq_start,           // to the equalizer, after the channel's previous seed
  output logic [3:0][48:0] burst_info,
  output logic [3:0][8:0]  burst_base,
  input  logic [3:0]   slot_free,
  input  logic [3:0]   seed_bank_full,

  // SEED READ
  output logic [3:0]   seed_go,
  output logic [27:0]  seed_go_prof,
  output logic [3:0]   seed_wait,
  input  logic [3:0]   chan_busy,
  input  logic [3:0]   seed_valid,
  input  logic [7:0]   seed_index,

  // EVENTS
  output logic [3:0]   ev_desc_drop,
  output logic [3:0]   ev_no_desc,
  output logic [3:0]   ev_overdue,
  output logic [3:0]   ev_overrun,
  output logic [31:0]  seed_lat_max
);

  // QUEUE ENTRY {sequence, profile, modulation, offset, preamble, payload}
  localparam int ENTRY = 49;

  typedef logic [ENTRY-1:0] entry_t;

  entry_t     queue [4][4];
  logic [3:0] queue_valid [4];

  // DESCRIPTOR INTAKE
  logic        desc_held;
  logic [55:0] desc_data;

  assign desc_pop = desc_valid;

  // The FIFO word is taken only while it is valid, because the FIFO's storage
  // has no reset and a word read before it is first written is unknown.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      desc_held <= 1'b0;
    end else begin
      desc_held <= desc_valid;
    end
  end

  logic desc_clk;

  ubr_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      desc_data <= '0;
    end else begin
      desc_data <= desc_word;
    end
  end

  logic [1:0]  desc_chan;
  logic [2:0]  desc_mod;
  logic [7:0]  desc_seq;
  logic [6:0]  desc_prof;
  logic [7:0]  desc_offset;
  logic [7:0]  desc_pre;
  logic [15:0] desc_pay;
  logic [8:0]  desc_span;
  logic        desc_ok;
  logic        desc_push;

  assign desc_chan = desc_data[1:0];
  assign desc_mod = desc_data[4:2];
  assign desc_seq = desc_data[15:8];
  assign desc_prof = desc_data[22:16];
  assign desc_offset = desc_data[31:24];
  assign desc_pre = desc_data[39:32];
  assign desc_pay = desc_data[55:40];
  assign desc_span = {1'b0, desc_offset} + {1'b0, desc_pre};

  assign desc_ok = (desc_mod <= 3'd4) && (desc_pre <= 8'd96) && (desc_span <= 9'd192) && (desc_pay != 16'd0);
  assign desc_push = desc_held && desc_ok && chan_en[desc_chan] && !queue_valid[desc_chan][3];

  // STROBE DECODE
  logic       strobe;
  logic [1:0] strobe_chan;
  logic [7:0] strobe_number;

  assign strobe = smp_valid && smp_frame;
  assign strobe_chan = smp_tag;
  assign strobe_number = frame_cnt[8*strobe_chan +: 8];

  // PAIRING
  // The strobe is decided in the cycle that the framed word leaves the sample
  // FIFO so that the first seed address is registered at the end of cycle 0.
  logic [3:0] overdue;
  logic [3:0] remaining;
  logic [2:0] overdue_count;
  logic       head_found;
  entry_t     head_entry;
  logic [1:0] head_slot;
  logic       paired;
  logic [3:0] seed_open;
  logic       accept_ok;

  always_comb begin
    overdue = '0;
    overdue_count = '0;
    head_found = 1'b0;
    head_entry = '0;
    head_slot = '0;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] age;
      age = strobe_number - queue[strobe_chan][j][48:41];
      overdue[j] = queue_valid[strobe_chan][j] && (age != 8'd0) && !age[7];
      overdue_count = overdue_count + {2'd0, overdue[j]};
      if (queue_valid[strobe_chan][j] && !overdue[j] && !head_found) begin
        head_found = 1'b1;
        head_entry = queue[strobe_chan][j];
        head_slot = 2'(j);
      end
    end
  end

  assign paired = head_found && (head_entry[48:41] == strobe_number);
  assign accept_ok = slot_free[strobe_chan] && !seed_bank_full[strobe_chan];

  logic active_strobe;
  logic take_head;

  assign active_strobe = strobe && chan_en[strobe_chan];
  assign take_head = active_strobe && paired;
  assign frame_accept = take_head && accept_ok;

  assign remaining = active_strobe ? ~overdue : 4'hF;

  // QUEUE UPDATE
  entry_t     queue_next [4][4];
  logic [3:0] queue_valid_next [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] keep;
      int         fill;

      keep = queue_valid[c];
      if (active_strobe && strobe_chan == 2'(c)) begin
        keep = keep & remaining;
        if (take_head) begin
          keep[head_slot] = 1'b0;
        end
      end
      if (flush[c]) begin
        keep = '0;
      end

      queue_valid_next[c] = '0;
      for (int j = 0; j < 4; j++) begin
        queue_next[c][j] = queue[c][j];
      end
      fill = 0;
      for (int j = 0; j < 4; j++) begin
        if (keep[j]) begin
          queue_next[c][fill] = queue[c][j];
          queue_valid_next[c][fill] = 1'b1;
          fill = fill + 1;
        end
      end
      if (desc_push && desc_chan == 2'(c) && fill < 4) begin
        queue_next[c][fill] = {desc_seq, desc_prof, desc_mod, desc_offset, desc_pre[6:0], desc_pay};
        queue_valid_next[c][fill] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        queue_valid[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        queue_valid[c] <= queue_valid_next[c];
      end
    end
  end

  // Valid entries always sit at the bottom of a queue, so its entries move only on a strobe, a flush or a
  // push on their own channel.
  for (genvar c = 0; c < 4; c++) begin : g_queue
    logic queue_change;
    logic queue_clk;

    assign queue_change = (active_strobe && strobe_chan == 2'(c)) || flush[c] || (desc_push && desc_chan == 2'(c));

    ubr_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_change),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        for (int j = 0; j < 4; j++) begin
          queue[c][j] <= '0;
        end
      end else begin
        for (int j = 0; j < 4; j++) begin
          queue[c][j] <= queue_next[c][j];
        end
      end
    end
  end

  // EVENTS
  // Several overdue entries can go in one strobe, so they are paid out one a cycle.
  logic [2:0] overdue_pending [4];
  logic [2:0] overdue_total [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      overdue_total[c] = overdue_pending[c];
      if (active_strobe && strobe_chan == 2'(c)) begin
        overdue_total[c] = overdue_pending[c] + overdue_count;
      end
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      ev_desc_drop <= '0;
      ev_no_desc <= '0;
      ev_overdue <= '0;
      ev_overrun <= '0;
      for (int c = 0; c < 4; c++) begin
        overdue_pending[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        ev_desc_drop[c] <= desc_held && !desc_push && desc_chan == 2'(c);
        ev_no_desc[c] <= active_strobe && !paired && strobe_chan == 2'(c);
        ev_overrun[c] <= take_head && !accept_ok && strobe_chan == 2'(c);
        ev_overdue[c] <= overdue_total[c] != 3'd0;
        overdue_pending[c] <= (overdue_total[c] != 3'd0) ? overdue_total[c] - 3'd1 : overdue_total[c];
      end
    end
  end

  // BURST ANNOUNCEMENT
  // The interpolator takes a burst at once, so that its frame finds a slot. The equalizer routes each seed
  // beat by the bursts that it has been told of, so a burst accepted while the channel's previous seed is
  // still arriving is announced to it after that seed's fourth beat.
  logic [3:0] fresh;
  logic [3:0] open_ends;
  logic [3:0] defer_now;
  logic [3:0] eq_defer;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fresh[c] = frame_accept && strobe_chan == 2'(c);
      open_ends[c] = seed_valid[c] && seed_index[2*c +: 2] == 2'd3;
      defer_now[c] = fresh[c] && seed_open[c] && !open_ends[c];
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      burst_start <= '0;
      eq_start <= '0;
      eq_defer <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        burst_start[c] <= fresh[c];
        eq_start[c] <= (fresh[c] && !defer_now[c]) || (eq_defer[c] && open_ends[c]);
        eq_defer[c] <= defer_now[c] || (eq_defer[c] && !open_ends[c]);
      end
    end
  end

  // Each channel holds its own burst, because the equalizer may take it some cycles later.
  logic [8:0]  next_base [4];
  logic [40:0] burst_entry [4];

  for (genvar c = 0; c < 4; c++) begin : g_burst
    logic        burst_clk;
    logic        base_clk;
    logic [7:0]  symbol_sum;
    logic [8:0]  burst_length;

    ubr_clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (fresh[c]),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        burst_entry[c] <= '0;
        burst_base[c] <= '0;
      end else begin
        burst_entry[c] <= head_entry[40:0];
        burst_base[c] <= next_base[c];
      end
    end

    assign burst_info[c] = {burst_entry[c], burst_base[c][7:0]};

    // Ring positions count modulo 512, so only the low bits of 2K + 4 matter.
    assign symbol_sum = 8'(burst_entry[c][22:16]) + burst_entry[c][7:0];
    assign burst_length = {symbol_sum, 1'b0} + 9'd4;

    ubr_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (burst_start[c]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        next_base[c] <= '0;
      end else begin
        next_base[c] <= burst_base[c] + burst_length;
      end
    end
  end

  // SEED ISSUE
  // Every channel has its own seed path, so a seed waits only for its own channel's macros. A seed
  // accepted while the previous one waits or reads waits behind it, in later_wait.
  logic [3:0] wait_flag;
  logic [6:0] wait_prof [4];
  logic [3:0] later_wait;
  logic [3:0] take_fresh;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      seed_go[c] = (wait_flag[c] || later_wait[c] || fresh[c]) && !chan_busy[c];
      take_fresh[c] = seed_go[c] && !wait_flag[c] && !later_wait[c];
      if (wait_flag[c]) begin
        seed_go_prof[7*c +: 7] = wait_prof[c];
      end else if (later_wait[c]) begin
        seed_go_prof[7*c +: 7] = burst_entry[c][40:34];
      end else begin
        seed_go_prof[7*c +: 7] = head_entry[40:34];
      end
    end
  end

  assign seed_wait = wait_flag | later_wait;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wait_flag <= '0;
      later_wait <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (seed_go[c] && wait_flag[c]) begin
          wait_flag[c] <= 1'b0;
        end else if (fresh[c] && !defer_now[c] && !take_fresh[c]) begin
          wait_flag[c] <= 1'b1;
        end

        if (seed_go[c] && !wait_flag[c] && later_wait[c]) begin
          later_wait[c] <= 1'b0;
        end else if (defer_now[c] && !take_fresh[c]) begin
          later_wait[c] <= 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_wait_prof
    logic wait_clk;

    ubr_clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (fresh[c] && !defer_now[c] && !take_fresh[c]),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        wait_prof[c] <= '0;
      end else begin
        wait_prof[c] <= head_entry[40:34];
      end
    end
  end

  // SEED LATENCY
  // A channel stays open from its strobe until its seed's fourth beat. A burst accepted in that time is timed
  // in later_latency and takes over the count at that beat. Its wait is bounded by the seed latency before
  // it, so four bits hold it.
  logic [7:0] latency [4];
  logic [3:0] later_latency [4];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      seed_open <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fresh[c]) begin
          seed_open[c] <= 1'b1;
        end else if (open_ends[c]) begin
          seed_open[c] <= eq_defer[c];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_latency
    logic latency_start;
    logic latency_handover;
    logic latency_count;
    logic latency_clk;
    logic later_clk;

    assign latency_start = fresh[c] && !defer_now[c];
    assign latency_handover = open_ends[c] && eq_defer[c];
    assign latency_count = !open_ends[c] && seed_open[c] && latency[c] != 8'hFF;

    ubr_clock_gate u_latency_gate (
      .clk         (clk),
      .enable      (latency_start || latency_handover || latency_count),
      .test_enable (scan_en),
      .gated_clk   (latency_clk)
    );

    always_ff @(posedge latency_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        latency[c] <= '0;
      end else if (latency_start) begin
        latency[c] <= 8'd1;
      end else if (latency_handover) begin
        latency[c] <= {4'd0, later_latency[c]} + 8'd1;
      end else begin
        latency[c] <= latency[c] + 8'd1;
      end
    end

    ubr_clock_gate u_later_gate (
      .clk         (clk),
      .enable      (defer_now[c] || eq_defer[c]),
      .test_enable (scan_en),
      .gated_clk   (later_clk)
    );

    always_ff @(posedge later_clk or negedge dp_rst_n) begin
      if (!dp_rst_n) begin
        later_latency[c] <= '0;
      end else if (defer_now[c]) begin
        later_latency[c] <= 4'd1;
      end else begin
        later_latency[c] <= later_latency[c] + 4'd1;
      end
    end
  end

  logic [7:0] measured [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      measured[c] = (latency[c] == 8'hFF) ? 8'hFF : latency[c] + 8'd1;
    end
  end

  // Kept through soft reset, cleared by chip reset alone.
  for (genvar c = 0; c < 4; c++) begin : g_lat_max
    logic max_clk;

    ubr_clock_gate u_max_gate (
      .clk         (clk),
      .enable      (open_ends[c] && seed_open[c] && measured[c] > seed_lat_max[8*c +: 8]),
      .test_enable (scan_en),
      .gated_clk   (max_clk)
    );

    always_ff @(posedge max_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_lat_max[8*c +: 8] <= '0;
      end else begin
        seed_lat_max[8*c +: 8] <= measured[c];
      end
    end
  end

endmodule
