diff --git a/tb/slice_tb.sv b/tb/slice_tb.sv
index b526024..82256a3 100644
--- a/tb/slice_tb.sv
+++ b/tb/slice_tb.sv
@@ -14,6 +14,7 @@ module slice_tb;
   localparam int RESPONSE_TIMEOUT = 200;
   localparam int MAX_ERRORS_SHOWN = 30;
   localparam longint WATCHDOG_EDGES = 30000;
+  localparam int COUNTER_MAX = 65535;
 
   localparam bit [3:0] OP_CALENDAR_WRITE = 4'd1;
   localparam bit [3:0] OP_CALENDAR_READ = 4'd2;
@@ -133,6 +134,8 @@ module slice_tb;
   // Bench state
   ssm_slice_model model;
   string test_name;
+  string test_list [$];
+  longint watchdog_edges;
   int seed;
   real period_ns;
   longint edge_count;
@@ -157,6 +160,14 @@ module slice_tb;
   bit [9:0] position_index [HISTORY];
   bit position_bank [HISTORY];
 
+  // Single positions at chosen edges, while the sequencer pattern is off
+  typedef struct {
+    longint at;
+    int index;
+  } position_t;
+
+  position_t directed_positions [$];
+
   // Own client
   typedef struct {
     longint at;
@@ -206,6 +217,15 @@ module slice_tb;
   bit request_cut;
   bit [31:0] response_data;
   longint response_edge;
+  bit [31:0] last_status;
+
+  // Clear-on-read runs: services with data, with justification only, to
+  // underrun and with a full buffer, and words taken exactly when due
+  int clear_data;
+  int clear_just;
+  int clear_underrun;
+  int clear_full;
+  bit exact_offers;
 
   // Fields of the last request, which creq_out holds while idle
   bit [47:0] request_held;
@@ -222,6 +242,7 @@ module slice_tb;
   int status_reads;
   int passed_requests;
   int resets_done;
+  int clear_runs;
   int data_out [SERVICES];
   int words_in [SERVICES];
 
@@ -561,6 +582,9 @@ module slice_tb;
       next_client_word();
     end
     if (offer_valid && !reset_next && cli_in_ready[0] === 1'b1 && checks_on) begin
+      if (exact_offers && offer.at != 0 && offer.at != now) begin
+        fail($sformatf("bench fault: word due at edge %0d accepted at %0d", offer.at, now));
+      end
       model.client_word(now, offer.sid, offer.data, offer.sof, offer.eof);
       words_accepted++;
       words_in[offer.sid]++;
@@ -609,6 +633,13 @@ module slice_tb;
         switch_bank = 1'b0;
       end
       sequence_cycle = (sequence_cycle + 1) % MULTIFRAME_CYCLES;
+    end else if (directed_positions.size() > 0 && directed_positions[0].at <= now && !reset_next) begin
+      if (directed_positions[0].at != now) begin
+        fail($sformatf("bench fault: position %0d due at edge %0d driven late", directed_positions[0].index,
+                       directed_positions[0].at));
+      end
+      index = directed_positions[0].index;
+      void'(directed_positions.pop_front());
     end
     position_valid[now % HISTORY] = index >= 0;
     position_index[now % HISTORY] = 10'(index % index_modulo);
@@ -670,7 +701,7 @@ module slice_tb;
   always @(negedge clk) begin
     now = edge_count;
     if (now >= 1) begin
-      if (now > WATCHDOG_EDGES) begin
+      if (now > watchdog_edges) begin
         fail("watchdog expired");
         finish();
       end
@@ -793,11 +824,13 @@ module slice_tb;
     bit [31:0] result;
     string why;
     access(OP_STATUS_READ, slice_id, 1'($urandom()), 8'(register_index), $urandom(), done, result);
+    last_status = result;
     if (done) begin
       status_reads++;
-      if (!model.status_check(register_index, result, why)) begin
+      if (!model.status_check(register_index, result, why, response_edge)) begin
         fail(why);
       end
+      model.status_clear(register_index, result, response_edge);
     end
   endtask
 
@@ -1125,7 +1158,7 @@ module slice_tb;
         end
         step();
       end
-      while (words_in[target] != data_out[target] && now < WATCHDOG_EDGES - 1000) begin
+      while (words_in[target] != data_out[target] && now < watchdog_edges - 1000) begin
         step();
       end
       $display("CHECK R1 threshold %0d: %0d rows completed 1 to 3 cycles ahead, %0d behind a read of their bank",
@@ -1256,6 +1289,9 @@ module slice_tb;
         if (done && result !== 32'h0) begin
           fail($sformatf("status 2 read %08h in the first cycle after ready", result));
         end
+        if (done) begin
+          model.status_clear(2, result, response_edge);
+        end
       end else begin
         calendar_read(1'b0, pick(8));
       end
@@ -1442,8 +1478,7 @@ module slice_tb;
     int slowest;
     int fastest;
     longint phase_end;
-    bit done;
-    bit [31:0] result;
+    int drops_read;
 
     // Each service gets 6 to 10 positions, so the limits drift apart
     for (int s = 0; s < SERVICES; s++) begin
@@ -1465,8 +1500,10 @@ module slice_tb;
 
     // Services with the fewest positions are fed first. The drop count is read
     // every 48 cycles with the feed held, and the test runs until every limit
-    // has reached 9, so that each has had bit 3 set.
+    // has reached 9, so that each has had bit 3 set. Each read returns the
+    // drops since the read before.
     limit_order = order;
+    drops_read = 0;
     start_positions(1024, 0);
     limit_feed = 1'b1;
     phase_end = now + 16000;
@@ -1474,10 +1511,12 @@ module slice_tb;
       idle(48);
       limit_feed = 1'b0;
       idle(3);
-      access(OP_STATUS_READ, slice_id, 1'b0, 8'd0, 32'h0, done, result);
-      if (done && result !== {16'(limit_drops), 16'h0}) begin
-        fail($sformatf("status 0 read %08h after %0d words over a write limit", result, limit_drops));
+      status_read(0);
+      if (last_status !== {16'(limit_drops - drops_read), 16'h0}) begin
+        fail($sformatf("status 0 read %08h after %0d words over a write limit since the last read", last_status,
+                       limit_drops - drops_read));
       end
+      drops_read = limit_drops;
       limit_feed = 1'b1;
       slowest = data_out[0];
       fastest = data_out[0];
@@ -1525,6 +1564,270 @@ module slice_tb;
     $display("CHECK workload: %0d data and %0d justification words in a multiframe", data_seen, just_seen);
   endtask
 
+  // Clear on read. Events are placed at chosen edges around the edge at which
+  // a status read clears its register. A word driven after edge e is accepted
+  // at e + 1 and counts at e + 2, and a position driven after edge t counts
+  // at t + 5.
+  localparam int EVENT_DROP = 0;
+  localparam int EVENT_FRAME = 1;
+  localparam int EVENT_DATA = 2;
+  localparam int EVENT_JUST = 3;
+  localparam int EVENT_UNDERRUN = 4;
+
+  task automatic schedule_position(int index, longint t0);
+    position_t position;
+    position.at = t0;
+    position.index = index;
+    directed_positions.push_back(position);
+  endtask
+
+  // Drops and frames come from one-word frames of the full service, which
+  // has no position. Positions of the other three services are entries 0
+  // to 2 of calendar word 0.
+  task automatic schedule_event(int kind, longint count_edge);
+    client_word_t word;
+    case (kind)
+      EVENT_DROP, EVENT_FRAME: begin
+        word.at = count_edge - 2;
+        word.sid = 7'(clear_full);
+        word.data = {$urandom() & 32'hffff_ff00} | 32'(sequence_number[clear_full] & 8'hff);
+        word.sof = 1'b1;
+        word.eof = 1'b1;
+        sequence_number[clear_full]++;
+        directed.push_back(word);
+      end
+      EVENT_DATA: schedule_position(0, count_edge - 5);
+      EVENT_JUST: schedule_position(1, count_edge - 5);
+      default: schedule_position(2, count_edge - 5);
+    endcase
+  endtask
+
+  // A request driven at the next edge is registered one edge later and clears
+  // at the edge after that
+  task automatic status_read_at(int register_index, longint clear_edge);
+    while (now < clear_edge - 3) begin
+      step();
+    end
+    if (now != clear_edge - 3) begin
+      fail($sformatf("bench fault: status read clearing at edge %0d issued at edge %0d", clear_edge, now));
+    end
+    status_read(register_index);
+    if (response_edge != clear_edge) begin
+      fail($sformatf("status %0d answered at edge %0d, expected %0d", register_index, response_edge, clear_edge));
+    end
+  endtask
+
+  function automatic int counter_half(int kind, bit [31:0] word);
+    return (kind == EVENT_FRAME || kind == EVENT_JUST) ? int'(word[15:0]) : int'(word[31:16]);
+  endfunction
+
+  function automatic string event_name(int kind);
+    case (kind)
+      EVENT_DROP: return "overflow_drops";
+      EVENT_FRAME: return "frames";
+      EVENT_DATA: return "data_words";
+      EVENT_JUST: return "just_words";
+      default: return "underruns";
+    endcase
+  endfunction
+
+  // One event at each offset from the clearing edge. The read returns those
+  // before it, and the next read those at it and after.
+  task automatic clear_phase(int kind, int offsets [$]);
+    int register_index;
+    longint clear_edge;
+    int earlier;
+    int first;
+    int second;
+    string edges;
+
+    register_index = kind == EVENT_DROP ? 0 : (kind == EVENT_FRAME || kind == EVENT_UNDERRUN) ? 1 : 2;
+
+    // Words for the data positions, and a primed service with an empty buffer
+    if (kind == EVENT_DATA && words_in[clear_data] - data_out[clear_data] < offsets.size()) begin
+      for (int i = 0; i < 6; i++) begin
+        offer_word(0, clear_data, 1'b1, 1'b1);
+      end
+      idle(40);
+    end
+    if (kind == EVENT_UNDERRUN) begin
+      offer_word(0, clear_underrun, 1'b1, 1'b1);
+      idle(30);
+      schedule_position(2, now + 1);
+      idle(20);
+    end
+
+    status_read(register_index);
+    clear_edge = now + 24;
+    earlier = 0;
+    edges = "";
+    foreach (offsets[i]) begin
+      schedule_event(kind, clear_edge + offsets[i]);
+      edges = {edges, $sformatf(" %0d", offsets[i])};
+      if (offsets[i] < 0) begin
+        earlier++;
+      end
+    end
+    status_read_at(register_index, clear_edge);
+    first = counter_half(kind, last_status);
+    idle(16);
+    status_read(register_index);
+    second = counter_half(kind, last_status);
+    if (first != earlier || second != offsets.size() - earlier) begin
+      fail($sformatf("%s events at%s edges from the clearing edge: read %0d then %0d, expected %0d then %0d",
+                     event_name(kind), edges, first, second, earlier, offsets.size() - earlier));
+    end
+    clear_runs++;
+  endtask
+
+  // Reads of registers 1, 0, 0 and 1 as close as the chain allows, with a
+  // drop and a frame at every edge. A read of register 0 leaves the frames.
+  task automatic clear_back_to_back();
+    longint first_count;
+    longint edge_a;
+    longint edge_b;
+    longint edge_c;
+    longint edge_d;
+    int frames_a;
+    int drops_b;
+    int drops_c;
+    int frames_d;
+
+    status_read(0);
+    status_read(1);
+    first_count = now + 12;
+    edge_a = first_count + 20;
+    edge_b = edge_a + 3;
+    edge_c = edge_b + 3;
+    edge_d = edge_c + 3;
+    for (longint c = first_count; c < edge_d + 8; c++) begin
+      schedule_event(EVENT_DROP, c);
+    end
+    status_read_at(1, edge_a);
+    frames_a = int'(last_status[15:0]);
+    status_read_at(0, edge_b);
+    drops_b = int'(last_status[31:16]);
+    status_read_at(0, edge_c);
+    drops_c = int'(last_status[31:16]);
+    status_read_at(1, edge_d);
+    frames_d = int'(last_status[15:0]);
+    if (frames_a != edge_a - first_count || drops_b != edge_b - first_count || drops_c != edge_c - edge_b ||
+        frames_d != edge_d - edge_a) begin
+      fail($sformatf("back-to-back reads with an event at every edge: frames %0d, drops %0d and %0d, frames %0d; expected %0d, %0d, %0d and %0d",
+                     frames_a, drops_b, drops_c, frames_d, edge_a - first_count, edge_b - first_count,
+                     edge_c - edge_b, edge_d - edge_a));
+    end
+    idle(20);
+    status_read(0);
+    status_read(1);
+    clear_runs += 4;
+  endtask
+
+  // Reads of another slice, of the other registers and of a register beyond
+  // 3 clear nothing of register 1
+  task automatic clear_untouched();
+    bit done;
+    bit [31:0] result;
+    status_read(1);
+    for (int i = 0; i < 5; i++) begin
+      schedule_event(EVENT_FRAME, now + 10 + 2 * i);
+    end
+    idle(30);
+    access(OP_STATUS_READ, slice_id + 3'(1 + pick(7)), 1'b0, 8'd1, $urandom(), done, result);
+    status_read(3);
+    access(OP_STATUS_READ, slice_id, 1'b0, 8'(4 + pick(252)), $urandom(), done, result);
+    if (done && result !== 32'h0) begin
+      fail($sformatf("status register beyond 3 read %08h", result));
+    end
+    status_read(0);
+    status_read(2);
+    status_read(1);
+    if (last_status[15:0] != 16'd5) begin
+      fail($sformatf("frames read %0d after reads of other slices and registers, expected 5", last_status[15:0]));
+    end
+  endtask
+
+  // Drops and frames at every edge until both stop at 65,535. The reads then
+  // return the limit, and the next ones what came after them.
+  task automatic clear_saturation();
+    longint drops_cleared;
+    longint frames_cleared;
+    status_read(0);
+    status_read(1);
+    set_weights(clear_full, 1);
+    client_frame_max = 1;
+    client_rate = 100;
+    client_on = 1'b1;
+    idle(COUNTER_MAX + 64);
+    status_read(0);
+    drops_cleared = response_edge;
+    if (last_status[31:16] != 16'hffff) begin
+      fail($sformatf("overflow_drops read %0d after %0d edges of drops, not held at 65535", last_status[31:16],
+                     COUNTER_MAX + 64));
+    end
+    status_read(1);
+    frames_cleared = response_edge;
+    if (last_status[15:0] != 16'hffff) begin
+      fail($sformatf("frames read %0d after %0d edges of frames, not held at 65535", last_status[15:0],
+                     COUNTER_MAX + 64));
+    end
+    idle(40);
+    status_read(0);
+    if (last_status[31:16] != 16'(response_edge - drops_cleared)) begin
+      fail($sformatf("overflow_drops read %0d after a saturated read, expected %0d", last_status[31:16],
+                     response_edge - drops_cleared));
+    end
+    status_read(1);
+    if (last_status[15:0] != 16'(response_edge - frames_cleared)) begin
+      fail($sformatf("frames read %0d after a saturated read, expected %0d", last_status[15:0],
+                     response_edge - frames_cleared));
+    end
+    client_on = 1'b0;
+    quiesce();
+    status_all();
+    clear_runs += 4;
+  endtask
+
+  task automatic test_clear();
+    int offsets [$];
+    watchdog_edges = now + 90000;
+    reset_and_wait(MIN_RESET_EDGES);
+    positions_on = 1'b0;
+    client_on = 1'b0;
+    index_modulo = 1024;
+    active_bank = 1'b0;
+    clear_data = other_service();
+    clear_just = other_service(clear_data);
+    clear_underrun = other_service(clear_data, clear_just);
+    clear_full = other_service(clear_data, clear_just, clear_underrun);
+    calendar_write(0, 0, calendar_word(clear_data, clear_just, clear_underrun, -1));
+    for (int i = 0; i < BUFFER_WORDS; i++) begin
+      offer_word(0, clear_full, 1'b1, 1'b1);
+    end
+    idle(60);
+    exact_offers = 1'b1;
+
+    for (int kind = EVENT_DROP; kind <= EVENT_UNDERRUN; kind++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        offsets = '{offset};
+        clear_phase(kind, offsets);
+      end
+      if (kind != EVENT_UNDERRUN) begin
+        offsets = '{-1, 0, 1};
+        clear_phase(kind, offsets);
+      end
+    end
+    $display("CHECK clear on read: events at the edge before, at and after the clearing edge of every counter");
+
+    clear_back_to_back();
+    clear_untouched();
+    $display("CHECK clear on read: back-to-back reads, and reads that clear nothing");
+
+    exact_offers = 1'b0;
+    clear_saturation();
+    $display("CHECK clear on read: overflow_drops and frames held at 65535, then cleared");
+  endtask
+
   task automatic finish();
     $display("CHECK lanes: %0d cycles of client, return, ready and position feedthrough", lane_cycles);
     $display("CHECK return lane 0: %0d positions against the model, %0d during the walk", positions_checked,
@@ -1532,6 +1835,9 @@ module slice_tb;
     $display("CHECK chain: %0d cycles, %0d responses, %0d status reads, %0d passed requests", registered_cycles,
              config_responses, status_reads, passed_requests);
     $display("CHECK client: %0d words accepted, %0d resets, %0d edges in the run", words_accepted, resets_done, now);
+    if (clear_runs > 0) begin
+      $display("CHECK clear on read: %0d reads timed against their events", clear_runs);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1623,6 +1929,11 @@ module slice_tb;
     status_reads = 0;
     passed_requests = 0;
     resets_done = 0;
+    clear_runs = 0;
+    exact_offers = 1'b0;
+    last_status = '0;
+    directed_positions.delete();
+    watchdog_edges = WATCHDOG_EDGES;
 
     // Inputs at power-up
     rst_n = 1'b0;
@@ -1654,20 +1965,35 @@ module slice_tb;
     $display("slice_tb: test %s, seed %0d, slice %0d, period %0.3f ns", test_name, seed, slice_id, period_ns);
 
     reset_and_wait(8);
-    case (test_name)
-      "loop": test_loop();
-      "overflow": test_overflow();
-      "odd": test_odd();
-      "r1": test_r1();
-      "config": test_config();
-      "reset_traffic": test_reset_traffic();
-      "reset_min": test_reset_min();
-      "reset_sweep": test_reset_sweep();
-      "workload": test_workload();
-      "services": test_services();
-      "limits": test_limits();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // A run may name several tests, separated by commas, which run in turn
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          test_list.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    end
+    foreach (test_list[i]) begin
+      case (test_list[i])
+        "loop": test_loop();
+        "overflow": test_overflow();
+        "odd": test_odd();
+        "r1": test_r1();
+        "config": test_config();
+        "reset_traffic": test_reset_traffic();
+        "reset_min": test_reset_min();
+        "reset_sweep": test_reset_sweep();
+        "workload": test_workload();
+        "services": test_services();
+        "limits": test_limits();
+        "clear": test_clear();
+        default: fail($sformatf("unknown test %s", test_list[i]));
+      endcase
+    end
     finish();
   end
 
diff --git a/tb/ssm_tb.sv b/tb/ssm_tb.sv
index 4a47667..6f2186f 100644
--- a/tb/ssm_tb.sv
+++ b/tb/ssm_tb.sv
@@ -1623,27 +1623,31 @@ module ssm_tb;
     return word;
   endfunction
 
-  task automatic check_saturated();
+  // Each saturated counter is read twice. The second read counts from the
+  // first, which cleared it, so it returns at most one event an edge.
+  task automatic read_saturated(int k, int register_index, bit upper, string name);
     bit [31:0] data;
+    longint from;
+    status_read(k, register_index, data);
+    if ((upper ? data[31:16] : data[15:0]) != 16'hffff) begin
+      fail($sformatf("slice %0d %s read %0d, not held at 65535", k, name, upper ? data[31:16] : data[15:0]));
+    end
+    from = model.done[$].accepted;
+    status_read(k, register_index, data);
+    if ((upper ? data[31:16] : data[15:0]) > model.done[$].answered - from) begin
+      fail($sformatf("slice %0d %s read %0d after a read at 65535, more than the %0d edges between the reads", k,
+                     name, upper ? data[31:16] : data[15:0], model.done[$].answered - from));
+    end
+  endtask
+
+  task automatic check_saturated();
     for (int k = 0; k < SLICES; k++) begin
       if (k % 2 == 0) begin
-        status_read(k, 2, data);
-        if (data[31:16] != 16'hffff) begin
-          fail($sformatf("slice %0d data_words read %0d, not held at 65535", k, data[31:16]));
-        end
+        read_saturated(k, 2, 1, "data_words");
       end else begin
-        status_read(k, 2, data);
-        if (data[15:0] != 16'hffff) begin
-          fail($sformatf("slice %0d just_words read %0d, not held at 65535", k, data[15:0]));
-        end
-        status_read(k, 0, data);
-        if (data[31:16] != 16'hffff) begin
-          fail($sformatf("slice %0d overflow_drops read %0d, not held at 65535", k, data[31:16]));
-        end
-        status_read(k, 1, data);
-        if (data[15:0] != 16'hffff) begin
-          fail($sformatf("slice %0d frames read %0d, not held at 65535", k, data[15:0]));
-        end
+        read_saturated(k, 2, 0, "just_words");
+        read_saturated(k, 0, 1, "overflow_drops");
+        read_saturated(k, 1, 0, "frames");
       end
     end
   endtask
@@ -1683,6 +1687,260 @@ module ssm_tb;
     frame_flood = 0;
   endtask
 
+  // Clear on read at the top. Each slice takes one-word frames for a
+  // service without a position, so its counts are known exactly: the first
+  // 16 words fill the buffer and the rest are dropped. No position is
+  // assigned until the last part, so registers 1 and 0 change only by these
+  // frames.
+  int clear_service[SLICES];
+  int clear_held[SLICES];
+  int clear_frames[SLICES];
+  int clear_drops[SLICES];
+
+  function automatic bit [31:0] response_data(int back);
+    ssm_top_request r = model.done[model.done.size() - 1 - back];
+    return {r.seen[1], r.seen[2]};
+  endfunction
+
+  function automatic bit response_error(int back);
+    ssm_top_request r = model.done[model.done.size() - 1 - back];
+    return r.seen[0][8];
+  endfunction
+
+  task automatic send_frames(int k, int count);
+    client_pause = 0;
+    for (int i = 0; i < count; i++) begin
+      push_frame(k, clear_service[k], 1);
+      clear_frames[k]++;
+      if (clear_held[k] < 16) begin
+        clear_held[k]++;
+      end else begin
+        clear_drops[k]++;
+      end
+    end
+    while (client_queue[k].size() > 0) begin
+      tick();
+    end
+    client_pause = 1;
+    tick(24);
+  endtask
+
+  // What a read of register 0 or 1 returns, and clears
+  function automatic bit [31:0] take_counts(int k, int register_index);
+    bit [31:0] counts;
+    if (register_index == 0) begin
+      counts = {16'(clear_drops[k]), 16'h0};
+      clear_drops[k] = 0;
+    end else begin
+      counts = {16'h0, 16'(clear_frames[k])};
+      clear_frames[k] = 0;
+    end
+    return counts;
+  endfunction
+
+  // A read whose last word is accepted at edge a reaches the node of a slice
+  // in column c at a + 5 - c and clears at the edge after. A word accepted
+  // at edge e counts at e + 2. One frame is placed at an offset from the
+  // clearing edge, and the read returns it only when it counts earlier.
+  task automatic clear_phase(int k, int offset);
+    longint last_word;
+    longint clear_edge;
+    int late = urgent_late;
+    int first;
+    int second;
+    client_word_t word;
+    read_request(5, k, 0, 1);
+    cfg_wait();
+    if (response_data(0) != take_counts(k, 1)) begin
+      fail($sformatf("slice %0d status 1 read %h before a frame placed at the clearing edge", k, response_data(0)));
+    end
+    last_word = n + 12;
+    clear_edge = last_word + 6 - k % 4;
+    word.sid = clear_service[k];
+    word.data = payload(k, clear_service[k]);
+    word.sof = 1;
+    word.eof = 1;
+    word.not_before = clear_edge + offset - 2;
+    urgent_queue[k].push_back(word);
+    clear_frames[k]++;
+    if (clear_held[k] < 16) begin
+      clear_held[k]++;
+    end else begin
+      clear_drops[k]++;
+    end
+    drive_for(last_word - 1);
+    read_request(5, k, 0, 1);
+    cfg_wait();
+    first = response_data(0);
+    if (model.done[$].accepted != last_word || urgent_late != late) begin
+      fail($sformatf("bench fault: read of slice %0d taken at edge %0d, planned %0d, or its frame was late", k,
+                     model.done[$].accepted, last_word));
+    end
+    tick(24);
+    read_request(5, k, 0, 1);
+    cfg_wait();
+    second = response_data(0);
+    clear_frames[k] = 0;
+    if (first != (offset < 0) || second != (offset >= 0)) begin
+      fail($sformatf("slice %0d: a frame %0d edges from the clearing edge read as %0d then %0d", k, offset, first,
+                     second));
+    end
+  endtask
+
+  task automatic test_clear();
+    bit [31:0] expected[$];
+    bit [15:0] words[$];
+    int k;
+    int other;
+    int register_index;
+    cfg_stall_percent = 20;
+    wait_ready();
+    client_pause = 1;
+    for (int i = 0; i < SLICES; i++) begin
+      clear_service[i] = $urandom_range(SERVICES - 1);
+      clear_held[i] = 0;
+      clear_frames[i] = 0;
+      clear_drops[i] = 0;
+    end
+
+    // Two reads of one register in back-to-back packets, so the second
+    // returns zero
+    for (int round = 0; round < 2; round++) begin
+      for (int i = 0; i < SLICES; i++) begin
+        register_index = (i + round) % 2;
+        send_frames(i, $urandom_range(14, 1));
+        read_request(5, i, 0, register_index);
+        read_request(5, i, 0, register_index);
+        cfg_wait();
+        if (response_data(1) != take_counts(i, register_index) || response_data(0) != 0) begin
+          fail($sformatf("slice %0d status %0d read %h then %h in back-to-back packets", i, register_index,
+                         response_data(1), response_data(0)));
+        end
+      end
+    end
+    $display("clear: back-to-back packets done at edge %0d", n);
+
+    // A frame at the edge before, at and after the clearing edge, in every slice
+    cfg_gap_percent = 0;
+    cfg_stall_percent = 0;
+    for (int i = 0; i < SLICES; i++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        clear_phase(i, offset);
+      end
+    end
+    cfg_stall_percent = 20;
+    $display("clear: frames around the clearing edge done at edge %0d", n);
+
+    // Reads of two slices back to back, each clearing only its own counters
+    for (int round = 0; round < 8; round++) begin
+      k = $urandom_range(SLICES - 1);
+      other = (k + $urandom_range(SLICES - 1, 1)) % SLICES;
+      register_index = round % 2;
+      send_frames(k, $urandom_range(14, 3));
+      send_frames(other, $urandom_range(14, 3));
+      read_request(5, k, 0, register_index);
+      read_request(5, other, 0, register_index);
+      read_request(5, k, 0, register_index);
+      read_request(5, other, 0, register_index);
+      cfg_wait();
+      expected = {take_counts(k, register_index), take_counts(other, register_index), 32'h0, 32'h0};
+      for (int i = 0; i < 4; i++) begin
+        if (response_data(3 - i) != expected[i]) begin
+          fail($sformatf("status %0d of slices %0d and %0d, read %0d of 4 back to back: %h, expected %h",
+                         register_index, k, other, i, response_data(3 - i), expected[i]));
+        end
+      end
+    end
+    $display("clear: reads of two slices done at edge %0d", n);
+
+    // Packets answered with the error flag, a top status read and a status
+    // register beyond 3 clear nothing
+    for (int round = 0; round < 4; round++) begin
+      k = $urandom_range(SLICES - 1);
+      send_frames(k, $urandom_range(20, 2));
+      words = {header(5, k, $urandom_range(1))};
+      push_packet(words);
+      words = {header($urandom_range(1) ? 0 : $urandom_range(15, 8), k, 0), 16'($urandom_range(1))};
+      push_packet(words);
+      read_request(7, k, 0, 1);
+      read_request(5, k, 0, $urandom_range(255, 4));
+      read_request(5, k, 0, 1);
+      read_request(5, k, 0, 0);
+      cfg_wait();
+      if (!response_error(5) || response_data(5) != 0 || !response_error(4)) begin
+        fail($sformatf("status read of slice %0d with too few words or an unknown opcode was not an error", k));
+      end
+      if (response_data(1) != take_counts(k, 1) || response_data(0) != take_counts(k, 0)) begin
+        fail($sformatf("slice %0d status 1 and 0 read %h and %h after packets that clear nothing", k,
+                       response_data(1), response_data(0)));
+      end
+    end
+    $display("clear: error packets done at edge %0d", n);
+
+    // With positions assigned in every slice, register 2 changes at every
+    // position. Reads in back-to-back packets, two slices at a time, are then
+    // checked against the model only.
+    feed_mode = '{default: FEED_RATE};
+    any_feed = 1;
+    client_pause = 0;
+    assign_words(4, 60);
+    wait_edge(n + MULTIFRAME);
+    client_pause = 1;
+    tick(24);
+    for (int i = 0; i < SLICES; i += 2) begin
+      for (int j = 0; j < 2; j++) begin
+        read_request(5, i, 0, 2);
+        read_request(5, i + 1, 0, 2);
+      end
+    end
+    cfg_wait();
+    client_pause = 0;
+    wait_edge(n + 400);
+    any_feed = 0;
+    read_all_status();
+  endtask
+
+  // Top status register 1 holds the revision, and registers 2 and up read
+  // zero. Address bits [15:8] are ignored.
+  task automatic test_revision();
+    bit [15:0] words[$];
+    cfg_stall_percent = 30;
+    cfg_gap_percent = 20;
+    idle_garbage = 1;
+    for (int epoch = 0; epoch < 2; epoch++) begin
+      wait_ready();
+      read_request(7, $urandom_range(7), $urandom_range(1), 1);
+      read_request(7, $urandom_range(7), $urandom_range(1), {8'($urandom_range(255, 1)), 8'd1});
+      read_request(7, 0, 0, 2);
+      read_request(7, 0, 0, 3);
+      read_request(7, 0, 0, $urandom_range(255, 4));
+      read_request(7, 0, 0, 0);
+      words = {header(7, 0, 0)};
+      push_packet(words);
+      cfg_wait();
+      for (int i = 6; i >= 5; i--) begin
+        if (response_data(i) != 32'h0000_0101 || response_error(i)) begin
+          fail($sformatf("top status 1 read %h (error %b), expected revision 00000101", response_data(i),
+                         response_error(i)));
+        end
+      end
+      for (int i = 4; i >= 2; i--) begin
+        if (response_data(i) != 0 || response_error(i)) begin
+          fail($sformatf("top status register above 1 read %h (error %b), expected zero", response_data(i),
+                         response_error(i)));
+        end
+      end
+      if (!response_error(0) || response_data(0) != 0) begin
+        fail($sformatf("top status read with too few words returned %h (error %b)", response_data(0),
+                       response_error(0)));
+      end
+      if (epoch == 0) begin
+        wait_edge(n + $urandom_range(2000, 200));
+        reset_now(4);
+      end
+    end
+  endtask
+
   // Counts since the last reset, from the slice models that followed the design
   function automatic void summary();
     int data_words = 0;
@@ -1717,6 +1975,8 @@ module ssm_tb;
       "random": test_random();
       "thresholds": test_thresholds();
       "counters": test_counters();
+      "clear": test_clear();
+      "revision": test_revision();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
