diff -ruN a/tb/ste_tb_axi.svh b/tb/ste_tb_axi.svh
--- a/tb/ste_tb_axi.svh	2026-12-25 20:41:04.891291512 +0000
+++ b/tb/ste_tb_axi.svh	2026-12-25 20:58:15.605106024 +0000
@@ -6,8 +6,9 @@
 localparam logic [11:0] AddressWeights = 12'h00C;
 localparam logic [11:0] AddressStatus  = 12'h010;
 localparam logic [11:0] AddressResults = 12'h014;
+localparam logic [11:0] AddressThreshold = 12'h018;
 
-localparam logic [31:0] IdValue = 32'h53544501;
+localparam logic [31:0] IdValue = 32'h53544502;
 localparam logic [31:0] FrameReset = 32'h00007F1F;
 localparam logic [31:0] WeightsReset = 32'h00000102;
 
@@ -30,6 +31,14 @@
 logic [31:0] model_control = '0;
 logic [31:0] model_frame = FrameReset;
 logic [31:0] model_weights = WeightsReset;
+logic [31:0] model_threshold = '0;
+
+// SCORE_THRESHOLD before its last change and the core cycle of that change.
+// A frame whose first beat is taken at the edge of a write still gets the old
+// value, and the two monitors may run in either order at that edge.
+logic [31:0] threshold_before = '0;
+longint threshold_changed_cycle = -1;
+int threshold_start_edges = 0;
 
 // monitor state
 bit  aw_taken = 1'b0;
@@ -54,7 +63,18 @@
 
 function automatic bit mapped(input logic [11:0] address);
   return address inside {AddressId, AddressControl, AddressFrame, AddressWeights,
-                         AddressStatus, AddressResults};
+                         AddressStatus, AddressResults, AddressThreshold};
+endfunction
+
+function automatic void set_threshold(input logic [31:0] value);
+  threshold_before = model_threshold;
+  threshold_changed_cycle = core_cycle;
+  model_threshold = value;
+endfunction
+
+// SCORE_THRESHOLD for a frame whose first beat is taken at this core edge
+function automatic logic [11:0] threshold_at_start();
+  return (threshold_changed_cycle == core_cycle) ? threshold_before[11:0] : model_threshold[11:0];
 endfunction
 
 function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
@@ -78,6 +98,17 @@
       if (strobe[1])
         model_weights[9:8] = data[9:8];
     end
+    AddressThreshold: begin
+      logic [31:0] value;
+      value = model_threshold;
+      if (strobe[0])
+        value[7:0] = data[7:0];
+      if (strobe[1])
+        value[11:8] = data[11:8];
+      set_threshold(value);
+      if (rf_in_valid && rf_in_ready === 1'b1 && dma_beat == 0)
+        threshold_start_edges++;
+    end
     default: ;
   endcase
   enable_model = model_control[0];
@@ -89,6 +120,8 @@
   model_control = '0;
   model_frame = FrameReset;
   model_weights = WeightsReset;
+  if (model_threshold != '0)
+    set_threshold('0);
   enable_model = 1'b0;
 endfunction
 
@@ -100,6 +133,7 @@
     AddressControl: data = model_control;
     AddressFrame:   data = model_frame;
     AddressWeights: data = model_weights;
+    AddressThreshold: data = model_threshold;
     AddressStatus:  return 1'b0;
     AddressResults: return 1'b0;
     default:        data = '0;
@@ -338,6 +372,8 @@
 task automatic configure_frame(input int frame);
   write_register(AddressFrame, frame_register[frame]);
   write_register(AddressWeights, weights_register[frame]);
+  if (frame_sets_threshold[frame])
+    write_register(AddressThreshold, threshold_register[frame]);
   last_configured = frame;
 endtask
 
diff -ruN a/tb/ste_tb_cases.svh b/tb/ste_tb_cases.svh
--- a/tb/ste_tb_cases.svh	2026-12-25 20:41:04.891404654 +0000
+++ b/tb/ste_tb_cases.svh	2026-12-25 20:58:09.966610346 +0000
@@ -5,14 +5,14 @@
 localparam int ResultDepth = 1 << 16;
 
 // An all-ones word marks space that no file filled: tag 15 is never sent,
-// and bit 12 of a result's word 0 is always 0.
+// and FRAME_END (bit 13 of a result's word 0) is always 0 in the files.
 localparam logic [69:0] RfEmpty = '1;
 localparam logic [63:0] ResultEmpty = '1;
 localparam logic [31:0] ConfigEmpty = '1;
 
 logic [69:0] rf_memory [RfDepth];
 logic [63:0] result_memory [ResultDepth];
-logic [31:0] config_memory [2 * MaxFrames + 2];
+logic [31:0] config_memory [3 * MaxFrames + 2];
 
 string case_directory = "tests/cases";
 int frame_total = 0;
@@ -28,10 +28,13 @@
 int          frame_result_base [MaxFrames];
 logic [31:0] frame_register [MaxFrames];
 logic [31:0] weights_register [MaxFrames];
+logic [31:0] threshold_register [MaxFrames];
+bit          frame_sets_threshold [MaxFrames];
 
 task automatic load_case(input string name, output int first_frame);
   string prefix;
   int frames;
+  int words;
   int bad;
   int rf_start;
   int result_start;
@@ -42,12 +45,14 @@
   int position;
   logic [69:0] beat;
   logic [31:0] word0;
+  bit low_score;
 
   prefix = {case_directory, "/", name};
   first_frame = frame_total;
 
-  // configuration
-  for (int i = 0; i < 2 * MaxFrames + 2; i++)
+  // configuration, with SCORE_THRESHOLD as a third word of each frame in
+  // the cases that set it
+  for (int i = 0; i < 3 * MaxFrames + 2; i++)
     config_memory[i] = ConfigEmpty;
   $readmemh({prefix, ".cfg.hex"}, config_memory);
   frames = int'(config_memory[0]);
@@ -55,7 +60,10 @@
     fail($sformatf("%s.cfg.hex: missing or bad frame count %h", prefix, config_memory[0]));
     return;
   end
-  if (config_memory[2 * frames] == ConfigEmpty || config_memory[2 * frames + 1] != ConfigEmpty)
+  words = 2;
+  if (config_memory[2 * frames + 1] != ConfigEmpty)
+    words = 3;
+  if (config_memory[words * frames] == ConfigEmpty || config_memory[words * frames + 1] != ConfigEmpty)
     fail($sformatf("%s.cfg.hex: length does not match %0d frames", prefix, frames));
 
   rf_start = rf_used;
@@ -65,14 +73,18 @@
   for (int f = 0; f < frames; f++) begin
     int frame = frame_total + f;
     frame_case[frame] = name;
-    frame_register[frame] = config_memory[1 + 2 * f];
-    weights_register[frame] = config_memory[2 + 2 * f];
+    frame_register[frame] = config_memory[1 + words * f];
+    weights_register[frame] = config_memory[2 + words * f];
+    frame_sets_threshold[frame] = (words == 3);
+    threshold_register[frame] = (words == 3) ? config_memory[3 + words * f] : '0;
     groups = int'(frame_register[frame][4:0]) + 1;
     kernels = int'(frame_register[frame][14:8]) + 1;
     if ((frame_register[frame] & ~32'h00007F1F) != 0 || kernels < 8)
       fail($sformatf("%s.cfg.hex: bad FRAME value %h", prefix, frame_register[frame]));
     if ((weights_register[frame] & ~32'h00000303) != 0)
       fail($sformatf("%s.cfg.hex: bad WEIGHTS value %h", prefix, weights_register[frame]));
+    if ((threshold_register[frame] & ~32'h00000FFF) != 0)
+      fail($sformatf("%s.cfg.hex: bad SCORE_THRESHOLD value %h", prefix, threshold_register[frame]));
     frame_groups[frame] = groups;
     frame_kernels[frame] = kernels;
     frame_beats[frame] = 40 * groups * (kernels + 3);
@@ -106,7 +118,7 @@
     end
   end
 
-  // expected results
+  // expected results, LOW_SCORE following the case's own thresholds
   for (int i = result_start; i <= result_start + result_count; i++)
     result_memory[i] = ResultEmpty;
   $readmemh({prefix, ".res.hex"}, result_memory, result_start);
@@ -117,7 +129,8 @@
     for (int n = 0; n < frame_results[f]; n++) begin
       word0 = result_memory[frame_result_base[f] + n][63:32];
       position = (int'(word0[31:25]) * frame_kernels[f]) + int'(word0[24:18]);
-      if (position != n || word0[13] || word0[12]) begin
+      low_score = word0[11:0] < threshold_register[f][11:0];
+      if (position != n || word0[13] || word0[12] != low_score) begin
         if (bad < 3)
           fail($sformatf("%s.res.hex: frame %0d result %0d has word 0 %h, or is missing",
                          prefix, f - frame_total, n, word0));
diff -ruN a/tb/ste_tb_core.svh b/tb/ste_tb_core.svh
--- a/tb/ste_tb_core.svh	2026-12-25 20:41:04.891456631 +0000
+++ b/tb/ste_tb_core.svh	2026-12-25 21:01:15.853696898 +0000
@@ -33,13 +33,16 @@
 int  sink_hold = 0;
 bit  sink_level = 1'b1;
 
-// result checker
+// result checker, with the SCORE_THRESHOLD each frame started with
 int  expected_frames [$];
+logic [11:0] expected_thresholds [$];
+logic [11:0] last_start_threshold = '0;
 int  head_received = 0;
 bit  word0_pending = 1'b0;
 logic [31:0] word0_value = '0;
 bit  result_seen [ResultDepth];
 int  results_total = 0;
+int  low_score_total = 0;
 int  results_since_reset = 0;
 int  frames_since_reset = 0;
 bit  format_error_expected = 1'b0;
@@ -64,6 +67,7 @@
 function automatic void flush_core();
   input_open = 1'b0;
   expected_frames.delete();
+  expected_thresholds.delete();
   head_received = 0;
   word0_pending = 1'b0;
   results_since_reset = 0;
@@ -79,6 +83,7 @@
   int index;
   bit last;
   logic [63:0] expected;
+  logic [11:0] minimum;
 
   results_total++;
   results_since_reset++;
@@ -87,6 +92,7 @@
     return;
   end
   frame = expected_frames[0];
+  minimum = expected_thresholds[0];
   line = int'(word0[31:25]);
   kernel = int'(word0[24:18]);
   if (line >= 4 * frame_groups[frame] || kernel >= frame_kernels[frame]) begin
@@ -102,6 +108,9 @@
   head_received++;
   last = (head_received == frame_results[frame]);
   expected = result_memory[index];
+  expected[44] = expected[43:32] < minimum;
+  if (word0[12])
+    low_score_total++;
   if ({word0 & ~32'h00002000, word1} != expected)
     fail($sformatf("frame %0d line %0d kernel %0d: got %h %h, expected %h %h",
                    frame, line, kernel, word0 & ~32'h00002000, word1, expected[63:32], expected[31:0]));
@@ -114,6 +123,7 @@
     frame_done_cycle.push_back(core_cycle);
     frame_done_index.push_back(frame);
     void'(expected_frames.pop_front());
+    void'(expected_thresholds.pop_front());
     head_received = 0;
     if (expected_frames.size() != 0)
       clear_seen(expected_frames[0]);
@@ -151,6 +161,11 @@
         if (!enable_model && core_cycle - enable_off_cycle > 6)
           fail($sformatf("frame %0d started while CONTROL.ENABLE is 0", dma_frame));
         expected_frames.push_back(dma_frame);
+        expected_thresholds.push_back(threshold_at_start());
+        last_start_threshold = threshold_at_start();
+        if (frame_sets_threshold[dma_frame] && threshold_at_start() != threshold_register[dma_frame][11:0])
+          fail($sformatf("frame %0d started with SCORE_THRESHOLD %h, its case gives %h",
+                         dma_frame, threshold_at_start(), threshold_register[dma_frame][11:0]));
         if (expected_frames.size() == 1) begin
           clear_seen(dma_frame);
           head_received = 0;
diff -ruN a/tb/ste_tb_tests.svh b/tb/ste_tb_tests.svh
--- a/tb/ste_tb_tests.svh	2026-12-25 20:41:04.891559133 +0000
+++ b/tb/ste_tb_tests.svh	2026-12-25 22:09:29.599150640 +0000
@@ -150,17 +150,20 @@
 endtask
 
 // frames of different sizes, one at full scale and one of weak echoes last,
-// then the stream stops
+// then the stream stops and the threshold case starts from idle
 task automatic test_frames();
   int first;
   int saturation_frame;
   int quiet_frame;
+  int threshold_frame;
   int frames[$];
   bit dropped;
+  int total;
 
   load_case("frames", first);
   load_case("saturation", saturation_frame);
   load_case("quiet", quiet_frame);
+  load_case("threshold", threshold_frame);
   frames_of_case(first, frames);
   frames.push_back(saturation_frame);
   frames.push_back(quiet_frame);
@@ -174,6 +177,20 @@
   if (frames_done != frames.size())
     fail($sformatf("%0d of %0d frames complete", frames_done, frames.size()));
   check_counters();
+
+  // The first SCORE_THRESHOLD goes in with no frame in progress, and each
+  // later one while the frame before it streams in, which keeps its own.
+  total = frames.size();
+  frames_of_case(threshold_frame, frames);
+  total += frames.size();
+  configure_frame(threshold_frame);
+  run_frames(frames, dropped);
+  if (dropped)
+    fail("threshold stream dropped");
+  wait_results();
+  if (frames_done != total)
+    fail($sformatf("%0d of %0d frames complete", frames_done, total));
+  check_counters();
 endtask
 
 // random DMA idle cycles and result backpressure, with a frame of weak
@@ -213,9 +230,14 @@
   int edges_frame;
   bit dropped;
   logic [31:0] data;
+  logic [31:0] expected;
   logic [1:0] response;
   bit done;
-  logic [11:0] unmapped [6];
+  logic [11:0] unmapped [11];
+  int same_before;
+  int old_value;
+  int new_value;
+  int start_edges;
 
   load_case("short", short_frame);
   load_case("edges", edges_frame);
@@ -228,9 +250,16 @@
   expect_register(AddressWeights, WeightsReset);
   expect_register(AddressStatus, 32'h0);
   expect_register(AddressResults, 32'h0);
+  axi_read(AddressThreshold, data, response, done);
+  if (!done || response !== Okay || data !== 32'h0)
+    fail($sformatf("read of SCORE_THRESHOLD after reset: done %b, %h, rresp %b", done, data, response));
+  axi_write(AddressThreshold, 32'h0, 4'hF, Together, 0, response, done);
+  if (!done || response !== Okay)
+    fail($sformatf("write of SCORE_THRESHOLD: done %b, bresp %b", done, response));
 
   // unmapped addresses read 0, ignore writes and answer SLVERR
-  unmapped = '{12'h018, 12'h01C, 12'h040, 12'h400, 12'h800, 12'hFFC};
+  unmapped = '{12'h01C, 12'h01A, 12'h020, 12'h040, 12'h400, 12'h800, 12'hFFC,
+               12'h804, 12'h028, 12'h00E, 12'h038};
   foreach (unmapped[i]) begin
     axi_read(unmapped[i], data, response, done);
     if (!done || response !== SlaveError || data !== 32'h0)
@@ -238,10 +267,23 @@
     axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, Together, 0, response, done);
     if (!done || response !== SlaveError)
       fail($sformatf("write of unmapped %h: done %b, bresp %b", unmapped[i], done, response));
+
+    // An address that waits for its data is decoded as it arrives, and one
+    // that meets its data is decoded then, so both orders are tried. The
+    // value differs from the reset value in every field, and the last four
+    // addresses decode to the indexes of CONTROL, FRAME, WEIGHTS and
+    // SCORE_THRESHOLD.
+    for (int order = AddressFirst; order <= DataFirst; order++) begin
+      axi_write(unmapped[i], 32'h00000A05, 4'hF, order, 2, response, done);
+      if (!done || response !== SlaveError)
+        fail($sformatf("write of unmapped %h, %s first: done %b, bresp %b", unmapped[i],
+                       (order == AddressFirst) ? "address" : "data", done, response));
+    end
   end
   expect_register(AddressControl, 32'h0);
   expect_register(AddressFrame, FrameReset);
   expect_register(AddressWeights, WeightsReset);
+  expect_register(AddressThreshold, 32'h0);
 
   // read-only registers ignore writes
   write_register(AddressId, 32'h0);
@@ -258,6 +300,8 @@
   expect_register(AddressWeights, 32'h00000303);
   write_register(AddressControl, 32'hFFFFFFFE);
   expect_register(AddressControl, 32'h0);
+  write_register(AddressThreshold, 32'hFFFFFFFF);
+  expect_register(AddressThreshold, 32'h00000FFF);
 
   // byte strobes
   write_register(AddressFrame, 32'h00000A05, 4'b0001);
@@ -275,6 +319,21 @@
   write_register(AddressControl, 32'h00000001, 4'b0000);
   expect_register(AddressControl, 32'h0);
 
+  // SCORE_THRESHOLD under all 16 strobe patterns. Each write flips every
+  // bit, so a byte that is written when it should not be, or not written
+  // when it should be, shows up; the reserved bits are written as ones.
+  write_register(AddressThreshold, 32'h000005A3);
+  expected = 32'h000005A3;
+  for (int strobe = 0; strobe < 16; strobe++) begin
+    data = ~expected;
+    write_register(AddressThreshold, data, 4'(strobe));
+    if (strobe[0])
+      expected[7:0] = data[7:0];
+    if (strobe[1])
+      expected[11:8] = data[11:8];
+    expect_register(AddressThreshold, expected);
+  end
+
   // KERNELS_M1 below 7 stores 7
   for (int value = 0; value <= 9; value++) begin
     write_register(AddressFrame, 32'(value) << 8, 4'b0010);
@@ -294,6 +353,10 @@
   expect_register(AddressWeights, 32'h00000302);
   write_register(AddressWeights, 32'h00000001, 4'hF, DataFirst, 4);
   expect_register(AddressWeights, 32'h00000001);
+  write_register(AddressThreshold, 32'h00000123, 4'hF, AddressFirst, 2);
+  expect_register(AddressThreshold, 32'h00000123);
+  write_register(AddressThreshold, 32'h00000EDC, 4'hF, DataFirst, 3);
+  expect_register(AddressThreshold, 32'h00000EDC);
 
   // a read and a write of one register together; the monitor knows which
   // value each read must return from the cycles in which both were taken
@@ -310,9 +373,26 @@
   end
   if (same_cycle_count == 0)
     fail("no read was taken in the cycle of a write to the same register");
-  $display("reads taken with a write of the same register: %0d", same_cycle_count);
-
-  // a frame during which FRAME and WEIGHTS change: stored at once, used next
+  same_before = same_cycle_count;
+  for (int lead = 0; lead < 4; lead++) begin
+    for (int order = Together; order <= DataFirst; order++) begin
+      fork
+        write_register(AddressThreshold, 32'(12'h9C3 ^ (lead * 12'h111 + order * 12'h208)), 4'hF, order, 1);
+        begin
+          repeat (lead) @(posedge clk_axi);
+          read_register(AddressThreshold, data);
+        end
+      join
+    end
+  end
+  if (same_cycle_count == same_before)
+    fail("no read of SCORE_THRESHOLD was taken in the cycle of a write to it");
+  $display("reads taken with a write of the same register: %0d, %0d of them SCORE_THRESHOLD",
+           same_cycle_count, same_cycle_count - same_before);
+
+  // a frame during which FRAME, WEIGHTS and SCORE_THRESHOLD change: stored
+  // at once, used next
+  write_register(AddressThreshold, 32'h0);
   enable_frames(short_frame);
   fork
     begin
@@ -326,8 +406,10 @@
         @(posedge clk_core);
       write_register(AddressFrame, FrameReset);
       write_register(AddressWeights, 32'h00000303);
+      write_register(AddressThreshold, 32'h000002A5);
       expect_register(AddressFrame, FrameReset);
       expect_register(AddressWeights, 32'h00000303);
+      expect_register(AddressThreshold, 32'h000002A5);
       expect_register(AddressStatus, 32'h1, 32'h1);
       configure_frame(edges_frame);
     end
@@ -358,6 +440,35 @@
   join
   wait_results();
   check_counters();
+
+  // SCORE_THRESHOLD written a few cycles before, at and after a frame's first
+  // beat. The write takes effect at the fourth core edge after the fork, and
+  // the first beat is taken at edge offset + 1.
+  configure_frame(short_frame);
+  old_value = 0;
+  new_value = 0;
+  start_edges = threshold_start_edges;
+  for (int offset = 0; offset < 8; offset++) begin
+    write_register(AddressThreshold, 32'h000001A5);
+    @(posedge clk_axi);
+    fork
+      write_register(AddressThreshold, 32'h0000065A);
+      begin
+        wait_core(offset);
+        stream_frame(short_frame, -1, NoCorruption, dropped);
+      end
+    join
+    if (last_start_threshold == 12'h1A5)
+      old_value++;
+    else if (last_start_threshold == 12'h65A)
+      new_value++;
+    wait_results();
+  end
+  $display("SCORE_THRESHOLD written around a first beat: %0d frames with the old value, %0d with the new, %0d at the same edge",
+           old_value, new_value, threshold_start_edges - start_edges);
+  if (old_value == 0 || new_value == 0 || threshold_start_edges == start_edges)
+    fail("the sweep of SCORE_THRESHOLD writes over a frame start missed an outcome");
+  check_counters();
 endtask
 
 // core reset alone in mid-traffic
@@ -423,6 +534,7 @@
   load_case("workload", first);
   axi_random_ready = 1'b1;
   start_up();
+  write_register(AddressThreshold, 32'h000002C0);
   enable_frames(first);
   fork
     begin
@@ -449,6 +561,7 @@
       expect_register(AddressControl, 32'h0);
       expect_register(AddressFrame, FrameReset);
       expect_register(AddressWeights, WeightsReset);
+      expect_register(AddressThreshold, 32'h0);
 
       while (frames_done < 1)
         @(posedge clk_core);
@@ -777,7 +890,7 @@
   logic [11:0] addresses [4];
   logic [31:0] expected [4];
 
-  addresses = '{AddressId, 12'h018, AddressId, 12'h018};
+  addresses = '{AddressId, 12'h01C, AddressId, 12'h01C};
   expected = '{IdValue, 32'h0, IdValue, 32'h0};
   foreach (addresses[i]) begin
     @(posedge clk_axi);
@@ -829,16 +942,21 @@
 endtask
 
 // short frames queue up behind a stopped result stream, then drain; STATUS
-// is read all the while
+// is read all the while. Then a two-group frame is held up in its first group.
 task automatic test_backlog();
   int short_frame;
+  int workload_frame;
+  int quiet_frame;
   int frames[$];
   bit dropped;
   int queued;
   int beats_seen;
+  int results_before;
   longint stalled_since;
 
   load_case("short", short_frame);
+  load_case("workload", workload_frame);
+  load_case("quiet", quiet_frame);
   repeat (10)
     frames.push_back(short_frame);
   sink_ready_percent = 0;
@@ -870,6 +988,32 @@
     fail("stream dropped");
   wait_results();
   check_counters();
+
+  // A two-group frame whose first group is held up by the result stream,
+  // then the frame of weak echoes. During the hold the skew bank of line 3
+  // fills one vector further than that of line 2, and the partitions keep
+  // that lead into the next frame. There the last line 3 job reads the last
+  // vector of line 2, which arrives well after its own, and must wait for
+  // it. The banks take about 2000 cycles to fill, hence the hold of 4000.
+  frames.delete();
+  frames.push_back(workload_frame);
+  frames.push_back(quiet_frame);
+  configure_frame(workload_frame);
+  results_before = results_total;
+  fork
+    run_frames(frames, dropped);
+    begin
+      while (results_total == results_before)
+        @(posedge clk_core);
+      sink_ready_percent = 0;
+      wait_core(4000);
+      sink_ready_percent = 100;
+    end
+  join
+  if (dropped)
+    fail("stream dropped");
+  wait_results();
+  check_counters();
 endtask
 
 // end of every run
@@ -883,8 +1027,8 @@
     fail("a reset never took effect");
   if (bus_checked < 50)
     fail($sformatf("rfbus_out checked on %0d edges only", bus_checked));
-  $display("%0d beats, %0d results, %0d frames, %0d AXI transfers, rfbus_out checked on %0d edges, %0d core cycles",
-           beats_accepted, results_total, frames_done, axi_transfers, bus_checked, core_cycle);
+  $display("%0d beats, %0d results (%0d with LOW_SCORE), %0d frames, %0d AXI transfers, rfbus_out checked on %0d edges, %0d core cycles",
+           beats_accepted, results_total, low_score_total, frames_done, axi_transfers, bus_checked, core_cycle);
   if (error_count != 0)
     $display("BENCH FAIL: %0d errors", error_count);
   else
