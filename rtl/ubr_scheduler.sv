// Descriptor queues, frame pairing, seed read issue and burst announcement.
module ubr_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst_n,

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
  output logic [3:0]   burst_start,
  output logic [48:0]  burst_info,
  output logic [8:0]   burst_base,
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
      desc_data <= '0;
    end else begin
      desc_held <= desc_valid;
      if (desc_valid) begin
        desc_data <= desc_word;
      end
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
  logic       seed_open [4];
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
  assign accept_ok = slot_free[strobe_chan] && !seed_bank_full[strobe_chan] && !seed_open[strobe_chan];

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
        for (int j = 0; j < 4; j++) begin
          queue[c][j] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        queue_valid[c] <= queue_valid_next[c];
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
  logic [8:0]  next_base [4];
  logic [15:0] symbol_sum;
  logic [8:0]  burst_length;

  // Ring positions count modulo 512, so only the low bits of 2K + 4 matter.
  assign symbol_sum = {9'd0, burst_info[30:24]} + burst_info[23:8];
  assign burst_length = {symbol_sum[7:0], 1'b0} + 9'd4;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      burst_start <= '0;
      burst_info <= '0;
      burst_base <= '0;
      for (int c = 0; c < 4; c++) begin
        next_base[c] <= '0;
      end
    end else begin
      burst_start <= '0;
      if (frame_accept) begin
        burst_start[strobe_chan] <= 1'b1;
        burst_info <= {head_entry[40:0], next_base[strobe_chan][7:0]};
        burst_base <= next_base[strobe_chan];
      end
      for (int c = 0; c < 4; c++) begin
        if (burst_start[c]) begin
          next_base[c] <= burst_base + burst_length;
        end
      end
    end
  end

  // SEED ISSUE
  // Every channel has its own seed path, so a seed waits only for a tap-store
  // write slot on its own channel.
  logic [3:0] wait_flag;
  logic [6:0] wait_prof [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic fresh;

      fresh = frame_accept && strobe_chan == 2'(c);
      seed_go[c] = (wait_flag[c] || fresh) && !chan_busy[c];
      seed_go_prof[7*c +: 7] = wait_flag[c] ? wait_prof[c] : head_entry[40:34];
    end
  end

  assign seed_wait = wait_flag;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      wait_flag <= '0;
      for (int c = 0; c < 4; c++) begin
        wait_prof[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (seed_go[c]) begin
          wait_flag[c] <= 1'b0;
        end else if (frame_accept && strobe_chan == 2'(c)) begin
          wait_flag[c] <= 1'b1;
          wait_prof[c] <= head_entry[40:34];
        end
      end
    end
  end

  // SEED LATENCY
  // A channel stays open from its strobe until its fourth beat, and a second
  // strobe in that time is dropped because the seed bank state is not yet known.
  logic [7:0] latency [4];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int c = 0; c < 4; c++) begin
        seed_open[c] <= 1'b0;
        latency[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (frame_accept && strobe_chan == 2'(c)) begin
          seed_open[c] <= 1'b1;
          latency[c] <= 8'd1;
        end else if (seed_valid[c] && seed_index[2*c +: 2] == 2'd3) begin
          seed_open[c] <= 1'b0;
        end else if (seed_open[c] && latency[c] != 8'hFF) begin
          latency[c] <= latency[c] + 8'd1;
        end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_lat_max <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (seed_valid[c] && seed_index[2*c +: 2] == 2'd3 && seed_open[c]
            && measured[c] > seed_lat_max[8*c +: 8]) begin
          seed_lat_max[8*c +: 8] <= measured[c];
        end
      end
    end
  end

endmodule
