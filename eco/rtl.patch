diff -ruN a/rtl/ste_axi_registers.sv b/rtl/ste_axi_registers.sv
--- a/rtl/ste_axi_registers.sv	2026-12-25 20:41:04.889369735 +0000
+++ b/rtl/ste_axi_registers.sv	2026-12-25 20:41:14.596048240 +0000
@@ -37,6 +37,7 @@
   output logic [6:0]  frame_kernels_m1,
   output logic [1:0]  weights_axial,
   output logic [1:0]  weights_lateral,
+  output logic [11:0] minimum_score,
 
   // core-domain status
   input  logic        status_busy,
@@ -51,16 +52,17 @@
   localparam logic [2:0] INDEX_WEIGHTS = 3'd3;
   localparam logic [2:0] INDEX_STATUS  = 3'd4;
   localparam logic [2:0] INDEX_RESULTS = 3'd5;
+  localparam logic [2:0] INDEX_THRESHOLD = 3'd6;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5354_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h5354_4502;
   localparam logic [6:0]  KERNELS_M1_MINIMUM = 7'd7;
   localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
   localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
 
-  // Registers sit at word addresses 0x000 to 0x014. Any other address,
+  // Registers sit at word addresses 0x000 to 0x018. Any other address,
   // unaligned ones included, is unmapped and answers SLVERR.
   function automatic logic address_mapped(input logic [11:0] address);
-    return address[11:5] == 7'd0 && address[1:0] == 2'd0 && address[4:2] <= INDEX_RESULTS;
+    return address[11:5] == 7'd0 && address[1:0] == 2'd0 && address[4:2] <= INDEX_THRESHOLD;
   endfunction
 
   // Write channel
@@ -68,7 +70,7 @@
   logic [2:0] held_index;
   logic       held_mapped;
   logic       data_held;
-  logic [4:0] held_data_low;
+  logic [7:0] held_data_low;
   logic [6:0] held_data_high;
   logic [1:0] held_strobe;
   logic       address_accept;
@@ -76,7 +78,7 @@
   logic       write_fire;
   logic [2:0] write_index;
   logic       write_mapped;
-  logic [4:0] write_data_low;
+  logic [7:0] write_data_low;
   logic [6:0] write_data_high;
   logic [1:0] write_strobe;
   logic       address_held_next;
@@ -137,14 +139,14 @@
   );
 
   always_ff @(posedge data_clock) begin
-    held_data_low <= axi_wdata[4:0];
+    held_data_low <= axi_wdata[7:0];
     held_data_high <= axi_wdata[14:8];
     held_strobe <= axi_wstrb[1:0];
   end
 
   assign write_index = address_held ? held_index : axi_awaddr[4:2];
   assign write_mapped = address_held ? held_mapped : address_mapped(axi_awaddr);
-  assign write_data_low = data_held ? held_data_low : axi_wdata[4:0];
+  assign write_data_low = data_held ? held_data_low : axi_wdata[7:0];
   assign write_data_high = data_held ? held_data_high : axi_wdata[14:8];
   assign write_strobe = data_held ? held_strobe : axi_wstrb[1:0];
 
@@ -152,15 +154,17 @@
   logic write_control;
   logic write_frame;
   logic write_weights;
+  logic write_threshold;
   logic register_clock;
 
   assign write_control = write_fire & write_mapped & (write_index == INDEX_CONTROL);
   assign write_frame = write_fire & write_mapped & (write_index == INDEX_FRAME);
   assign write_weights = write_fire & write_mapped & (write_index == INDEX_WEIGHTS);
+  assign write_threshold = write_fire & write_mapped & (write_index == INDEX_THRESHOLD);
 
   ste_clock_gate u_register_gate (
     .clk         (clk_axi),
-    .enable      (write_control | write_frame | write_weights | ~reset_n),
+    .enable      (write_control | write_frame | write_weights | write_threshold | ~reset_n),
     .test_enable (test_enable),
     .gated_clk   (register_clock)
   );
@@ -172,17 +176,22 @@
       frame_kernels_m1 <= 7'h7f;
       weights_axial <= 2'd2;
       weights_lateral <= 2'd1;
+      minimum_score <= 12'd0;
     end else begin
       if (write_control && write_strobe[0])
         control_enable <= write_data_low[0];
       if (write_frame && write_strobe[0])
-        frame_groups_m1 <= write_data_low;
+        frame_groups_m1 <= write_data_low[4:0];
       if (write_frame && write_strobe[1])
         frame_kernels_m1 <= (write_data_high < KERNELS_M1_MINIMUM) ? KERNELS_M1_MINIMUM : write_data_high;
       if (write_weights && write_strobe[0])
         weights_axial <= write_data_low[1:0];
       if (write_weights && write_strobe[1])
         weights_lateral <= write_data_high[1:0];
+      if (write_threshold && write_strobe[0])
+        minimum_score[7:0] <= write_data_low;
+      if (write_threshold && write_strobe[1])
+        minimum_score[11:8] <= write_data_high[3:0];
     end
   end
 
@@ -235,6 +244,8 @@
         end
         INDEX_RESULTS:
           read_value = status_results;
+        INDEX_THRESHOLD:
+          read_value[11:0] = minimum_score;
         default:
           read_value = '0;
       endcase
diff -ruN a/rtl/ste_dispatcher.sv b/rtl/ste_dispatcher.sv
--- a/rtl/ste_dispatcher.sv	2026-12-25 20:41:04.889515848 +0000
+++ b/rtl/ste_dispatcher.sv	2026-12-25 20:41:14.598805211 +0000
@@ -25,6 +25,7 @@
   input  logic [6:0]  register_kernels_m1,
   input  logic [1:0]  register_axial,
   input  logic [1:0]  register_lateral,
+  input  logic [11:0] register_threshold,
 
   // frame descriptor to the estimator
   output logic        frame_valid,
@@ -33,6 +34,7 @@
   output logic [6:0]  frame_kernels_m1,
   output logic [1:0]  frame_axial,
   output logic [1:0]  frame_lateral,
+  output logic [11:0] frame_threshold,
 
   // tile-buffer writes, partition i on bit i and slot bits [2i+1:2i]
   output logic [3:0]  write_valid,
@@ -136,11 +138,13 @@
       frame_kernels_m1 <= '0;
       frame_axial <= '0;
       frame_lateral <= '0;
+      frame_threshold <= '0;
     end else begin
       frame_groups_m1 <= register_groups_m1;
       frame_kernels_m1 <= register_kernels_m1;
       frame_axial <= register_axial;
       frame_lateral <= register_lateral;
+      frame_threshold <= register_threshold;
     end
   end
 
diff -ruN a/rtl/ste_estimator.sv b/rtl/ste_estimator.sv
--- a/rtl/ste_estimator.sv	2026-12-25 20:41:04.889585469 +0000
+++ b/rtl/ste_estimator.sv	2026-12-25 20:41:14.602594724 +0000
@@ -17,6 +17,7 @@
   input  logic [6:0]    frame_kernels_m1,
   input  logic [1:0]    frame_axial,
   input  logic [1:0]    frame_lateral,
+  input  logic [11:0]   frame_threshold,
 
   // partitions
   input  logic [3:0]    llr_valid,
@@ -37,8 +38,8 @@
 
   // Descriptor queue, head in entry 0
   logic [1:0]  frame_held;
-  logic [15:0] frame_entry [2];
-  logic [15:0] frame_incoming;
+  logic [27:0] frame_entry [2];
+  logic [27:0] frame_incoming;
   logic        frame_push;
   logic        frame_pop;
   logic        frame_clock;
@@ -46,7 +47,7 @@
   logic [1:0]  frame_held_next;
 
   assign frame_push = frame_valid && frame_ready;
-  assign frame_incoming = {frame_lateral, frame_axial, frame_kernels_m1, frame_groups_m1};
+  assign frame_incoming = {frame_threshold, frame_lateral, frame_axial, frame_kernels_m1, frame_groups_m1};
 
   always_comb begin
     frame_held_next = frame_held;
@@ -103,6 +104,7 @@
   logic [6:0] job_kernel;
   logic [2:0] job_kind;
   logic       job_frame_end;
+  logic [11:0] job_threshold;
   logic       result_taken;
 
   ste_fusion_scheduler u_scheduler (
@@ -114,6 +116,7 @@
     .frame_kernels_m1 (frame_entry[0][11:5]),
     .frame_axial      (frame_entry[0][13:12]),
     .frame_lateral    (frame_entry[0][15:14]),
+    .frame_threshold  (frame_entry[0][27:16]),
     .frame_pop        (frame_pop),
     .vector_written   (vector_written),
     .vector_accept    (vector_accept),
@@ -132,6 +135,7 @@
     .job_kernel       (job_kernel),
     .job_kind         (job_kind),
     .job_frame_end    (job_frame_end),
+    .job_threshold    (job_threshold),
     .result_taken     (result_taken)
   );
 
@@ -187,6 +191,7 @@
   logic [6:0]  peak_kernel;
   logic [2:0]  peak_kind;
   logic        peak_frame_end;
+  logic [11:0] peak_threshold;
 
   ste_peak_search u_peak (
     .clk_core       (clk_core),
@@ -199,6 +204,7 @@
     .job_kernel     (job_kernel),
     .job_kind       (job_kind),
     .job_frame_end  (job_frame_end),
+    .job_threshold  (job_threshold),
     .peak_valid     (peak_valid),
     .peak_score     (peak_score),
     .peak_lag       (peak_lag),
@@ -207,7 +213,8 @@
     .peak_line      (peak_line),
     .peak_kernel    (peak_kernel),
     .peak_kind      (peak_kind),
-    .peak_frame_end (peak_frame_end)
+    .peak_frame_end (peak_frame_end),
+    .peak_threshold (peak_threshold)
   );
 
   // Subsample fit
@@ -256,6 +263,7 @@
   logic [6:0]  result_kernel;
   logic        result_frame_end;
   logic [11:0] result_score;
+  logic        result_low_score;
   logic [31:0] first_word;
   logic [31:0] second_word;
 
@@ -271,9 +279,10 @@
     result_kernel <= peak_kernel;
     result_frame_end <= peak_frame_end;
     result_score <= peak_score;
+    result_low_score <= peak_score < peak_threshold;
   end
 
-  assign first_word = {result_line, result_kernel, lateral, strain_flag, edge_lag, result_frame_end, 1'b0, result_score};
+  assign first_word = {result_line, result_kernel, lateral, strain_flag, edge_lag, result_frame_end, result_low_score, result_score};
   assign second_word = {{3{displacement[12]}}, displacement, strain};
 
   ste_result_stream u_results (
diff -ruN a/rtl/ste_fusion_scheduler.sv b/rtl/ste_fusion_scheduler.sv
--- a/rtl/ste_fusion_scheduler.sv	2026-12-25 20:41:04.889685195 +0000
+++ b/rtl/ste_fusion_scheduler.sv	2026-12-25 20:41:16.253224610 +0000
@@ -18,6 +18,7 @@
   input  logic [6:0] frame_kernels_m1,
   input  logic [1:0] frame_axial,
   input  logic [1:0] frame_lateral,
+  input  logic [11:0] frame_threshold,
   output logic       frame_pop,
 
   // skew banks
@@ -44,6 +45,7 @@
   output logic [6:0] job_kernel,
   output logic [2:0] job_kind,
   output logic       job_frame_end,
+  output logic [11:0] job_threshold,
 
   // result credits
   input  logic       result_taken
@@ -350,6 +352,7 @@
     has_right <= next_kind != LINE3;
     job_line <= next_line;
     job_frame_end <= next_frame_end;
+    job_threshold <= frame_threshold;
   end
 
   assign job_kernel = kernel;
diff -ruN a/rtl/ste_peak_search.sv b/rtl/ste_peak_search.sv
--- a/rtl/ste_peak_search.sv	2026-12-25 20:41:04.889937347 +0000
+++ b/rtl/ste_peak_search.sv	2026-12-25 20:41:14.603881252 +0000
@@ -19,6 +19,7 @@
   input  logic [6:0]  job_kernel,
   input  logic [2:0]  job_kind,
   input  logic        job_frame_end,
+  input  logic [11:0] job_threshold,
 
   // peak of the kernel, held for the cycle of peak_valid
   output logic        peak_valid,
@@ -29,7 +30,8 @@
   output logic [6:0]  peak_line,
   output logic [6:0]  peak_kernel,
   output logic [2:0]  peak_kind,
-  output logic        peak_frame_end
+  output logic        peak_frame_end,
+  output logic [11:0] peak_threshold
 );
 
   // Scan register and its pair count
@@ -141,6 +143,7 @@
     peak_kernel <= job_kernel;
     peak_kind <= job_kind;
     peak_frame_end <= job_frame_end;
+    peak_threshold <= job_threshold;
   end
 
 endmodule
diff -ruN a/rtl/ste_top.sv b/rtl/ste_top.sv
--- a/rtl/ste_top.sv	2026-12-25 20:41:04.890348737 +0000
+++ b/rtl/ste_top.sv	2026-12-25 20:41:14.597714650 +0000
@@ -86,6 +86,7 @@
   logic [6:0]  register_kernels_m1;
   logic [1:0]  register_axial;
   logic [1:0]  register_lateral;
+  logic [11:0] register_threshold;
   logic        status_busy;
   logic        status_format_error;
   logic [15:0] status_frames;
@@ -117,6 +118,7 @@
     .frame_kernels_m1    (register_kernels_m1),
     .weights_axial       (register_axial),
     .weights_lateral     (register_lateral),
+    .minimum_score       (register_threshold),
     .status_busy         (status_busy),
     .status_format_error (status_format_error),
     .status_frames       (status_frames),
@@ -130,6 +132,7 @@
   logic [6:0]  frame_kernels_m1;
   logic [1:0]  frame_axial;
   logic [1:0]  frame_lateral;
+  logic [11:0] frame_threshold;
   logic [3:0]  write_valid;
   logic [3:0]  write_ready;
   logic [63:0] write_data;
@@ -153,12 +156,14 @@
     .register_kernels_m1 (register_kernels_m1),
     .register_axial      (register_axial),
     .register_lateral    (register_lateral),
+    .register_threshold  (register_threshold),
     .frame_valid         (frame_valid),
     .frame_ready         (frame_ready),
     .frame_groups_m1     (frame_groups_m1),
     .frame_kernels_m1    (frame_kernels_m1),
     .frame_axial         (frame_axial),
     .frame_lateral       (frame_lateral),
+    .frame_threshold     (frame_threshold),
     .write_valid         (write_valid),
     .write_ready         (write_ready),
     .write_data          (write_data),
@@ -264,6 +269,7 @@
     .frame_kernels_m1 (frame_kernels_m1),
     .frame_axial      (frame_axial),
     .frame_lateral    (frame_lateral),
+    .frame_threshold  (frame_threshold),
     .llr_valid        (llr_valid),
     .llr_ready        (llr_ready),
     .llr_data         (llr_data),
