diff --git a/model/ssm_slice_model.sv b/model/ssm_slice_model.sv
index 40b2945..0e7b4c5 100644
--- a/model/ssm_slice_model.sv
+++ b/model/ssm_slice_model.sv
@@ -55,6 +55,13 @@ class ssm_slice_model;
   longint taken_low [COUNTERS];
   longint taken_high [COUNTERS];
 
+  // Underrun alarm. A read of register 4 returns 1 when an underrun was
+  // counted since the clearing edge of the read before. alarm_taken_low and
+  // alarm_taken_high bound the underruns counted before the last clearing
+  // edge, as taken_low and taken_high do for the counters.
+  longint alarm_taken_low;
+  longint alarm_taken_high;
+
   // Justification state
   bit primed [MAX_SERVICES];
   int read_count [MAX_SERVICES];
@@ -111,6 +118,8 @@ class ssm_slice_model;
       taken_low[c] = 0;
       taken_high[c] = 0;
     end
+    alarm_taken_low = 0;
+    alarm_taken_high = 0;
     for (int s = 0; s < MAX_SERVICES; s++) begin
       threshold[s] = '0;
       primed[s] = 1'b0;
@@ -604,6 +613,16 @@ class ssm_slice_model;
 
     why = "";
     classify_before(clear_edge);
+    if (register_index == 4) begin
+      return alarm_check(seen, why, clear_edge);
+    end
+    if (register_index > 4) begin
+      if (seen != '0) begin
+        why = $sformatf("status %0d read %08h, expected 00000000", register_index, seen);
+        return 1'b0;
+      end
+      return 1'b1;
+    end
     case (register_index)
       0, 1, 2: begin
         register_counters(register_index, upper, lower);
@@ -667,6 +686,10 @@ class ssm_slice_model;
   function void status_clear(int register_index, bit [31:0] seen, input longint clear_edge = NO_EDGE);
     int upper;
     int lower;
+    if (register_index == 4) begin
+      alarm_clear(seen[0], clear_edge);
+      return;
+    end
     if (register_index < 0 || register_index > 2) begin
       return;
     end
@@ -676,4 +699,66 @@ class ssm_slice_model;
     take(lower, int'(seen[15:0]), clear_edge);
   endfunction
 
+  // Register 4
+  local function bit alarm_check(bit [31:0] seen, output string why, input longint clear_edge);
+    longint count_low;
+    longint count_high;
+    bit may_be_set;
+    bit may_be_clear;
+    string expected;
+    counted(UNDERRUNS, clear_edge, count_low, count_high);
+    may_be_set = count_high > alarm_taken_low;
+    may_be_clear = count_low <= alarm_taken_high;
+    if (seen[31:1] != '0 || (seen[0] && !may_be_set) || (!seen[0] && !may_be_clear)) begin
+      if (may_be_set && may_be_clear) begin
+        expected = "0 or 1";
+      end else begin
+        expected = may_be_set ? "1" : "0";
+      end
+      why = $sformatf("status 4 read %08h, expected underrun_alarm %s (%0d underruns before the read, %0d to %0d taken by the read before)",
+                      seen, expected, count_low, alarm_taken_low, alarm_taken_high);
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // The read takes every underrun counted before its clearing edge. A read
+  // that returned 1 took at least one more than the read before, and one
+  // that returned 0 took none. Where the clearing edge is unknown, a read
+  // that returned 1 leaves the upper bound open until status_settle.
+  local function void alarm_clear(bit alarm, longint clear_edge);
+    longint count_low;
+    longint count_high;
+    longint low;
+    longint high;
+    counted(UNDERRUNS, clear_edge, count_low, count_high);
+    low = count_low;
+    if (alarm && alarm_taken_low + 1 > low) begin
+      low = alarm_taken_low + 1;
+    end
+    if (!alarm && alarm_taken_low > low) begin
+      low = alarm_taken_low;
+    end
+    if (clear_edge != NO_EDGE) begin
+      high = count_high;
+    end else if (alarm) begin
+      high = NO_EDGE;
+    end else begin
+      high = alarm_taken_high;
+    end
+    if (low > high) begin
+      low = high;
+    end
+    alarm_taken_low = low;
+    alarm_taken_high = high;
+  endfunction
+
+  // A read of unknown clearing edge has cleared before every underrun fed
+  // so far was counted
+  function void status_settle(int register_index);
+    if (register_index == 4 && alarm_taken_high > underruns) begin
+      alarm_taken_high = underruns;
+    end
+  endfunction
+
 endclass
diff --git a/model/ssm_top_model.sv b/model/ssm_top_model.sv
index e618a24..6d57846 100644
--- a/model/ssm_top_model.sv
+++ b/model/ssm_top_model.sv
@@ -58,7 +58,7 @@ class ssm_top_model;
   localparam int SWAP_SURE = 64;
   localparam int MAX_STALL = 32;
   localparam int FEED_LAG = 12;
-  localparam bit [31:0] REVISION = 32'h0000_0101;
+  localparam bit [31:0] REVISION = 32'h0000_0102;
 
   localparam int EV_POSITION = 0;
   localparam int EV_CLIENT = 1;
@@ -446,7 +446,7 @@ class ssm_top_model;
     needed = words_needed(r.opcode);
     r.error = needed == 0 || r.words.size() < needed;
     r.is_read = r.opcode inside {2, 4, 5, 7};
-    if (r.error || r.opcode == 5 && r.address > 3 || r.opcode == 7 && r.address != 0) begin
+    if (r.error || r.opcode == 5 && r.address > 4 || r.opcode == 7 && r.address != 0) begin
       r.expected = !r.error && r.opcode == 7 && r.address == 1 ? REVISION : 0;
       r.expected_known = 1;
       return;
@@ -543,7 +543,7 @@ class ssm_top_model;
       end
       return;
     end
-    if (r.opcode == 5 && r.address <= 3) begin
+    if (r.opcode == 5 && r.address <= 4) begin
       return;
     end
     if (!r.expected_known) begin
@@ -727,12 +727,30 @@ class ssm_top_model;
           fail($sformatf("slice %0d status register %0d read %h: %s", r.slice, r.address,
                          {r.seen[1], r.seen[2]}, r.window_why));
         end
+        if (!cleared_since(r)) begin
+          slices[r.slice].status_settle(r.address);
+        end
         statuses.delete(i);
         i--;
       end
     end
   endfunction
 
+  // Once every position up to its answer is fed, a read of register 4 bounds
+  // the underruns that it took, unless a later read of the same register has
+  // matched and cleared since
+  function bit cleared_since(ssm_top_request r);
+    bit later = 0;
+    foreach (statuses[i]) begin
+      if (statuses[i] == r) begin
+        later = 1;
+      end else if (later && statuses[i].slice == r.slice && statuses[i].address == r.address && statuses[i].window_ok) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   // A client word taken inside the window of a read of its slice may count
   // before or after the read
   function void status_before_word(ssm_top_event event_);
