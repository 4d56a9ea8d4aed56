diff --git a/rtl/slice/ssm_engine.sv b/rtl/slice/ssm_engine.sv
index 6f7cb44..716196c 100644
--- a/rtl/slice/ssm_engine.sv
+++ b/rtl/slice/ssm_engine.sv
@@ -44,9 +44,11 @@ module ssm_engine #(
 
   input  logic        clear_underruns,
   input  logic        clear_words,
+  input  logic        clear_alarm,
   output logic [15:0] underruns,
   output logic [15:0] data_words,
   output logic [15:0] just_words,
+  output logic        underrun_alarm,
 
   output logic        sub_valid,
   output logic [31:0] sub_data,
@@ -361,4 +363,13 @@ module ssm_engine #(
     end
   end
 
+  // underrun alarm
+  // Set by every underrun event, at the edge that counts it, and cleared by
+  // a read of status register 4 at the edge that takes its value, where an
+  // event sets it again. The register has no reset pin: the slice reset
+  // clears it through its next state.
+  always_ff @(posedge clk) begin
+    underrun_alarm <= rst_n & (t4_underrun | (underrun_alarm & !clear_alarm));
+  end
+
 endmodule
diff --git a/rtl/slice/ssm_slice.sv b/rtl/slice/ssm_slice.sv
index 52502f8..6516940 100644
--- a/rtl/slice/ssm_slice.sv
+++ b/rtl/slice/ssm_slice.sv
@@ -128,7 +128,7 @@ module ssm_slice #(
   logic [15:0] overflow_drops;
   logic [15:0] range_drops;
   logic [15:0] frames;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_clear;
 
   ssm_ingress #(
     .SERVICES (SERVICES)
@@ -217,6 +217,7 @@ module ssm_slice #(
   logic [6:0]  threshold_read_service;
   logic [3:0]  threshold_read_value;
   logic [15:0] underruns;
+  logic        underrun_alarm;
   logic [15:0] data_words;
   logic [15:0] just_words;
 
@@ -253,9 +254,11 @@ module ssm_slice #(
     .threshold_read_value    (threshold_read_value),
     .clear_underruns         (status_clear[1]),
     .clear_words             (status_clear[2]),
+    .clear_alarm             (status_clear[3]),
     .underruns               (underruns),
     .data_words              (data_words),
     .just_words              (just_words),
+    .underrun_alarm          (underrun_alarm),
     .sub_valid               (own_sub_valid),
     .sub_data                (own_sub_data),
     .sub_just                (own_sub_just)
@@ -304,6 +307,7 @@ module ssm_slice #(
     .underruns               (underruns),
     .data_words              (data_words),
     .just_words              (just_words),
+    .underrun_alarm          (underrun_alarm),
     .status_clear            (status_clear)
   );
 
diff --git a/rtl/slice/ssm_slice_cfg.sv b/rtl/slice/ssm_slice_cfg.sv
index 2569686..ee9992e 100644
--- a/rtl/slice/ssm_slice_cfg.sv
+++ b/rtl/slice/ssm_slice_cfg.sv
@@ -51,7 +51,8 @@ module ssm_slice_cfg #(
   input  logic [15:0] underruns,
   input  logic [15:0] data_words,
   input  logic [15:0] just_words,
-  output logic [2:0]  status_clear
+  input  logic        underrun_alarm,
+  output logic [3:0]  status_clear
 );
 
   localparam logic [3:0] OP_CALENDAR_WRITE  = 4'd1;
@@ -168,6 +169,7 @@ module ssm_slice_cfg #(
       8'd1:    status_word = {underruns, frames};
       8'd2:    status_word = {data_words, just_words};
       8'd3:    status_word = {16'(SERVICES), 13'd0, slice_id};
+      8'd4:    status_word = {31'd0, underrun_alarm};
       default: status_word = 32'd0;
     endcase
   end
@@ -178,6 +180,7 @@ module ssm_slice_cfg #(
   assign status_clear[0] = claim_status & (creq_out_addr == 8'd0);
   assign status_clear[1] = claim_status & (creq_out_addr == 8'd1);
   assign status_clear[2] = claim_status & (creq_out_addr == 8'd2);
+  assign status_clear[3] = claim_status & (creq_out_addr == 8'd4);
 
   // own response
   logic        response_valid;
diff --git a/rtl/top/ssm_cfg_decoder.sv b/rtl/top/ssm_cfg_decoder.sv
index 08348e2..4d563a5 100644
--- a/rtl/top/ssm_cfg_decoder.sv
+++ b/rtl/top/ssm_cfg_decoder.sv
@@ -39,7 +39,7 @@ module ssm_cfg_decoder (
     localparam logic [3:0] OP_STATUS_READ = 4'd5;
     localparam logic [3:0] OP_SWAP = 4'd6;
     localparam logic [3:0] OP_TOP_STATUS = 4'd7;
-    localparam logic [31:0] REVISION = 32'h0000_0101;
+    localparam logic [31:0] REVISION = 32'h0000_0102;
 
     typedef enum logic [2:0] {
         RECEIVE,
