diff -ruN a/rtl/ste_axi_registers.sv b/rtl/ste_axi_registers.sv
--- a/rtl/ste_axi_registers.sv
+++ b/rtl/ste_axi_registers.sv
@@ -42,6 +42,7 @@
   // core-domain status
   input  logic        status_busy,
   input  logic        status_format_error,
+  input  logic        status_result_stall,
   input  logic [15:0] status_frames,
   input  logic [31:0] status_results
 );
@@ -54,7 +55,7 @@
   localparam logic [2:0] INDEX_RESULTS = 3'd5;
   localparam logic [2:0] INDEX_THRESHOLD = 3'd6;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5354_4502;
+  localparam logic [31:0] BLOCK_ID = 32'h5354_4503;
   localparam logic [6:0]  KERNELS_M1_MINIMUM = 7'd7;
   localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
@@ -240,6 +241,7 @@
         INDEX_STATUS: begin
           read_value[0] = status_busy;
           read_value[1] = status_format_error;
+          read_value[2] = status_result_stall;
           read_value[31:16] = status_frames;
         end
         INDEX_RESULTS:
@@ -281,4 +283,9 @@
   one_read_at_a_time: assert property (@(posedge clk_axi) disable iff (!reset_n || !checking)
     !axi_rvalid || !axi_arready);
 
+  // A STATUS read shows the stall flag from before the edge that took it
+  status_stall_before_read: assert property (@(posedge clk_axi) disable iff (!reset_n || !checking)
+    !$past(read_accept && address_mapped(axi_araddr) && axi_araddr[4:2] == INDEX_STATUS)
+    || axi_rdata[2] == $past(status_result_stall));
+
 endmodule
diff -ruN a/rtl/ste_estimator.sv b/rtl/ste_estimator.sv
--- a/rtl/ste_estimator.sv
+++ b/rtl/ste_estimator.sv
@@ -33,7 +33,8 @@
 
   // status
   output logic          frame_done,
-  output logic          result_sent
+  output logic          result_sent,
+  output logic          result_stall
 );
 
   // Descriptor queue, head in entry 0
@@ -136,7 +137,8 @@
     .job_kind         (job_kind),
     .job_frame_end    (job_frame_end),
     .job_threshold    (job_threshold),
-    .result_taken     (result_taken)
+    .result_taken     (result_taken),
+    .result_stall     (result_stall)
   );
 
   // Volume store
diff -ruN a/rtl/ste_fusion_scheduler.sv b/rtl/ste_fusion_scheduler.sv
--- a/rtl/ste_fusion_scheduler.sv
+++ b/rtl/ste_fusion_scheduler.sv
@@ -48,7 +48,8 @@
   output logic [11:0] job_threshold,
 
   // result credits
-  input  logic       result_taken
+  input  logic       result_taken,
+  output logic       result_stall
 );
 
   localparam logic [2:0] BOUNDARY = 3'd0;
@@ -165,6 +166,20 @@
 
   assign start = group_active && (!busy || last_cycle) && credit_free && ready_registered != 5'd0;
 
+  // A job that could start but has no result credit. Only the display side's
+  // backpressure can hold credits this long, so the flag stays set until the
+  // core reset.
+  logic credit_stall;
+
+  assign credit_stall = group_active && (!busy || last_cycle) && !credit_free && ready_registered != 5'd0;
+
+  always_ff @(posedge clk_core) begin
+    if (!reset_n)
+      result_stall <= 1'b0;
+    else if (credit_stall)
+      result_stall <= 1'b1;
+  end
+
   // Start values of the chosen job
   logic [6:0] next_kernel;
   logic       next_frame_end;
@@ -494,4 +509,15 @@
     end
   end
 
+  // The stall flag clears in reset, sets after a cycle in which a ready job
+  // waits for a credit alone, and otherwise holds. The stall is spelt out in
+  // the scheduler's terms rather than taken from credit_stall. The first
+  // checked cycle is skipped, since its sampled past still holds the values
+  // from before the reset took effect, which a four-state run leaves unknown.
+  stall_flag_follows_stalls: assert property (@(posedge clk_core) disable iff (!checking)
+    !$past(checking) || result_stall == (!$past(reset_n) ? 1'b0
+                     : $past(result_stall)
+                       || $past(group_active && (!busy || last_cycle)
+                                && outstanding >= 2'(CREDITS) && ready_registered != 5'd0)));
+
 endmodule
diff -ruN a/rtl/ste_top.sv b/rtl/ste_top.sv
--- a/rtl/ste_top.sv
+++ b/rtl/ste_top.sv
@@ -89,6 +89,7 @@
   logic [11:0] register_threshold;
   logic        status_busy;
   logic        status_format_error;
+  logic        status_result_stall;
   logic [15:0] status_frames;
   logic [31:0] status_results;
 
@@ -121,6 +122,7 @@
     .minimum_score       (register_threshold),
     .status_busy         (status_busy),
     .status_format_error (status_format_error),
+    .status_result_stall (status_result_stall),
     .status_frames       (status_frames),
     .status_results      (status_results)
   );
@@ -279,7 +281,8 @@
     .res_data         (res_data),
     .res_last         (res_last),
     .frame_done       (frame_done),
-    .result_sent      (result_sent)
+    .result_sent      (result_sent),
+    .result_stall     (status_result_stall)
   );
 
   // STATUS and RESULTS
