--- a/tb/hornsea_ubr_tb.sv
+++ b/tb/hornsea_ubr_tb.sv
@@ -1132,12 +1132,126 @@
   task automatic run_untrained();
     logic [7:0] values [$];
     int total;
+    int write_backs;
     run_case("untrained", 0);
     close_case(0, 1);
     spi_read_burst(ADDR_UNTRAINED, 4, values);
     total = 0;
     foreach (values[c]) total += int'(values[c]);
     if (total == 0) fail("no burst counted as untrained");
+
+    // write-back count near 0xFF
+    write_backs = int'(profile_memory[0][8 * COUNT_BYTE +: 8]) - int'(staged_bytes() >> (8 * COUNT_BYTE) & 8'hFF);
+    count_replay(8'hFD, write_backs, 0);
+    count_replay(8'hFE, write_backs, 1);
+    if (count_steps_seen != 4'b1111)
+      fail($sformatf("count replays met only steps %04b of {untrained at 0xFF, trained from 0xFF, 0xFE, below}",
+                     count_steps_seen));
+  endtask
+
+  // WRITE-BACK COUNT
+  // The case is replayed with its profile committed at a count near 0xFF, and the status word is fetched
+  // after each burst of the replay. A trained burst adds one to the count, which stops at 0xFF, and an
+  // untrained burst leaves the word as it was. Each fetch must finish before the next burst outputs a
+  // symbol, because that burst's write-back may come any time after.
+  localparam int COUNT_BYTE = 41;          // staging byte of status bits [15:8]
+  localparam int STATUS_BYTE = 40;
+
+  logic [3:0] count_steps_seen = '0;       // {untrained at 0xFF, trained from 0xFF, from 0xFE, from below}
+
+  // the commit of the register list takes the last staged count byte
+  task automatic stage_count(input logic [7:0] count);
+    int pointer;
+    int line;
+    pointer = 0;
+    line = -1;
+    for (int i = 0; i < register_count; i++) begin
+      if (register_memory[i][14:8] == ADDR_STAGE_PTR) pointer = int'(register_memory[i][5:0]);
+      if (register_memory[i][14:8] == ADDR_STAGE_DATA) begin
+        if (pointer == COUNT_BYTE) line = i;
+        pointer = (pointer + 1) % 64;
+      end
+    end
+    if (line < 0) begin
+      fail("the register list stages no write-back count");
+      end_run();
+    end
+    register_memory[line][7:0] = count;
+  endtask
+
+  task automatic count_replay(input logic [7:0] start, input int write_backs, input bit whole);
+    logic [1:0] channel;
+    logic [6:0] profile;
+    logic [7:0] count;
+    logic [7:0] status;
+    logic [7:0] expected_status;
+    logic [7:0] untrained;
+    logic [7:0] value;
+    logic [511:0] bytes;
+    bit trained;
+    string outcome;
+    int trained_bursts;
+
+    if (profile_count != 1) begin
+      fail("the count replay needs a case that lists exactly one profile");
+      return;
+    end
+    channel = profile_memory[0][521:520];
+    profile = profile_memory[0][518:512];
+    expected_status = staged_bytes() >> (8 * STATUS_BYTE) & 8'hFF;
+    stage_count(start);
+    reg_read(ADDR_UNTRAINED + 7'(channel), untrained);
+    count = start;
+    trained_bursts = 0;
+    cut_limit_word = -1;
+    replay_after_soft_reset();
+
+    for (int k = 0; k < expected_bursts[channel]; k++) begin
+      for (int i = 0; i < 400 && burst_index[channel] <= k; i++) #(500.0);
+      if (burst_index[channel] <= k) begin
+        fail($sformatf("count replay from 0x%02h: burst %0d of channel %0d did not end", start, k, channel));
+        break;
+      end
+
+      // an untrained burst steps UNTRAINED and is not written back
+      #(1000.0);
+      reg_read(ADDR_UNTRAINED + 7'(channel), value);
+      trained = value == untrained;
+      untrained = value;
+      if (trained) begin
+        count_steps_seen |= count == 8'hFF ? 4'b0100 : count == 8'hFE ? 4'b0010 : 4'b0001;
+        count = 8'(bump(int'(count)));
+        expected_status[1] = 1'b1;
+        trained_bursts++;
+      end else if (count == 8'hFF) begin
+        count_steps_seen |= 4'b1000;
+      end
+
+      // status word of the profile
+      profile_command(channel, profile, 1);
+      if (burst_index[channel] != k + 1 || pointer[channel] != burst_begin[channel])
+        fail($sformatf("count replay from 0x%02h: the fetch after burst %0d ended after a symbol of the next burst",
+                       start, k));
+      reg_write(ADDR_STAGE_PTR, 8'(STATUS_BYTE));
+      reg_read(ADDR_STAGE_DATA, status);
+      reg_read(ADDR_STAGE_DATA, value);
+      outcome = trained ? "trained" : "untrained";
+      $display("count replay from 0x%02h: burst %0d %s, status word 0x%02h%02h", start, k, outcome, value, status);
+      if (value !== count || status !== expected_status)
+        fail($sformatf("count replay from 0x%02h: after burst %0d the status word reads 0x%02h%02h, expected 0x%02h%02h",
+                       start, k, value, status, count, expected_status));
+    end
+    wait_traffic_done(0);
+    if (trained_bursts != write_backs)
+      fail($sformatf("count replay from 0x%02h: %0d bursts trained, the case wrote back %0d", start, trained_bursts,
+                     write_backs));
+
+    // the whole profile as the case wrote it back, with the count of this replay
+    if (whole) begin
+      bytes = profile_memory[0][511:0];
+      bytes[8 * COUNT_BYTE +: 8] = count;
+      fetch_and_compare(channel, profile, bytes);
+    end
   endtask
 
   task automatic run_overload();
