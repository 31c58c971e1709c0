diff -ruN a/tb/ste_tb.sv b/tb/ste_tb.sv
--- a/tb/ste_tb.sv
+++ b/tb/ste_tb.sv
@@ -198,6 +198,7 @@
       "format":      test_format();
       "backlog":     test_backlog();
       "result_stall": test_result_stall();
+      "floor":       test_floor();
       default:       fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tb/ste_tb_axi.svh b/tb/ste_tb_axi.svh
--- a/tb/ste_tb_axi.svh
+++ b/tb/ste_tb_axi.svh
@@ -8,7 +8,7 @@
 localparam logic [11:0] AddressResults = 12'h014;
 localparam logic [11:0] AddressThreshold = 12'h018;
 
-localparam logic [31:0] IdValue = 32'h53544503;
+localparam logic [31:0] IdValue = 32'h53544504;
 localparam logic [31:0] FrameReset = 32'h00007F1F;
 localparam logic [31:0] WeightsReset = 32'h00000102;
 
diff -ruN a/tb/ste_tb_cases.svh b/tb/ste_tb_cases.svh
--- a/tb/ste_tb_cases.svh
+++ b/tb/ste_tb_cases.svh
@@ -14,7 +14,7 @@
 logic [63:0] result_memory [ResultDepth];
 logic [31:0] config_memory [3 * MaxFrames + 2];
 
-string case_directory = "tests/cases";
+string case_directory = "tests/cases/eco3";
 int frame_total = 0;
 int rf_used = 0;
 int results_used = 0;
diff -ruN a/tb/ste_tb_checks.sv b/tb/ste_tb_checks.sv
--- a/tb/ste_tb_checks.sv
+++ b/tb/ste_tb_checks.sv
@@ -0,0 +1,202 @@
+`timescale 1ns/1ps
+
+// Checkers bound into the RTL by module, compiled beside the bench for runs
+// on the RTL alone. The sign-off's bench stays out of the design and is
+// built without them.
+
+// Reference-energy floor: every lag of a kernel whose Er, rebuilt from h and
+// er as taken with its lag 0, lies below 1024 leaves with llr = 0. The test
+// enable opens every clock gate, so the check rests from then until the next
+// reset.
+module ste_tb_floor_check (
+  input logic        clk,
+  input logic        reset_n,
+  input logic        test_enable,
+  input logic        admit,
+  input logic [5:0]  lag,
+  input logic [3:0]  energy_shift,
+  input logic [14:0] energy_scaled,
+  input logic        llr_valid,
+  input logic [7:0]  llr
+);
+
+  localparam logic [27:0] EnergyFloor = 28'd1024;
+
+  bit          checking = 1'b0;
+  logic        kernel_below = 1'b0;
+  logic [15:1] lag_below = '0;
+  logic [27:0] energy;
+  logic        below;
+  int          lags_checked = 0;
+
+  assign energy = 28'(energy_scaled) << energy_shift;
+  assign below = (lag == 6'd0) ? energy < EnergyFloor : kernel_below;
+
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      checking <= !test_enable;
+      lag_below <= '0;
+    end else begin
+      if (test_enable)
+        checking <= 1'b0;
+      lag_below <= {lag_below[14:1], admit && below};
+      if (admit && lag == 6'd0)
+        kernel_below <= below;
+      if (checking && llr_valid && lag_below[15]) begin
+        floor_gives_zero: assert (llr == 8'd0)
+          else $error("%m: llr %0d for a lag of a kernel below the floor", llr);
+        if (lags_checked == 0)
+          $display("%m: first lag below the floor at %0.3f ns", $realtime);
+        lags_checked++;
+      end
+    end
+  end
+
+endmodule
+
+bind ste_normalizer ste_tb_floor_check u_floor_check (
+  .clk           (clk),
+  .reset_n       (reset_n),
+  .test_enable   (test_enable),
+  .admit         (admit),
+  .lag           (lag),
+  .energy_shift  (energy_shift),
+  .energy_scaled (energy_scaled),
+  .llr_valid     (llr_valid),
+  .llr           (llr)
+);
+
+// llr clock gate: the normalizer's llr register clock pulses at an edge of clk
+// outside reset once when a lag is at age 14 and never otherwise. Extra loads
+// land while llr_valid is low, so no port shows them.
+module ste_tb_llr_clock_check (
+  input logic clk,
+  input logic reset_n,
+  input logic test_enable,
+  input logic llr_clk,
+  input logic age_14
+);
+
+  bit checking = 1'b0;
+  bit pulse_expected = 1'b0;
+  bit edge_checked = 1'b0;
+  int pulses = 0;
+  int pulses_before = 0;
+
+  always @(posedge llr_clk)
+    pulses++;
+
+  // As for the register clock, the edge's expectation is taken from the
+  // values before it and its pulses are counted between falling edges.
+  always @(posedge clk) begin
+    edge_checked = checking && reset_n && !test_enable;
+    pulse_expected = age_14;
+    if (!reset_n)
+      checking <= !test_enable;
+    else if (test_enable)
+      checking <= 1'b0;
+  end
+
+  always @(negedge clk) begin
+    if (edge_checked) begin
+      llr_clock_on_age_14: assert ((pulses - pulses_before) == int'(pulse_expected))
+        else $error("%m: %0d llr clock pulses at an edge %s a lag at age 14",
+                    pulses - pulses_before, pulse_expected ? "with" : "without");
+    end
+    pulses_before = pulses;
+  end
+
+endmodule
+
+bind ste_normalizer ste_tb_llr_clock_check u_llr_clock_check (
+  .clk         (clk),
+  .reset_n     (reset_n),
+  .test_enable (test_enable),
+  .llr_clk     (llr_clk),
+  .age_14      (age[14])
+);
+
+// Register clock gate: the register file's gated clock pulses at an edge of
+// clk_axi only while the AXI logic is in reset or when a write to CONTROL,
+// FRAME, WEIGHTS or SCORE_THRESHOLD takes effect there. The write is rebuilt
+// from the handshakes, with the address and data that came first held.
+module ste_tb_register_clock_check (
+  input logic        clk_axi,
+  input logic        reset_n,
+  input logic        test_enable,
+  input logic        register_clock,
+  input logic        axi_awvalid,
+  input logic        axi_awready,
+  input logic [11:0] axi_awaddr,
+  input logic        axi_wvalid,
+  input logic        axi_wready
+);
+
+  bit          checking = 1'b0;
+  logic        address_waiting = 1'b0;
+  logic        data_waiting = 1'b0;
+  logic [11:0] address_waited = '0;
+  logic        address_taken;
+  logic        data_taken;
+  logic [11:0] address;
+  logic        writes;
+  logic        writable;
+  bit          pulse_expected = 1'b0;
+  bit          edge_checked = 1'b0;
+  int          pulses = 0;
+  int          pulses_before = 0;
+  int          writes_seen = 0;
+
+  assign address_taken = axi_awvalid && axi_awready;
+  assign data_taken = axi_wvalid && axi_wready;
+  assign address = address_waiting ? address_waited : axi_awaddr;
+  assign writes = (address_waiting || address_taken) && (data_waiting || data_taken);
+  assign writable = address[11:5] == 7'd0 && address[1:0] == 2'd0 &&
+                    (address[4:2] == 3'd1 || address[4:2] == 3'd2 ||
+                     address[4:2] == 3'd3 || address[4:2] == 3'd6);
+
+  always @(posedge register_clock)
+    pulses++;
+
+  // What the edge should do is taken from the values before it. Pulses are
+  // counted from one falling edge to the next, since the gated clock rises
+  // in the same time step as clk_axi.
+  always @(posedge clk_axi) begin
+    edge_checked = checking && reset_n && !test_enable;
+    pulse_expected = writes && writable;
+    if (edge_checked && pulse_expected)
+      writes_seen++;
+    if (!reset_n) begin
+      checking <= 1'b1;
+      address_waiting <= 1'b0;
+      data_waiting <= 1'b0;
+    end else begin
+      address_waiting <= (address_waiting || address_taken) && !writes;
+      data_waiting <= (data_waiting || data_taken) && !writes;
+      if (address_taken)
+        address_waited <= axi_awaddr;
+    end
+  end
+
+  always @(negedge clk_axi) begin
+    if (edge_checked) begin
+      register_clock_on_writes: assert ((pulses - pulses_before) == int'(pulse_expected))
+        else $error("%m: %0d register clock pulses at an edge %s a register write",
+                    pulses - pulses_before, pulse_expected ? "with" : "without");
+    end
+    pulses_before = pulses;
+  end
+
+endmodule
+
+bind ste_axi_registers ste_tb_register_clock_check u_register_clock_check (
+  .clk_axi        (clk_axi),
+  .reset_n        (reset_n),
+  .test_enable    (test_enable),
+  .register_clock (register_clock),
+  .axi_awvalid    (axi_awvalid),
+  .axi_awready    (axi_awready),
+  .axi_awaddr     (axi_awaddr),
+  .axi_wvalid     (axi_wvalid),
+  .axi_wready     (axi_wready)
+);
diff -ruN a/tb/ste_tb_core.svh b/tb/ste_tb_core.svh
--- a/tb/ste_tb_core.svh
+++ b/tb/ste_tb_core.svh
@@ -71,6 +71,8 @@
 bit  word0_pending = 1'b0;
 logic [31:0] word0_value = '0;
 bit  result_seen [ResultDepth];
+logic [63:0] result_received [ResultDepth];
+logic [11:0] frame_minimum [MaxFrames];
 int  results_total = 0;
 int  low_score_total = 0;
 int  results_since_reset = 0;
@@ -141,6 +143,8 @@
     return;
   end
   result_seen[index] = 1'b1;
+  result_received[index] = {word0, word1};
+  frame_minimum[frame] = minimum;
   head_received++;
   last = (head_received == frame_results[frame]);
   expected = result_memory[index];
diff -ruN a/tb/ste_tb_tests.svh b/tb/ste_tb_tests.svh
--- a/tb/ste_tb_tests.svh
+++ b/tb/ste_tb_tests.svh
@@ -197,6 +197,19 @@
   make_random_frame(1, 64, large_frame);
   run_one(large_frame);
   check_counters();
+
+  // the frames of the reference-energy floor last
+  load_floor_cases(frames);
+  total = frames_done + frames.size();
+  configure_frame(frames[0]);
+  run_frames(frames, dropped);
+  if (dropped)
+    fail("floor stream dropped");
+  wait_results();
+  if (frames_done != total)
+    fail($sformatf("%0d of %0d frames complete", frames_done, total));
+  check_counters();
+  check_floor_results(frames);
 endtask
 
 // random DMA idle cycles and result backpressure, with a frame of weak
@@ -1238,6 +1251,121 @@
   check_counters();
 endtask
 
+// Reference-energy floor
+
+localparam string FloorCases [4] = '{"floor", "shadow", "silent", "faint"};
+
+task automatic load_floor_cases(output int frames[$]);
+  int first;
+  int more[$];
+
+  frames.delete();
+  foreach (FloorCases[i]) begin
+    load_case(FloorCases[i], first);
+    frames_of_case(first, more);
+    frames = {frames, more};
+  end
+endtask
+
+// The results of the floor's frames as they came out of the ports. A result
+// whose peak score is 0 has an all-zero fused vector, so b = 0 in the centre
+// row, EDGE, frac = 0 and d = -2048, with LOW_SCORE under any MINIMUM_SCORE
+// above 0. Every strain is recomputed from the displacements received,
+// those of the zero results included.
+function automatic void check_floor_results(input int frames[$]);
+  int index;
+  int line_base;
+  int zero_results;
+  int zero_low_score;
+  int zero_windows;
+  int strains;
+  logic [63:0] got;
+  logic signed [15:0] displacement;
+  logic signed [15:0] strain;
+  int total;
+  bit window_zero;
+
+  zero_results = 0;
+  zero_low_score = 0;
+  zero_windows = 0;
+  strains = 0;
+  foreach (frames[n]) begin
+    int frame = frames[n];
+    int kernels = frame_kernels[frame];
+    for (int line = 0; line < 4 * frame_groups[frame]; line++) begin
+      line_base = frame_result_base[frame] + line * kernels;
+      for (int kernel = 0; kernel < kernels; kernel++) begin
+        index = line_base + kernel;
+        got = result_received[index];
+        if (!result_seen[index]) begin
+          fail($sformatf("frame %0d line %0d kernel %0d: no result received", frame, line, kernel));
+          continue;
+        end
+
+        // all-zero vectors
+        if (result_memory[index][43:32] == 12'd0) begin
+          zero_results++;
+          if (got[43:32] != 12'd0 || got[46] != 1'b1 || got[49:48] != 2'b00 || got[31:16] != 16'hF800)
+            fail($sformatf("frame %0d line %0d kernel %0d: score %0d, EDGE %b, lateral %0d, d %0d from an all-zero vector",
+                           frame, line, kernel, got[43:32], got[46], $signed(got[49:48]), $signed(got[31:16])));
+          if (got[44] != (frame_minimum[frame] != 12'd0))
+            fail($sformatf("frame %0d line %0d kernel %0d: LOW_SCORE %b at score 0 with MINIMUM_SCORE %0d",
+                           frame, line, kernel, got[44], frame_minimum[frame]));
+          if (got[44])
+            zero_low_score++;
+        end
+
+        // strain from the displacements at the ports
+        if (kernel < 7) begin
+          if (got[47] || got[15:0] != 16'd0)
+            fail($sformatf("frame %0d line %0d kernel %0d: strain %0d, STRAIN_VALID %b below kernel 7",
+                           frame, line, kernel, $signed(got[15:0]), got[47]));
+        end else begin
+          total = 0;
+          window_zero = 1'b0;
+          for (int j = 0; j < 8; j++) begin
+            displacement = result_received[index - 7 + j][31:16];
+            total += (2 * j - 7) * int'(displacement);
+            if (result_memory[index - 7 + j][43:32] == 12'd0)
+              window_zero = 1'b1;
+          end
+          strain = 16'(total >>> 2);
+          if (!got[47] || got[15:0] != strain)
+            fail($sformatf("frame %0d line %0d kernel %0d: strain %0d, STRAIN_VALID %b, the displacements received give %0d",
+                           frame, line, kernel, $signed(got[15:0]), got[47], strain));
+          strains++;
+          if (window_zero)
+            zero_windows++;
+        end
+      end
+    end
+  end
+  $display("floor frames: %0d results with an all-zero vector, %0d of them with LOW_SCORE, %0d strains of which %0d over a window holding one",
+           zero_results, zero_low_score, strains, zero_windows);
+  if (zero_results == 0 || zero_low_score == 0 || zero_windows == 0)
+    fail("the floor's frames gave no all-zero result, none with LOW_SCORE or no strain over one");
+endfunction
+
+// The floor's frames back to back from reset: exact energies, the shadow
+// and the silent frame with thresholds of their own, and the faint search
+// lines, whose cases set none and keep the silent frame's
+task automatic test_floor();
+  int frames[$];
+  bit dropped;
+
+  load_floor_cases(frames);
+  start_up();
+  enable_frames(frames[0]);
+  run_frames(frames, dropped);
+  if (dropped)
+    fail("floor stream dropped");
+  wait_results();
+  if (frames_done != frames.size())
+    fail($sformatf("%0d of %0d frames complete", frames_done, frames.size()));
+  check_counters();
+  check_floor_results(frames);
+endtask
+
 // end of every run
 task automatic finish_run();
   wait_core(300);
