diff --git a/rtl/pv_cfg.sv b/rtl/pv_cfg.sv
--- a/rtl/pv_cfg.sv
+++ b/rtl/pv_cfg.sv
@@ -6,7 +6,7 @@ module pv_cfg (
     input  logic                   load_grant,
     output logic                   core_ack,
     output logic                   core_load_request,
-    output logic [3:0]             core_status,
+    output logic [4:0]             core_status,
     output logic [7:0]             held_address,
     input  logic [23:0]            held_data,
 
@@ -21,6 +21,7 @@ module pv_cfg (
     input  logic                   two_frames,
     input  logic                   frame_late,
     input  logic                   frame_error,
+    input  logic                   step_late,
     output logic                   frame_flags_clear,
     output logic [23:0]            weight_step,
 
@@ -112,9 +113,9 @@ module pv_cfg (
     // status levels to the ring
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            core_status <= 4'd0;
+            core_status <= 5'd0;
         end else begin
-            core_status <= {two_frames, init_done, frame_error, frame_late};
+            core_status <= {step_late, two_frames, init_done, frame_error, frame_late};
         end
     end
 
diff --git a/rtl/pv_engine.sv b/rtl/pv_engine.sv
--- a/rtl/pv_engine.sv
+++ b/rtl/pv_engine.sv
@@ -47,7 +47,7 @@ module pv_engine #(
     logic                   load_grant;
     logic                   core_ack;
     logic                   core_load_request;
-    logic [3:0]             core_status;
+    logic [4:0]             core_status;
     logic [7:0]             held_address;
     logic [23:0]            held_data;
 
@@ -82,6 +82,7 @@ module pv_engine #(
     logic                  frame_late;
     logic                  frame_error;
     logic                  frame_flags_clear;
+    logic                  step_late;
     logic [23:0]           weight_step;
     logic [23:0]           frame_weight;
     logic                  refresh_start;
@@ -119,6 +120,7 @@ module pv_engine #(
         .two_frames(two_frames),
         .frame_late(frame_late),
         .frame_error(frame_error),
+        .step_late(step_late),
         .frame_flags_clear(frame_flags_clear),
         .weight_step(weight_step),
         .refresh_start(refresh_start),
@@ -222,6 +224,8 @@ module pv_engine #(
         .step_cycle(step_cycle),
         .link_idle(link_idle),
         .step_vin(step_vin),
+        .flags_clear(frame_flags_clear),
+        .step_late(step_late),
         .result_valid(result_valid),
         .result_data(result_data)
     );
diff --git a/rtl/pv_link.sv b/rtl/pv_link.sv
--- a/rtl/pv_link.sv
+++ b/rtl/pv_link.sv
@@ -18,6 +18,8 @@ module pv_link (
     output logic [9:0]   step_cycle,
     output logic         link_idle,
     output logic [191:0] step_vin,
+    input  logic         flags_clear,
+    output logic         step_late,
 
     input  logic         result_valid,
     input  logic [383:0] result_data
@@ -82,6 +84,24 @@ module pv_link (
     assign step_cycle = since_accept[10] ? 10'h3FF : since_accept[9:0];
     assign link_idle = since_accept == 11'(IDLE_CYCLES);
 
+    // late step boundary
+    // since_accept holds N - 1 at a request accepted N cycles after the last one, so a late
+    // request has 600 < N < 1024; the counter stops at 1024, which also covers reset
+    logic late_accept;
+
+    assign late_accept = accept && since_accept >= 11'(STEP_SPACING) && since_accept < 11'(IDLE_CYCLES - 1);
+
+    // a late request in the cycle that a transfer ends is kept
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            step_late <= 1'b0;
+        end else if (late_accept) begin
+            step_late <= 1'b1;
+        end else if (flags_clear) begin
+            step_late <= 1'b0;
+        end
+    end
+
     // request register
     // it loads in every cycle that the registered ready is high, so its clock gates are enabled from
     // a register and not from lk_in_valid, which arrives late in the cycle; ready falls after the
diff --git a/rtl/pv_ring.sv b/rtl/pv_ring.sv
--- a/rtl/pv_ring.sv
+++ b/rtl/pv_ring.sv
@@ -14,7 +14,7 @@ module pv_ring #(
     output logic                   load_grant,
     input  logic                   core_ack,
     input  logic                   core_load_request,
-    input  logic [3:0]             core_status,
+    input  logic [4:0]             core_status,
 
     input  logic [7:0]             held_address,
     output logic [23:0]            held_data
@@ -59,6 +59,7 @@ module pv_ring #(
     logic frame_error_sync;
     logic ready_sync;
     logic two_frames_sync;
+    logic step_late_sync;
 
     pv_sync #(.WIDTH(2)) u_handshake_sync (
         .clk(rg_clk),
@@ -66,10 +67,10 @@ module pv_ring #(
         .out_level({load_request_sync, ack_sync})
     );
 
-    pv_sync #(.WIDTH(4)) u_status_sync (
+    pv_sync #(.WIDTH(5)) u_status_sync (
         .clk(rg_clk),
         .in_level(core_status),
-        .out_level({two_frames_sync, ready_sync, frame_error_sync, frame_late_sync})
+        .out_level({step_late_sync, two_frames_sync, ready_sync, frame_error_sync, frame_late_sync})
     );
 
     // handshake state
@@ -316,7 +317,7 @@ module pv_ring #(
     logic [23:0] status_word;
     logic [23:0] read_value;
 
-    assign status_word = {18'd0, two_frames_sync, ready_sync, frame_error_sync, frame_late_sync, refused,
+    assign status_word = {17'd0, step_late_sync, two_frames_sync, ready_sync, frame_error_sync, frame_late_sync, refused,
         transfer_request};
 
     always_comb begin
