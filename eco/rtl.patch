diff --git a/rtl/slice/ssm_engine.sv b/rtl/slice/ssm_engine.sv
index 43e62e2..6f7cb44 100644
--- a/rtl/slice/ssm_engine.sv
+++ b/rtl/slice/ssm_engine.sv
@@ -42,6 +42,8 @@ module ssm_engine #(
   input  logic [6:0]  threshold_read_service,
   output logic [3:0]  threshold_read_value,
 
+  input  logic        clear_underruns,
+  input  logic        clear_words,
   output logic [15:0] underruns,
   output logic [15:0] data_words,
   output logic [15:0] just_words,
@@ -334,21 +336,28 @@ module ssm_engine #(
   end
 
   // status counters
+  // A read clears a counter at the edge that takes its value, and an event
+  // at that edge starts the new count. The clear comes from the request
+  // chain late in the cycle, so it selects between two counts made ahead.
+  logic        just_event;
+  logic [15:0] underrun_count;
+  logic [15:0] data_count;
+  logic [15:0] just_count;
+
+  assign just_event     = t4_assigned & !t4_send;
+  assign underrun_count = underruns + {15'd0, t4_underrun && underruns != 16'hffff};
+  assign data_count     = data_words + {15'd0, t4_send && data_words != 16'hffff};
+  assign just_count     = just_words + {15'd0, just_event && just_words != 16'hffff};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       underruns  <= 16'd0;
       data_words <= 16'd0;
       just_words <= 16'd0;
     end else begin
-      if (t4_underrun && underruns != 16'hffff) begin
-        underruns <= underruns + 16'd1;
-      end
-      if (t4_send && data_words != 16'hffff) begin
-        data_words <= data_words + 16'd1;
-      end
-      if (t4_assigned && !t4_send && just_words != 16'hffff) begin
-        just_words <= just_words + 16'd1;
-      end
+      underruns  <= clear_underruns ? {15'd0, t4_underrun} : underrun_count;
+      data_words <= clear_words ? {15'd0, t4_send} : data_count;
+      just_words <= clear_words ? {15'd0, just_event} : just_count;
     end
   end
 
diff --git a/rtl/slice/ssm_ingress.sv b/rtl/slice/ssm_ingress.sv
index c8c6650..b2b00b6 100644
--- a/rtl/slice/ssm_ingress.sv
+++ b/rtl/slice/ssm_ingress.sv
@@ -32,6 +32,8 @@ module ssm_ingress #(
   input  logic [6:0]  free_service,
   input  logic [3:0]  free_limit,
 
+  input  logic        clear_drops,
+  input  logic        clear_frames,
   output logic [15:0] overflow_drops,
   output logic [15:0] range_drops,
   output logic [15:0] frames
@@ -241,28 +243,45 @@ module ssm_ingress #(
   end
 
   // drop and frame counters
+  // A read clears a counter at the edge that takes its value, and an event
+  // at that edge starts the new count. The clear comes from the request
+  // chain late in the cycle, so it selects between two counts made ahead.
+  logic        overflow_event;
+  logic        frame_event;
+  logic [15:0] overflow_count;
+  logic [15:0] frame_count;
+
+  assign overflow_event = in_valid & in_range & overflow;
+  assign frame_event    = in_valid & in_eof;
+  assign overflow_count = overflow_drops + {15'd0, overflow_event && overflow_drops != 16'hffff};
+  assign frame_count    = frames + {15'd0, frame_event && frames != 16'hffff};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overflow_drops <= 16'd0;
       frames         <= 16'd0;
     end else begin
-      if (in_valid && in_range && overflow && overflow_drops != 16'hffff) begin
-        overflow_drops <= overflow_drops + 16'd1;
-      end
-      if (in_valid && in_eof && frames != 16'hffff) begin
-        frames <= frames + 16'd1;
-      end
+      overflow_drops <= clear_drops ? {15'd0, overflow_event} : overflow_count;
+      frames         <= clear_frames ? {15'd0, frame_event} : frame_count;
     end
   end
 
   // Seven-bit service numbers are never out of range with 128 services, so the
   // counter is only built for a smaller slice.
   if (SERVICES < 128) begin : g_range_counter
+    logic range_event;
+
+    assign range_event = in_valid & !in_range;
+
+    logic [15:0] range_count;
+
+    assign range_count = range_drops + {15'd0, range_event && range_drops != 16'hffff};
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         range_drops <= 16'd0;
-      end else if (in_valid && !in_range && range_drops != 16'hffff) begin
-        range_drops <= range_drops + 16'd1;
+      end else begin
+        range_drops <= clear_drops ? {15'd0, range_event} : range_count;
       end
     end
   end else begin : g_no_range_counter
diff --git a/rtl/slice/ssm_slice.sv b/rtl/slice/ssm_slice.sv
index 337ac0f..52502f8 100644
--- a/rtl/slice/ssm_slice.sv
+++ b/rtl/slice/ssm_slice.sv
@@ -128,6 +128,7 @@ module ssm_slice #(
   logic [15:0] overflow_drops;
   logic [15:0] range_drops;
   logic [15:0] frames;
+  logic [2:0]  status_clear;
 
   ssm_ingress #(
     .SERVICES (SERVICES)
@@ -151,6 +152,8 @@ module ssm_slice #(
     .free_valid     (free_valid),
     .free_service   (free_service),
     .free_limit     (free_limit),
+    .clear_drops    (status_clear[0]),
+    .clear_frames   (status_clear[1]),
     .overflow_drops (overflow_drops),
     .range_drops    (range_drops),
     .frames         (frames)
@@ -248,6 +251,8 @@ module ssm_slice #(
     .threshold_write_value   (threshold_write_value),
     .threshold_read_service  (threshold_read_service),
     .threshold_read_value    (threshold_read_value),
+    .clear_underruns         (status_clear[1]),
+    .clear_words             (status_clear[2]),
     .underruns               (underruns),
     .data_words              (data_words),
     .just_words              (just_words),
@@ -298,7 +303,8 @@ module ssm_slice #(
     .frames                  (frames),
     .underruns               (underruns),
     .data_words              (data_words),
-    .just_words              (just_words)
+    .just_words              (just_words),
+    .status_clear            (status_clear)
   );
 
 endmodule
diff --git a/rtl/slice/ssm_slice_cfg.sv b/rtl/slice/ssm_slice_cfg.sv
index 5516d36..2569686 100644
--- a/rtl/slice/ssm_slice_cfg.sv
+++ b/rtl/slice/ssm_slice_cfg.sv
@@ -50,7 +50,8 @@ module ssm_slice_cfg #(
   input  logic [15:0] frames,
   input  logic [15:0] underruns,
   input  logic [15:0] data_words,
-  input  logic [15:0] just_words
+  input  logic [15:0] just_words,
+  output logic [2:0]  status_clear
 );
 
   localparam logic [3:0] OP_CALENDAR_WRITE  = 4'd1;
@@ -171,6 +172,13 @@ module ssm_slice_cfg #(
     endcase
   end
 
+  // Clear on read
+  // The read takes the counters at the edge that registers the response, and
+  // the same edge clears them, so an event at that edge starts the new count.
+  assign status_clear[0] = claim_status & (creq_out_addr == 8'd0);
+  assign status_clear[1] = claim_status & (creq_out_addr == 8'd1);
+  assign status_clear[2] = claim_status & (creq_out_addr == 8'd2);
+
   // own response
   logic        response_valid;
   logic [31:0] response_data;
diff --git a/rtl/top/ssm_cfg_decoder.sv b/rtl/top/ssm_cfg_decoder.sv
index f6c824b..08348e2 100644
--- a/rtl/top/ssm_cfg_decoder.sv
+++ b/rtl/top/ssm_cfg_decoder.sv
@@ -39,6 +39,7 @@ module ssm_cfg_decoder (
     localparam logic [3:0] OP_STATUS_READ = 4'd5;
     localparam logic [3:0] OP_SWAP = 4'd6;
     localparam logic [3:0] OP_TOP_STATUS = 4'd7;
+    localparam logic [31:0] REVISION = 32'h0000_0101;
 
     typedef enum logic [2:0] {
         RECEIVE,
@@ -203,6 +204,8 @@ module ssm_cfg_decoder (
             response_long <= is_read;
             if (!error && opcode == OP_TOP_STATUS && address == 8'd0) begin
                 read_data <= {active_bank, 15'd0, multiframes};
+            end else if (!error && opcode == OP_TOP_STATUS && address == 8'd1) begin
+                read_data <= REVISION;
             end else begin
                 read_data <= '0;
             end
