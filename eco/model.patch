diff --git a/model/ssm_slice_model.sv b/model/ssm_slice_model.sv
index 8923348..40b2945 100644
--- a/model/ssm_slice_model.sv
+++ b/model/ssm_slice_model.sv
@@ -17,6 +17,19 @@ class ssm_slice_model;
   localparam longint FREE_UNSEEN_EDGES = 1;
   localparam int COUNTER_MAX = 65535;
   localparam int CERTAIN = -1;
+  localparam longint CLIENT_COUNT_EDGES = 2;
+  localparam longint POSITION_COUNT_EDGES = 5;
+  localparam longint NO_EDGE = 64'h7fff_ffff_ffff_ffff;
+  localparam longint EVENT_HISTORY = 1024;
+
+  // Status counters
+  localparam int OVERFLOW_DROPS = 0;
+  localparam int RANGE_DROPS = 1;
+  localparam int UNDERRUNS = 2;
+  localparam int FRAMES = 3;
+  localparam int DATA_WORDS = 4;
+  localparam int JUST_WORDS = 5;
+  localparam int COUNTERS = 6;
 
   int slice_number;
   int service_count;
@@ -25,13 +38,23 @@ class ssm_slice_model;
   bit [31:0] calendar [2][256];
   bit [3:0] threshold [MAX_SERVICES];
 
-  // Counters
+  // Events since reset
   int range_drops;
   int frames;
   int underruns;
   int data_words;
   int just_words;
 
+  // Reads clear their counters. Recent events are kept with the edge at which
+  // the slice counts them, so that a read can leave out those counted from its
+  // clearing edge on. taken_low and taken_high bound the events of a counter
+  // that all reads since reset have taken. They differ only while overflow
+  // drops are open or after a saturated read.
+  int recent_counter [$];
+  longint recent_edge [$];
+  longint taken_low [COUNTERS];
+  longint taken_high [COUNTERS];
+
   // Justification state
   bit primed [MAX_SERVICES];
   int read_count [MAX_SERVICES];
@@ -82,6 +105,12 @@ class ssm_slice_model;
     underruns = 0;
     data_words = 0;
     just_words = 0;
+    recent_counter.delete();
+    recent_edge.delete();
+    for (int c = 0; c < COUNTERS; c++) begin
+      taken_low[c] = 0;
+      taken_high[c] = 0;
+    end
     for (int s = 0; s < MAX_SERVICES; s++) begin
       threshold[s] = '0;
       primed[s] = 1'b0;
@@ -137,13 +166,26 @@ class ssm_slice_model;
     return '0;
   endfunction
 
-  // Client words
+  // Counter events
+  local function void count_event(int counter, longint at);
+    recent_counter.push_back(counter);
+    recent_edge.push_back(at);
+    while (recent_edge[0] + EVENT_HISTORY < at) begin
+      void'(recent_counter.pop_front());
+      void'(recent_edge.pop_front());
+    end
+  endfunction
+
+  // Client words. accept_edge is the edge at which the top accepts the word,
+  // one edge before the slice does.
   function void client_word(longint accept_edge, bit [6:0] sid, bit [31:0] data, bit sof, bit eof);
     if (eof) begin
       frames++;
+      count_event(FRAMES, accept_edge + CLIENT_COUNT_EDGES);
     end
     if (int'(sid) >= service_count) begin
       range_drops++;
+      count_event(RANGE_DROPS, accept_edge + CLIENT_COUNT_EDGES);
       return;
     end
     pending_data[sid].push_back(data);
@@ -369,8 +411,10 @@ class ssm_slice_model;
         return 1'b0;
       end
       just_words++;
+      count_event(JUST_WORDS, t0_edge + POSITION_COUNT_EDGES);
       if (primed[service]) begin
         underruns++;
+        count_event(UNDERRUNS, t0_edge + POSITION_COUNT_EDGES);
       end
       primed[service] = 1'b0;
       return 1'b1;
@@ -449,68 +493,128 @@ class ssm_slice_model;
     end
     primed[service] = 1'b1;
     data_words++;
+    count_event(DATA_WORDS, t0_edge + POSITION_COUNT_EDGES);
     return 1'b1;
   endfunction
 
   // Status registers
-  local function int saturate(int count);
-    return count > COUNTER_MAX ? COUNTER_MAX : count;
+  local function int saturate(longint count);
+    if (count < 0) begin
+      return 0;
+    end
+    return count > COUNTER_MAX ? COUNTER_MAX : int'(count);
   endfunction
 
-  function bit status_check(int register_index, bit [31:0] seen, output string why);
-    int upper_low;
-    int upper_high;
-    int lower;
+  local function void overflow_range(output longint low, output longint high);
+    low = 0;
+    high = 0;
+    for (int s = 0; s < MAX_SERVICES; s++) begin
+      int written_low;
+      int written_high;
+      written_low = state_written[s][0];
+      written_high = state_written[s][0];
+      foreach (state_written[s][i]) begin
+        if (state_written[s][i] < written_low) begin
+          written_low = state_written[s][i];
+        end
+        if (state_written[s][i] > written_high) begin
+          written_high = state_written[s][i];
+        end
+      end
+      if (stored_known[s] > written_low) begin
+        written_low = stored_known[s];
+      end
+      if (stored_known[s] + undecided_words(s) < written_high) begin
+        written_high = stored_known[s] + undecided_words(s);
+      end
+      low += classified[s] - written_high;
+      high += classified[s] - written_low;
+    end
+  endfunction
 
-    // Every pending word is classified here, so the caller must have checked every position sent so far and
-    // waited until the last words could be counted.
-    why = "";
+  // Events of a counter since reset that count before clear_edge
+  local function void counted(int counter, longint clear_edge, output longint low, output longint high);
+    int total;
+    int later;
+    case (counter)
+      OVERFLOW_DROPS: begin
+        overflow_range(low, high);
+        return;
+      end
+      RANGE_DROPS: total = range_drops;
+      UNDERRUNS: total = underruns;
+      FRAMES: total = frames;
+      DATA_WORDS: total = data_words;
+      default: total = just_words;
+    endcase
+    later = 0;
+    foreach (recent_edge[i]) begin
+      if (recent_counter[i] == counter && recent_edge[i] >= clear_edge) begin
+        later++;
+      end
+    end
+    low = total - later;
+    high = low;
+  endfunction
+
+  local function void reading_range(int counter, longint clear_edge, output int low, output int high);
+    longint count_low;
+    longint count_high;
+    counted(counter, clear_edge, count_low, count_high);
+    low = saturate(count_low - taken_high[counter]);
+    high = saturate(count_high - taken_low[counter]);
+  endfunction
+
+  // clear_edge is the edge at which the read clears its counters. Where it is
+  // not known (NO_EDGE), the read counts every event fed so far, so the caller
+  // must have fed every position sent before the read and waited until the
+  // last client words could be counted.
+  local function void classify_before(longint clear_edge);
+    longint last_edge;
+    last_edge = clear_edge == NO_EDGE ? NO_EDGE : clear_edge - CLIENT_COUNT_EDGES - 1;
     for (int s = 0; s < MAX_SERVICES; s++) begin
-      classify_upto(s, 64'h7fff_ffff_ffff_ffff);
+      classify_upto(s, last_edge);
     end
+  endfunction
 
+  local function void register_counters(int register_index, output int upper, output int lower);
     case (register_index)
       0: begin
-        upper_low = 0;
-        upper_high = 0;
-        for (int s = 0; s < MAX_SERVICES; s++) begin
-          int written_low;
-          int written_high;
-          written_low = state_written[s][0];
-          written_high = state_written[s][0];
-          foreach (state_written[s][i]) begin
-            if (state_written[s][i] < written_low) begin
-              written_low = state_written[s][i];
-            end
-            if (state_written[s][i] > written_high) begin
-              written_high = state_written[s][i];
-            end
-          end
-          if (stored_known[s] > written_low) begin
-            written_low = stored_known[s];
-          end
-          if (stored_known[s] + undecided_words(s) < written_high) begin
-            written_high = stored_known[s] + undecided_words(s);
-          end
-          upper_low += classified[s] - written_high;
-          upper_high += classified[s] - written_low;
-        end
-        lower = range_drops;
+        upper = OVERFLOW_DROPS;
+        lower = RANGE_DROPS;
       end
       1: begin
-        upper_low = underruns;
-        upper_high = underruns;
-        lower = frames;
+        upper = UNDERRUNS;
+        lower = FRAMES;
       end
-      2: begin
-        upper_low = data_words;
-        upper_high = data_words;
-        lower = just_words;
+      default: begin
+        upper = DATA_WORDS;
+        lower = JUST_WORDS;
+      end
+    endcase
+  endfunction
+
+  function bit status_check(int register_index, bit [31:0] seen, output string why, input longint clear_edge = NO_EDGE);
+    int upper;
+    int lower;
+    int upper_low;
+    int upper_high;
+    int lower_low;
+    int lower_high;
+
+    why = "";
+    classify_before(clear_edge);
+    case (register_index)
+      0, 1, 2: begin
+        register_counters(register_index, upper, lower);
+        reading_range(upper, clear_edge, upper_low, upper_high);
+        reading_range(lower, clear_edge, lower_low, lower_high);
       end
       3: begin
         upper_low = service_count;
         upper_high = service_count;
-        lower = slice_number;
+        lower_low = slice_number;
+        lower_high = slice_number;
       end
       default: begin
         why = $sformatf("status register %0d does not exist", register_index);
@@ -518,19 +622,58 @@ class ssm_slice_model;
       end
     endcase
 
-    upper_low = saturate(upper_low);
-    upper_high = saturate(upper_high);
-    lower = saturate(lower);
-    if (int'(seen[31:16]) < upper_low || int'(seen[31:16]) > upper_high || int'(seen[15:0]) != lower) begin
-      if (upper_low == upper_high) begin
-        why = $sformatf("status %0d read %08h, expected %04h%04h", register_index, seen, upper_low, lower);
+    if (int'(seen[31:16]) < upper_low || int'(seen[31:16]) > upper_high ||
+        int'(seen[15:0]) < lower_low || int'(seen[15:0]) > lower_high) begin
+      if (upper_low == upper_high && lower_low == lower_high) begin
+        why = $sformatf("status %0d read %08h, expected %04h%04h", register_index, seen, upper_low, lower_low);
       end else begin
-        why = $sformatf("status %0d read %08h, expected upper half %0d to %0d and lower half %0d",
-                        register_index, seen, upper_low, upper_high, lower);
+        why = $sformatf("status %0d read %08h, expected upper half %0d to %0d and lower half %0d to %0d",
+                        register_index, seen, upper_low, upper_high, lower_low, lower_high);
       end
       return 1'b0;
     end
     return 1'b1;
   endfunction
 
+  // A read of register 0, 1 or 2 takes what it returned from both counters,
+  // which then count again from its clearing edge. A saturated read hides how
+  // many events it took. Only its clearing edge bounds them, and where that
+  // edge is unknown nothing does.
+  local function void take(int counter, int value, longint clear_edge);
+    longint count_low;
+    longint count_high;
+    longint low;
+    longint high;
+    counted(counter, clear_edge, count_low, count_high);
+    low = taken_low[counter] + value;
+    if (value >= COUNTER_MAX || taken_high[counter] == NO_EDGE) begin
+      high = NO_EDGE;
+    end else begin
+      high = taken_high[counter] + value;
+    end
+    if (low < count_low) begin
+      low = count_low;
+    end
+    if (clear_edge != NO_EDGE && high > count_high) begin
+      high = count_high;
+    end
+    if (low > high) begin
+      low = high;
+    end
+    taken_low[counter] = low;
+    taken_high[counter] = high;
+  endfunction
+
+  function void status_clear(int register_index, bit [31:0] seen, input longint clear_edge = NO_EDGE);
+    int upper;
+    int lower;
+    if (register_index < 0 || register_index > 2) begin
+      return;
+    end
+    classify_before(clear_edge);
+    register_counters(register_index, upper, lower);
+    take(upper, int'(seen[31:16]), clear_edge);
+    take(lower, int'(seen[15:0]), clear_edge);
+  endfunction
+
 endclass
diff --git a/model/ssm_top_model.sv b/model/ssm_top_model.sv
index 069cc48..e618a24 100644
--- a/model/ssm_top_model.sv
+++ b/model/ssm_top_model.sv
@@ -58,6 +58,7 @@ class ssm_top_model;
   localparam int SWAP_SURE = 64;
   localparam int MAX_STALL = 32;
   localparam int FEED_LAG = 12;
+  localparam bit [31:0] REVISION = 32'h0000_0101;
 
   localparam int EV_POSITION = 0;
   localparam int EV_CLIENT = 1;
@@ -446,7 +447,7 @@ class ssm_top_model;
     r.error = needed == 0 || r.words.size() < needed;
     r.is_read = r.opcode inside {2, 4, 5, 7};
     if (r.error || r.opcode == 5 && r.address > 3 || r.opcode == 7 && r.address != 0) begin
-      r.expected = 0;
+      r.expected = !r.error && r.opcode == 7 && r.address == 1 ? REVISION : 0;
       r.expected_known = 1;
       return;
     end
@@ -653,8 +654,18 @@ class ssm_top_model;
   // it may count and before the words whose drop check it may affect. A
   // position waits in the queue while a swap that may apply to it is
   // unanswered, or while a status read whose window it falls in is incomplete.
+  // So does a client word taken inside the window of a read of its slice.
 
   function bit blocked(ssm_top_event event_);
+    if (event_.kind == EV_CLIENT) begin
+      foreach (statuses[i]) begin
+        if (statuses[i].slice == event_.slice && event_.at >= statuses[i].accepted - STATUS_MARGIN &&
+            statuses[i].seen.size() < 3) begin
+          return 1;
+        end
+      end
+      return 0;
+    end
     if (event_.kind != EV_POSITION) begin
       return 0;
     end
@@ -672,12 +683,30 @@ class ssm_top_model;
   endfunction
 
   // A status register is read at an unknown cycle of its request, so every
-  // model state in that window is tried.
+  // model state in that window is tried. The read clears its counters at the
+  // first state that matches, which takes exactly what it returned. A read
+  // waits for an earlier read of the same register, whose window may overlap.
+  function bit status_waits(ssm_top_request r);
+    foreach (statuses[i]) begin
+      if (statuses[i] == r) begin
+        return 0;
+      end
+      if (statuses[i].slice == r.slice && statuses[i].address == r.address && !statuses[i].window_ok) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   function void status_evaluate(ssm_top_request r);
     string why;
     bit [31:0] seen = {r.seen[1], r.seen[2]};
+    if (r.window_ok || status_waits(r)) begin
+      return;
+    end
     if (slices[r.slice].status_check(r.address, seen, why)) begin
       r.window_ok = 1;
+      slices[r.slice].status_clear(r.address, seen);
     end else begin
       r.window_why = why;
     end
@@ -704,6 +733,18 @@ class ssm_top_model;
     end
   endfunction
 
+  // A client word taken inside the window of a read of its slice may count
+  // before or after the read
+  function void status_before_word(ssm_top_event event_);
+    foreach (statuses[i]) begin
+      ssm_top_request r = statuses[i];
+      if (r.slice == event_.slice && event_.at >= r.accepted - STATUS_MARGIN && !r.window_open) begin
+        r.window_open = 1;
+        status_evaluate(r);
+      end
+    end
+  endfunction
+
   function void status_after();
     foreach (statuses[i]) begin
       if (statuses[i].window_open) begin
@@ -765,7 +806,9 @@ class ssm_top_model;
           status_after();
         end
         EV_CLIENT: begin
+          status_before_word(event_);
           slices[event_.slice].client_word(event_.at, event_.sid, event_.data, event_.sof, event_.eof);
+          status_after();
         end
         EV_RESET: begin
           for (int k = 0; k < SLICES; k++) begin
