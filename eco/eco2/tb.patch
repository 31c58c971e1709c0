diff -ruN a/tb/ste_tb.sv b/tb/ste_tb.sv
--- a/tb/ste_tb.sv
+++ b/tb/ste_tb.sv
@@ -197,6 +197,7 @@
       "reset_sweep": test_reset_sweep();
       "format":      test_format();
       "backlog":     test_backlog();
+      "result_stall": test_result_stall();
       default:       fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tb/ste_tb_axi.svh b/tb/ste_tb_axi.svh
--- a/tb/ste_tb_axi.svh
+++ b/tb/ste_tb_axi.svh
@@ -8,7 +8,7 @@
 localparam logic [11:0] AddressResults = 12'h014;
 localparam logic [11:0] AddressThreshold = 12'h018;
 
-localparam logic [31:0] IdValue = 32'h53544502;
+localparam logic [31:0] IdValue = 32'h53544503;
 localparam logic [31:0] FrameReset = 32'h00007F1F;
 localparam logic [31:0] WeightsReset = 32'h00000102;
 
@@ -53,6 +53,8 @@
 logic [31:0] read_expected = '0;
 bit  read_known = 1'b0;
 logic [1:0] read_response = Okay;
+int  read_stall_state = StallUnknown;
+longint read_taken_cycle = 0;
 bit  b_hold = 1'b0;
 logic [1:0] b_hold_response = Okay;
 bit  r_hold = 1'b0;
@@ -196,8 +198,12 @@
           fail($sformatf("read of %h: rresp %b, expected %b", read_address, axi_rresp, read_response));
         if (read_known && axi_rdata !== read_expected)
           fail($sformatf("read of %h: %h, expected %h", read_address, axi_rdata, read_expected));
-        if (read_address == AddressStatus && (axi_rdata & 32'h0000FFFC) != 0)
+        if (read_address == AddressStatus && (axi_rdata & 32'h0000FFF8) != 0)
           fail($sformatf("STATUS reserved bits set: %h", axi_rdata));
+        if (read_address == AddressStatus && read_stall_state != StallUnknown &&
+            axi_rdata[2] !== (read_stall_state == StallSet))
+          fail($sformatf("STATUS %h: RESULT_STALL should be %0d, longest hold-up %0d cycles",
+                         axi_rdata, read_stall_state == StallSet, holdup_longest));
         if ($isunknown(axi_rdata))
           fail($sformatf("read of %h: unknown bits %h", read_address, axi_rdata));
         read_open = 1'b0;
@@ -212,6 +218,9 @@
         fail("read address taken while a read is open");
       read_open = 1'b1;
       read_address = axi_araddr;
+      // a read at the first edge of the core reset still sees the old flag
+      read_stall_state = core_in_reset ? StallUnknown : stall_state;
+      read_taken_cycle = core_cycle;
       read_known = model_read(axi_araddr, read_expected);
       read_response = mapped(axi_araddr) ? Okay : SlaveError;
       if (axi_awvalid && axi_awready === 1'b1 && axi_wvalid && axi_wready === 1'b1 &&
@@ -319,8 +328,12 @@
       return;
     end
   end while (axi_arready !== 1'b1);
+
+  // The address moves on once taken, as a master may move it, to one of the
+  // other kind, so that a response that follows it shows.
   to_drive_point();
   axi_arvalid = 1'b0;
+  axi_araddr = mapped(address) ? 12'hFFC : AddressId;
   while (!(axi_rvalid === 1'b1 && axi_rready)) begin
     @(posedge clk_axi);
     if (axi_aresetn !== 1'b1)
@@ -382,10 +395,11 @@
   write_register(AddressControl, 32'h1);
 endtask
 
-// STATUS and RESULTS once the core is idle
+// STATUS and RESULTS once the core is idle. RESULT_STALL is left out where
+// the bench cannot tell it, after a hold-up longer than HoldupNeverStalls.
 task automatic check_counters();
   logic [31:0] expected;
-  expected = {16'(frames_since_reset), 14'h0, format_error_expected, 1'b0};
-  expect_register(AddressStatus, expected);
+  expected = {16'(frames_since_reset), 13'h0, stall_state == StallSet, format_error_expected, 1'b0};
+  expect_register(AddressStatus, expected, (stall_state == StallUnknown) ? 32'hFFFFFFFB : 32'hFFFFFFFF);
   expect_register(AddressResults, 32'(results_since_reset));
 endtask
diff -ruN a/tb/ste_tb_cases.svh b/tb/ste_tb_cases.svh
--- a/tb/ste_tb_cases.svh
+++ b/tb/ste_tb_cases.svh
@@ -30,6 +30,7 @@
 logic [31:0] weights_register [MaxFrames];
 logic [31:0] threshold_register [MaxFrames];
 bit          frame_sets_threshold [MaxFrames];
+bit          frame_modelled [MaxFrames];
 
 task automatic load_case(input string name, output int first_frame);
   string prefix;
@@ -76,6 +77,7 @@
     frame_register[frame] = config_memory[1 + words * f];
     weights_register[frame] = config_memory[2 + words * f];
     frame_sets_threshold[frame] = (words == 3);
+    frame_modelled[frame] = 1'b1;
     threshold_register[frame] = (words == 3) ? config_memory[3 + words * f] : '0;
     groups = int'(frame_register[frame][4:0]) + 1;
     kernels = int'(frame_register[frame][14:8]) + 1;
@@ -144,3 +146,38 @@
   results_used += result_count;
   $display("case %s: %0d frames, %0d beats, %0d results", name, frames, rf_count, result_count);
 endtask
+
+// A frame of random samples in the stream order, which the model has not
+// seen. Its results are checked for their place, count, FRAME_END and
+// LOW_SCORE only.
+task automatic make_random_frame(input int groups, input int kernels, output int frame);
+  int beats;
+
+  frame = frame_total;
+  beats = 40 * groups * (kernels + 3);
+  if (frame_total >= MaxFrames || rf_used + beats + 1 > RfDepth ||
+      results_used + 4 * groups * kernels + 1 > ResultDepth) begin
+    fail("no room for a random frame in the bench's memories");
+    return;
+  end
+  frame_case[frame] = "random";
+  frame_groups[frame] = groups;
+  frame_kernels[frame] = kernels;
+  frame_beats[frame] = beats;
+  frame_results[frame] = 4 * groups * kernels;
+  frame_rf_base[frame] = rf_used;
+  frame_result_base[frame] = results_used;
+  frame_register[frame] = {17'h0, 7'(kernels - 1), 3'h0, 5'(groups - 1)};
+  weights_register[frame] = 32'h00000102;
+  threshold_register[frame] = '0;
+  frame_sets_threshold[frame] = 1'b0;
+  frame_modelled[frame] = 1'b0;
+  for (int n = 0; n < beats; n++)
+    rf_memory[rf_used + n] = {n == beats - 1, n == 0, 4'((n % 40) / 4),
+                              4'h0, 12'($urandom), 4'h0, 12'($urandom),
+                              4'h0, 12'($urandom), 4'h0, 12'($urandom)};
+  frame_total++;
+  rf_used += beats;
+  results_used += frame_results[frame];
+  $display("random frame: %0d groups, %0d kernels, %0d beats", groups, kernels, beats);
+endtask
diff -ruN a/tb/ste_tb_core.svh b/tb/ste_tb_core.svh
--- a/tb/ste_tb_core.svh
+++ b/tb/ste_tb_core.svh
@@ -33,6 +33,36 @@
 int  sink_hold = 0;
 bit  sink_level = 1'b1;
 
+// A hold-up ordered by a test: res_ready low from the word after the next one
+// taken with res_last at holdup_after_last, for holdup_length cycles with a
+// word waiting
+bit  holdup_armed = 1'b0;
+bit  holdup_after_last = 1'b0;
+int  holdup_length = 0;
+int  holdup_left = 0;
+
+// Hold-ups seen on the result port: cycles with res_valid high and res_ready
+// low in a row. The bound below holds for a hold-up that begins on a result
+// whose predecessor left without waiting, which holdup_counted tells. Results
+// are numbered from the core reset as results_since_reset counts them.
+int  holdup_cycles = 0;
+int  holdup_longest = 0;
+longint holdup_start_cycle = 0;
+bit  holdup_counted = 1'b0;
+int  held_result = -2;
+
+// STATUS.RESULT_STALL as far as the bench can tell. It is clear after the
+// core reset and stays clear while every hold-up is counted and no longer
+// than HoldupNeverStalls. After any other the bench knows it only where a
+// test says so. Both bounds are those of the interface specification,
+// section Configuration registers, at eight lanes.
+localparam int StallClear = 0;
+localparam int StallUnknown = 1;
+localparam int StallSet = 2;
+localparam int HoldupNeverStalls = 17;
+localparam int HoldupAlwaysStalls = 250;
+int  stall_state = StallClear;
+
 // result checker, with the SCORE_THRESHOLD each frame started with
 int  expected_frames [$];
 logic [11:0] expected_thresholds [$];
@@ -74,6 +104,12 @@
   frames_since_reset = 0;
   format_error_expected = 1'b0;
   result_hold = 1'b0;
+  holdup_armed = 1'b0;
+  holdup_left = 0;
+  holdup_cycles = 0;
+  holdup_longest = 0;
+  held_result = -2;
+  stall_state = StallClear;
 endfunction
 
 function automatic void take_result(input logic [31:0] word0, input logic [31:0] word1);
@@ -111,7 +147,11 @@
   expected[44] = expected[43:32] < minimum;
   if (word0[12])
     low_score_total++;
-  if ({word0 & ~32'h00002000, word1} != expected)
+  if (!frame_modelled[frame]) begin
+    if (word0[12] != (word0[11:0] < minimum))
+      fail($sformatf("frame %0d line %0d kernel %0d: LOW_SCORE %b with score %h and threshold %h",
+                     frame, line, kernel, word0[12], word0[11:0], minimum));
+  end else if ({word0 & ~32'h00002000, word1} != expected)
     fail($sformatf("frame %0d line %0d kernel %0d: got %h %h, expected %h %h",
                    frame, line, kernel, word0 & ~32'h00002000, word1, expected[63:32], expected[31:0]));
   if (word0[13] != last)
@@ -186,6 +226,22 @@
     result_hold_data = res_data;
     result_hold_last = res_last;
 
+    // hold-ups
+    if (result_hold) begin
+      if (holdup_cycles == 0) begin
+        holdup_start_cycle = core_cycle;
+        holdup_counted = held_result < results_since_reset - 1;
+      end
+      holdup_cycles++;
+      held_result = results_since_reset;
+    end else
+      holdup_cycles = 0;
+    if (holdup_cycles > holdup_longest)
+      holdup_longest = holdup_cycles;
+    if (stall_state == StallClear && holdup_cycles != 0 &&
+        (holdup_cycles > HoldupNeverStalls || !holdup_counted))
+      stall_state = StallUnknown;
+
     if (res_valid === 1'b1 && res_ready) begin
       last_progress_cycle = core_cycle;
       if (!word0_pending) begin
@@ -206,9 +262,18 @@
   core_window_last = core_in_reset;
 end
 
-// result sink: ready in bursts of random length
+// result sink: ready in bursts of random length, or low for a hold-up
 always @(posedge clk_core) begin
-  if (sink_ready_percent >= 100) begin
+  if (holdup_armed && res_valid === 1'b1 && res_ready && res_last == holdup_after_last) begin
+    holdup_armed = 1'b0;
+    holdup_left = holdup_length;
+  end
+  if (holdup_left > 0 && res_valid === 1'b1 && !res_ready)
+    holdup_left--;
+
+  if (holdup_left > 0) begin
+    res_ready <= 1'b0;
+  end else if (sink_ready_percent >= 100) begin
     res_ready <= 1'b1;
   end else begin
     if (sink_hold <= 0) begin
@@ -278,6 +343,21 @@
   dma_corrupt = 1'b0;
 endtask
 
+// A hold-up of exactly the given length on one word of the given result,
+// which must not have started to leave
+task automatic hold_result(input int result, input bit second_word, input int cycles);
+  while (results_since_reset < (second_word ? result : result - 1))
+    @(posedge clk_core);
+  to_drive_point();
+  holdup_length = cycles;
+  holdup_after_last = !second_word;
+  holdup_armed = 1'b1;
+  while (holdup_armed || holdup_left > 0)
+    @(posedge clk_core);
+  if (held_result != result)
+    fail($sformatf("hold-up meant for result %0d fell on result %0d", result, held_result));
+endtask
+
 task automatic wait_core(input int cycles);
   repeat (cycles) @(posedge clk_core);
 endtask
diff -ruN a/tb/ste_tb_tests.svh b/tb/ste_tb_tests.svh
--- a/tb/ste_tb_tests.svh
+++ b/tb/ste_tb_tests.svh
@@ -156,6 +156,7 @@
   int saturation_frame;
   int quiet_frame;
   int threshold_frame;
+  int large_frame;
   int frames[$];
   bit dropped;
   int total;
@@ -191,6 +192,11 @@
   if (frames_done != total)
     fail($sformatf("%0d of %0d frames complete", frames_done, total));
   check_counters();
+
+  // a frame of 64 kernels, the first size that needs bit 6 of the counts
+  make_random_frame(1, 64, large_frame);
+  run_one(large_frame);
+  check_counters();
 endtask
 
 // random DMA idle cycles and result backpressure, with a frame of weak
@@ -979,6 +985,10 @@
       $display("%0d frames in flight with the result stream stopped, %0d beats in", queued, beats_accepted);
       if (queued == 0 || frames_done != 0)
         fail("the input stalled with no frame held up by the result stream");
+
+      // An input stopped this long behind held results means that the
+      // fusion has its vectors and waits for a result credit alone.
+      stall_state = StallSet;
       sink_ready_percent = 100;
       while (frames_started < frames.size() || expected_frames.size() != 0)
         check_status_busy();
@@ -1016,6 +1026,218 @@
   check_counters();
 endtask
 
+// A core reset with the result stream stopped, then a frame from the first
+// cycle after it, which runs until the next core reset drops it. The frame
+// left from the last call stops at the reset, and the next starts a fixed
+// time after the release so that every call runs alike.
+task automatic held_frame_after_reset(input int frame, input int shift, output longint released);
+  sink_ready_percent = 0;
+  @(posedge clk_axi);
+  wait_core(shift);
+  fork
+    begin
+      pulse_core_reset(4);
+      released = core_cycle;
+    end
+    while (!background_done)
+      @(posedge clk_core);
+  join
+  while (core_cycle < released + 3)
+    @(posedge clk_core);
+  background_frame(frame);
+endtask
+
+// A STATUS read, with the cycle that took it and RESULT_STALL
+task automatic read_stall_flag(input longint released, output int cycle, output bit value);
+  logic [31:0] data;
+  read_register(AddressStatus, data);
+  cycle = int'(read_taken_cycle - released);
+  value = data[2];
+endtask
+
+// RESULT_STALL under hold-ups of the result stream at both bounds, across
+// the AXI and core resets, and read around the edge that sets it
+task automatic test_result_stall();
+  int first;
+  int short_frame;
+  int frames[$];
+  int restart[$];
+  bit dropped;
+  int group_end;
+  int holdup_frames [4] = '{1, 2, 3, 5};
+  int holdup_parity [4] = '{0, 1, 1, 0};
+  int holdups;
+  int results_before;
+  longint released;
+  int cycle;
+  bit value;
+  int holdup_offset;
+  int set_edge;
+  int parity;
+  int reads[$];
+  int values[$];
+  string seen;
+
+  load_case("workload", first);
+  load_case("short", short_frame);
+  start_up();
+  expect_register(AddressStatus, 32'h0);
+
+  // Eight workload frames back to back, of 128 results each. Once the first
+  // is out, hold-ups of the never-set length fall on every other result of
+  // four frames, on word 0 of the even and odd results and then on word 1 of
+  // the odd and even ones, so that each word of each result of a frame is
+  // held once and the result before a held one never is. The last result of
+  // a frame's first group (line 2 of kernel K - 1, since line 3 is fused in
+  // the next group) needs the longest hold-up to set the flag. One cycle
+  // less than the always-set length leaves it clear there, in the frame
+  // before the last word 1 pass, and the always-set length sets it in the
+  // frame after.
+  for (int pass = 0; pass < 2; pass++)
+    for (int f = first; f < first + 4; f++)
+      frames.push_back(f);
+  group_end = 3 * frame_kernels[first] - 1;
+  enable_frames(first);
+  holdups = 0;
+  fork
+    run_frames(frames, dropped);
+    begin
+      foreach (holdup_frames[pass]) begin
+        if (pass == 3) begin
+          hold_result(128 * 4 + group_end, 1'b0, HoldupAlwaysStalls - 1);
+          wait_core(8);
+          expect_register(AddressStatus, 32'h0, 32'h4);
+        end
+        for (int result = 128 * holdup_frames[pass] + holdup_parity[pass];
+             result < 128 * (holdup_frames[pass] + 1); result += 2) begin
+          hold_result(result, pass >= 2, HoldupNeverStalls);
+          holdups++;
+        end
+        expect_register(AddressStatus, 32'h0, 32'h4);
+      end
+
+      hold_result(128 * 6 + group_end, 1'b0, HoldupAlwaysStalls);
+      wait_core(8);
+      stall_state = StallSet;
+      expect_register(AddressStatus, 32'h4, 32'h4);
+    end
+  join
+  if (dropped)
+    fail("stream dropped");
+  $display("%0d hold-ups of %0d cycles, then %0d and %0d cycles on result %0d of a frame",
+           holdups, HoldupNeverStalls, HoldupAlwaysStalls - 1, HoldupAlwaysStalls, group_end);
+  wait_results();
+  check_counters();
+
+  // The core reset alone halfway through frame 1 clears the flag. The stream
+  // starts again with the frame configured last, and a long hold-up halfway
+  // through the frame after it sets the flag again.
+  frames = frames[0:3];
+  configure_frame(first);
+  results_before = results_since_reset;
+  fork
+    run_frames(frames, dropped);
+    begin
+      while (results_since_reset < results_before + 128 + 64)
+        @(posedge clk_core);
+      $display("core reset at cycle %0d, result %0d of frame 1", core_cycle, head_received);
+      pulse_core_reset(4);
+    end
+  join
+  if (!dropped)
+    fail("the stream went on through the core reset");
+  for (int f = last_configured; f < first + 4; f++)
+    restart.push_back(f);
+  for (int f = first; restart.size() < 3; f++)
+    restart.push_back(f);
+  fork
+    run_frames(restart, dropped);
+    begin
+      expect_register(AddressStatus, 32'h0, 32'hFFFFFFFE);
+      hold_result(frame_results[restart[0]] + frame_results[restart[1]] / 2, 1'b1, 1000);
+      wait_core(8);
+      stall_state = StallSet;
+      expect_register(AddressStatus, 32'h4, 32'h4);
+    end
+  join
+  if (dropped)
+    fail("stream dropped after the core reset");
+  wait_results();
+  check_counters();
+
+  // the AXI reset alone keeps it
+  pulse_axi_reset(4);
+  expect_register(AddressId, IdValue);
+  expect_register(AddressControl, 32'h0);
+  check_counters();
+
+  // The short frame after a core reset with res_ready low from the first
+  // cycle after it. The hold-up begins on the first word, and the flag is
+  // set at the end of its 20th cycle, so a read taken at the edge that ends
+  // that cycle still gives 0 and one taken at the next edge gives 1. Reads
+  // one after another come first.
+  enable_frames(short_frame);
+  background_done = 1'b1;
+  held_frame_after_reset(short_frame, 0, released);
+  do begin
+    read_stall_flag(released, cycle, value);
+    reads.push_back(cycle);
+    values.push_back(value);
+  end while (!value && core_cycle - released < 4000);
+  if (!value || held_result < 0) begin
+    fail("the flag did not set with res_ready low from the core reset on");
+    return;
+  end
+  holdup_offset = int'(holdup_start_cycle - released);
+  set_edge = holdup_offset + 19;
+  parity = reads[0] % 2;
+  $display("hold-up from cycle %0d after the release, %0d reads, the last of 0 at cycle %0d and the first of 1 at %0d",
+           holdup_offset, reads.size(), reads[reads.size() - 2], reads[reads.size() - 1]);
+  foreach (reads[i])
+    if (values[i] != (reads[i] > set_edge))
+      fail($sformatf("STATUS read at cycle %0d after the release gave RESULT_STALL %0d, set at the edge of cycle %0d",
+                     reads[i], values[i], set_edge));
+
+  // Then one read at each cycle from six before that edge to five after,
+  // the core reset moved by a cycle against clk_axi for the odd ones
+  for (int offset = set_edge - 6; offset <= set_edge + 5; offset++) begin
+    held_frame_after_reset(short_frame, (offset % 2 == parity) ? 0 : 1, released);
+    while (core_cycle < released + offset - 3)
+      @(posedge clk_core);
+    to_drive_point();
+    read_stall_flag(released, cycle, value);
+    holdup_offset = int'(holdup_start_cycle - released);
+    if (cycle != offset || held_result < 0 || holdup_offset + 19 != set_edge)
+      fail($sformatf("STATUS read at cycle %0d and hold-up from cycle %0d after the release, meant %0d and %0d",
+                     cycle, holdup_offset, offset, set_edge - 19));
+    else if (value != (offset > set_edge))
+      fail($sformatf("STATUS read at cycle %0d after the release gave RESULT_STALL %0d, set at the edge of cycle %0d",
+                     offset, value, set_edge));
+    seen = {seen, value ? "1" : "0"};
+  end
+  $display("one read at each cycle from %0d to %0d after the release: %s", set_edge - 6, set_edge + 5, seen);
+
+  // Once more with the AXI logic in reset from the frame's first beat until
+  // well after the set: the stall still sets the flag, and the first read
+  // after the AXI reset shows it.
+  held_frame_after_reset(short_frame, 0, released);
+  while (expected_frames.size() == 0)
+    @(posedge clk_core);
+  pulse_axi_reset(int'(released + set_edge + 100 - core_cycle) / 2);
+  if (held_result < 0 || core_cycle < released + set_edge)
+    fail("the AXI reset ended before the flag was set");
+  expect_register(AddressStatus, 32'h4, 32'h4);
+
+  // the frame left over is dropped by a last core reset
+  sink_ready_percent = 100;
+  @(posedge clk_core);
+  pulse_core_reset(4);
+  while (!background_done)
+    @(posedge clk_core);
+  wait_core(8);
+  check_counters();
+endtask
+
 // end of every run
 task automatic finish_run();
   wait_core(300);
