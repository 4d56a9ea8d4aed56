diff --git a/tb/slice_tb.sv b/tb/slice_tb.sv
index 82256a3..ee054fe 100644
--- a/tb/slice_tb.sv
+++ b/tb/slice_tb.sv
@@ -243,6 +243,7 @@ module slice_tb;
   int passed_requests;
   int resets_done;
   int clear_runs;
+  int alarm_reads;
   int data_out [SERVICES];
   int words_in [SERVICES];
 
@@ -835,7 +836,7 @@ module slice_tb;
   endtask
 
   task automatic status_all();
-    for (int r = 0; r < 4; r++) begin
+    for (int r = 0; r < 5; r++) begin
       status_read(r);
     end
   endtask
@@ -1724,7 +1725,7 @@ module slice_tb;
   endtask
 
   // Reads of another slice, of the other registers and of a register beyond
-  // 3 clear nothing of register 1
+  // 4 clear nothing of register 1
   task automatic clear_untouched();
     bit done;
     bit [31:0] result;
@@ -1735,9 +1736,10 @@ module slice_tb;
     idle(30);
     access(OP_STATUS_READ, slice_id + 3'(1 + pick(7)), 1'b0, 8'd1, $urandom(), done, result);
     status_read(3);
-    access(OP_STATUS_READ, slice_id, 1'b0, 8'(4 + pick(252)), $urandom(), done, result);
+    status_read(4);
+    access(OP_STATUS_READ, slice_id, 1'b0, 8'(5 + pick(251)), $urandom(), done, result);
     if (done && result !== 32'h0) begin
-      fail($sformatf("status register beyond 3 read %08h", result));
+      fail($sformatf("status register beyond 4 read %08h", result));
     end
     status_read(0);
     status_read(2);
@@ -1828,6 +1830,182 @@ module slice_tb;
     $display("CHECK clear on read: overflow_drops and frames held at 65535, then cleared");
   endtask
 
+  // Underrun alarm, bit 0 of status register 4. Underruns come from entry 2
+  // of calendar word 0, placed at chosen edges as in the clear-on-read runs,
+  // and the other entries stay unassigned.
+  task automatic alarm_calendar();
+    positions_on = 1'b0;
+    client_on = 1'b0;
+    index_modulo = 1024;
+    active_bank = 1'b0;
+    calendar_write(0, 0, calendar_word(-1, -1, clear_underrun, -1));
+  endtask
+
+  // One word and a data position leave the service primed with an empty
+  // buffer, so its next position is an underrun
+  task automatic prime_underrun();
+    offer_word(0, clear_underrun, 1'b1, 1'b1);
+    idle(30);
+    schedule_position(2, now + 1);
+    idle(20);
+  endtask
+
+  function automatic void expect_alarm(bit expected, string when);
+    alarm_reads++;
+    if (last_status !== {31'd0, expected}) begin
+      fail($sformatf("status 4 read %08h %s, expected %08h", last_status, when, {31'd0, expected}));
+    end
+  endfunction
+
+  // One underrun at an offset from the clearing edge of a read of register
+  // 4. That read returns it when it counts before the clearing edge, and the
+  // next read when it counts at that edge or later. A third read finds the
+  // alarm clear, and none of them touches the counters.
+  task automatic alarm_phase(int offset);
+    longint clear_edge;
+    bit first;
+    bit second;
+    prime_underrun();
+    status_read(1);
+    status_read(2);
+    status_read(4);
+    clear_edge = now + 24;
+    schedule_event(EVENT_UNDERRUN, clear_edge + offset);
+    status_read_at(4, clear_edge);
+    first = last_status[0];
+    expect_alarm(offset < 0, $sformatf("with an underrun %0d edges from its clearing edge", offset));
+    idle(16);
+    status_read(4);
+    second = last_status[0];
+    expect_alarm(offset >= 0, $sformatf("in the read after one with an underrun %0d edges from its clearing edge", offset));
+    status_read(4);
+    expect_alarm(1'b0, "twice after an underrun");
+    status_read(1);
+    if (last_status !== 32'h0001_0000) begin
+      fail($sformatf("status 1 read %08h after an underrun and reads of register 4, expected 00010000", last_status));
+    end
+    status_read(2);
+    if (last_status !== 32'h0000_0001) begin
+      fail($sformatf("status 2 read %08h after an underrun and reads of register 4, expected 00000001", last_status));
+    end
+    $display("CHECK underrun alarm: underrun %0d edges from the clearing edge read as %0d then %0d", offset, first,
+             second);
+  endtask
+
+  // After an underrun, reads of registers 0 to 3 and 5 to 255, of register 4
+  // in another slice and of a threshold and a calendar word at address 4
+  // leave the alarm set. Registers above 4 read zero, and register 3 keeps
+  // its constants.
+  task automatic alarm_kept();
+    bit done;
+    bit [31:0] result;
+    prime_underrun();
+    status_read(4);
+    schedule_event(EVENT_UNDERRUN, now + 10);
+    idle(20);
+    status_read(3);
+    if (last_status !== {16'(SERVICES), 13'd0, slice_id}) begin
+      fail($sformatf("status 3 read %08h after an underrun", last_status));
+    end
+    status_read(1);
+    if (last_status[31:16] !== 16'd1) begin
+      fail($sformatf("underruns read %0d after one underrun", last_status[31:16]));
+    end
+    status_read(0);
+    status_read(2);
+    for (int r = 5; r < 256; r++) begin
+      status_read(r);
+      if (last_status !== 32'h0) begin
+        fail($sformatf("status %0d read %08h while the alarm is set", r, last_status));
+      end
+    end
+    access(OP_STATUS_READ, slice_id + 3'(1 + pick(7)), 1'b0, 8'd4, $urandom(), done, result);
+    threshold_read(4);
+    calendar_read(1'($urandom()), 4);
+    status_read(3);
+    status_read(4);
+    expect_alarm(1'b1, "after reads of registers 0 to 3 and 5 to 255, of another slice and of other kinds at address 4");
+    status_read(4);
+    expect_alarm(1'b0, "after the read that cleared it");
+    $display("CHECK underrun alarm: kept through reads of registers 0 to 3 and 5 to 255, of another slice and at address 4");
+  endtask
+
+  // Reset with an underrun at an offset from the first edge of the reset,
+  // then a read in the first cycle after ready
+  task automatic alarm_reset_edge(int offset);
+    longint reset_edge_planned;
+    alarm_calendar();
+    prime_underrun();
+    reset_edge_planned = now + 30;
+    schedule_position(2, reset_edge_planned + offset - 5);
+    while (now < reset_edge_planned - 2) begin
+      step();
+    end
+    apply_reset(MIN_RESET_EDGES + pick(3));
+    if (reset_start != reset_edge_planned) begin
+      fail($sformatf("bench fault: reset planned from edge %0d began at %0d", reset_edge_planned, reset_start));
+    end
+    wait_ready();
+    status_read(4);
+    expect_alarm(1'b0, $sformatf("in the first cycle after a reset with an underrun %0d edges from its first edge", offset));
+    status_read(1);
+    if (last_status !== 32'h0) begin
+      fail($sformatf("status 1 read %08h after a reset", last_status));
+    end
+  endtask
+
+  // Resets in mid-traffic while the alarm is set, with a read of register 4
+  // in the first cycle after ready
+  task automatic alarm_reset_traffic();
+    int pool [$];
+    for (int s = 0; s < 6; s++) begin
+      pool.push_back(other_service());
+    end
+    for (int round = 0; round < 3; round++) begin
+      program_small(1'b0, pool);
+      start_positions(32, 0);
+      random_traffic(200, pool);
+
+      // Fewer words than positions, so that buffers run empty, until the
+      // model holds an underrun that no read of register 4 has taken
+      client_rate = 5 + pick(10);
+      while (model.underruns <= model.alarm_taken_high && now < watchdog_edges - 2000) begin
+        idle(20);
+      end
+      if (model.underruns <= model.alarm_taken_high) begin
+        fail("no underrun in the traffic before a reset");
+      end
+      idle(pick(20));
+      apply_reset(MIN_RESET_EDGES + pick(4));
+      positions_on = 1'b1;
+      wait_ready();
+      status_read(4);
+      expect_alarm(1'b0, "in the first cycle after a reset in mid-traffic");
+      program_small(1'b1, pool);
+      switch_bank = 1'b1;
+      random_traffic(400, pool);
+      quiesce();
+      status_all();
+    end
+  endtask
+
+  task automatic test_alarm();
+    watchdog_edges = now + 40000;
+    reset_and_wait(MIN_RESET_EDGES);
+    clear_underrun = other_service();
+    alarm_calendar();
+    for (int offset = -2; offset <= 2; offset++) begin
+      alarm_phase(offset);
+    end
+    alarm_kept();
+    for (int offset = -2; offset <= 1; offset++) begin
+      alarm_reset_edge(offset);
+    end
+    $display("CHECK underrun alarm: cleared by resets from 2 edges after an underrun to 1 edge before it");
+    alarm_reset_traffic();
+    $display("CHECK underrun alarm: cleared by 3 resets in mid-traffic");
+  endtask
+
   task automatic finish();
     $display("CHECK lanes: %0d cycles of client, return, ready and position feedthrough", lane_cycles);
     $display("CHECK return lane 0: %0d positions against the model, %0d during the walk", positions_checked,
@@ -1838,6 +2016,9 @@ module slice_tb;
     if (clear_runs > 0) begin
       $display("CHECK clear on read: %0d reads timed against their events", clear_runs);
     end
+    if (alarm_reads > 0) begin
+      $display("CHECK underrun alarm: %0d reads of register 4 checked against the bench's own expectation", alarm_reads);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1930,6 +2111,7 @@ module slice_tb;
     passed_requests = 0;
     resets_done = 0;
     clear_runs = 0;
+    alarm_reads = 0;
     exact_offers = 1'b0;
     last_status = '0;
     directed_positions.delete();
@@ -1991,6 +2173,7 @@ module slice_tb;
         "services": test_services();
         "limits": test_limits();
         "clear": test_clear();
+        "alarm": test_alarm();
         default: fail($sformatf("unknown test %s", test_list[i]));
       endcase
     end
diff --git a/tb/ssm_tb.sv b/tb/ssm_tb.sv
index 6f2186f..e660d2e 100644
--- a/tb/ssm_tb.sv
+++ b/tb/ssm_tb.sv
@@ -490,7 +490,7 @@ module ssm_tb;
     client_pause = 1;
     tick(24);
     for (int k = 0; k < SLICES; k++) begin
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < 5; i++) begin
         read_request(5, k, 0, i);
       end
     end
@@ -1854,7 +1854,7 @@ module ssm_tb;
     $display("clear: reads of two slices done at edge %0d", n);
 
     // Packets answered with the error flag, a top status read and a status
-    // register beyond 3 clear nothing
+    // register beyond 3 clear no counter
     for (int round = 0; round < 4; round++) begin
       k = $urandom_range(SLICES - 1);
       send_frames(k, $urandom_range(20, 2));
@@ -1919,8 +1919,8 @@ module ssm_tb;
       push_packet(words);
       cfg_wait();
       for (int i = 6; i >= 5; i--) begin
-        if (response_data(i) != 32'h0000_0101 || response_error(i)) begin
-          fail($sformatf("top status 1 read %h (error %b), expected revision 00000101", response_data(i),
+        if (response_data(i) != 32'h0000_0102 || response_error(i)) begin
+          fail($sformatf("top status 1 read %h (error %b), expected revision 00000102", response_data(i),
                          response_error(i)));
         end
       end
@@ -1941,6 +1941,131 @@ module ssm_tb;
     end
   endtask
 
+  // Underrun alarm, bit 0 of slice status register 4. In every slice one
+  // service owns entries 0 and 2 of calendar word 20. A word sent to it goes
+  // out at the first of these positions, and the second finds the service
+  // primed and empty, so every word gives exactly one underrun.
+  localparam int ALARM_WORD = 20;
+  int alarm_service[SLICES];
+
+  task automatic alarm_underruns();
+    longint t0;
+    client_pause = 0;
+    for (int k = 0; k < SLICES; k++) begin
+      push_frame(k, alarm_service[k], 1);
+    end
+    for (int k = 0; k < SLICES; k++) begin
+      while (client_queue[k].size() > 0) begin
+        tick();
+      end
+    end
+    t0 = next_t0(4 * ALARM_WORD, n + 30);
+    wait_edge(t0 + 2 + 5 + 4);
+    client_pause = 1;
+    tick(24);
+  endtask
+
+  function automatic void expect_alarm(int back, bit expected, string when);
+    if (response_error(back) || response_data(back) != {31'd0, expected}) begin
+      fail($sformatf("slice status 4 read %h (error %b) %s, expected %h", response_data(back), response_error(back),
+                     when, {31'd0, expected}));
+    end
+  endfunction
+
+  task automatic test_alarm();
+    bit [15:0] words[$];
+    int order[SLICES];
+    cfg_stall_percent = 20;
+    wait_ready();
+    for (int k = 0; k < SLICES; k++) begin
+      alarm_service[k] = $urandom_range(SERVICES - 1);
+      careful_cal_write(k, model.active_bank(), ALARM_WORD,
+                        {8'h00, 1'b1, 7'(alarm_service[k]), 8'h00, 1'b1, 7'(alarm_service[k])});
+    end
+
+    // Two reads of every slice, back to back, return 1 and then 0
+    alarm_underruns();
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 0; k < SLICES; k++) begin
+        read_request(5, k, 0, 4);
+      end
+    end
+    cfg_wait();
+    for (int k = 0; k < SLICES; k++) begin
+      expect_alarm(2 * SLICES - 1 - k, 1'b1, $sformatf("in slice %0d after an underrun", k));
+      expect_alarm(SLICES - 1 - k, 1'b0, $sformatf("in slice %0d after the read that cleared it", k));
+    end
+    $display("alarm: set by an underrun and cleared by a read in every slice, done at edge %0d", n);
+
+    // Slices in pairs. A good read of register 4 in one leaves 4 in the
+    // address registers of the decoder and of every node. A header-only
+    // status read of the other is then answered with the error flag, and
+    // neither it, an unknown opcode with address 4 nor a top status read of
+    // register 4 clears that slice's alarm.
+    alarm_underruns();
+    foreach (order[i]) begin
+      order[i] = i;
+    end
+    order.shuffle();
+    for (int i = 0; i < SLICES; i += 2) begin
+      int good = order[i];
+      int other = order[i + 1];
+      read_request(5, good, 0, 4);
+      words = {header(5, other, $urandom_range(1))};
+      push_packet(words);
+      words = {header($urandom_range(1) ? 0 : $urandom_range(15, 8), other, 0), 16'd4};
+      push_packet(words);
+      read_request(7, other, 0, 4);
+      read_request(5, other, 0, 4);
+      read_request(5, good, 0, 4);
+      read_request(5, other, 0, 4);
+      cfg_wait();
+      expect_alarm(6, 1'b1, $sformatf("in slice %0d after an underrun", good));
+      if (!response_error(5) || response_data(5) != 0) begin
+        fail($sformatf("header-only status read of slice %0d after a read of register 4 returned %h with error %b", other,
+                       response_data(5), response_error(5)));
+      end
+      if (!response_error(4)) begin
+        fail($sformatf("unknown opcode with address 4 for slice %0d was not an error", other));
+      end
+      if (response_error(3) || response_data(3) != 0) begin
+        fail($sformatf("top status 4 read %h (error %b), expected zero", response_data(3), response_error(3)));
+      end
+      expect_alarm(2, 1'b1, $sformatf("in slice %0d after packets in error", other));
+      expect_alarm(1, 1'b0, $sformatf("in slice %0d after the read that cleared it", good));
+      expect_alarm(0, 1'b0, $sformatf("in slice %0d after the read that cleared it", other));
+    end
+    $display("alarm: error packets done at edge %0d", n);
+
+    // A reset in mid-traffic with every alarm set, then reads of register 4
+    // from the first cycle after ready
+    alarm_underruns();
+    client_pause = 0;
+    feed_mode = '{default: FEED_RATE};
+    any_feed = 1;
+    wait_edge(n + $urandom_range(400, 20));
+    reset_now(4 + $urandom_range(3));
+    flush_clients();
+    any_feed = 0;
+    cfg_gap_percent = 0;
+    wait_ready();
+    order.shuffle();
+    foreach (order[i]) begin
+      read_request(5, order[i], 0, 4);
+    end
+    cfg_wait();
+    if (first_cfg_accept != model.ready_edge()) begin
+      fail($sformatf("the first read after the reset was taken at release + %0d, not at ready time",
+                     first_cfg_accept - model.released));
+    end
+    for (int i = 0; i < SLICES; i++) begin
+      expect_alarm(SLICES - 1 - i, 1'b0, $sformatf("in slice %0d after a reset", order[i]));
+    end
+    $display("alarm: reset in mid-traffic done at edge %0d", n);
+    client_pause = 0;
+    read_all_status();
+  endtask
+
   // Counts since the last reset, from the slice models that followed the design
   function automatic void summary();
     int data_words = 0;
@@ -1977,6 +2102,7 @@ module ssm_tb;
       "counters": test_counters();
       "clear": test_clear();
       "revision": test_revision();
+      "alarm": test_alarm();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
