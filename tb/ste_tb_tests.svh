// Test sequences

localparam logic [69:0] FlipTag   = 70'h3 << 64;
localparam logic [69:0] FlipFirst = 70'h1 << 68;
localparam logic [69:0] FlipLast  = 70'h1 << 69;

// never written, so it shows the start state of the simulator's variables
logic [63:0] start_probe;

longint frame_done_time [$];
bit background_done = 1'b0;

// All three resets from time 0 at their minimum length, then a read in the
// first cycle after the AXI reset ends
task automatic start_up();
  fork
    begin
      repeat (4) @(posedge clk_core);
      to_drive_point();
      rst_core_n = 1'b1;
    end
    begin
      repeat (4) @(posedge clk_axi);
      to_drive_point();
      axi_aresetn = 1'b1;
    end
    begin
      repeat (4) @(posedge clk_rfbus);
      @(negedge clk_rfbus);
      rst_rfbus_n = 1'b1;
    end
  join
  expect_register(AddressId, IdValue);
endtask

// Frames back to back. The next frame's configuration is written as soon as
// the current frame has started, and the DMA waits for that write only.
task automatic run_frames(input int frames[$], output bit dropped);
  int configured;
  bit stream_over;
  int started_before;

  configured = 0;
  stream_over = 1'b0;
  started_before = frames_started;
  dropped = 1'b0;
  fork
    begin
      for (int j = 1; j < frames.size(); j++) begin
        while (frames_started < started_before + j && !stream_over)
          @(posedge clk_core);
        if (stream_over)
          break;
        configure_frame(frames[j]);
        configured = j;
      end
    end
    begin
      for (int j = 0; j < frames.size(); j++) begin
        while (configured < j)
          @(posedge clk_core);
        stream_frame(frames[j], -1, NoCorruption, dropped);
        if (dropped)
          break;
      end
      stream_over = 1'b1;
    end
  join
endtask

task automatic run_one(input int frame, input int bad_beat = -1, input logic [69:0] bad_flip = NoCorruption);
  bit dropped;
  configure_frame(frame);
  stream_frame(frame, bad_beat, bad_flip, dropped);
  if (dropped)
    fail($sformatf("frame %0d dropped with no core reset", frame));
  wait_results();
endtask

task automatic background_frame(input int frame);
  background_done = 1'b0;
  fork
    begin
      bit dropped;
      stream_frame(frame, -1, NoCorruption, dropped);
      background_done = 1'b1;
    end
  join_none
endtask

task automatic frames_of_case(input int first, output int frames[$]);
  frames.delete();
  for (int f = first; f < frame_total && frame_case[f] == frame_case[first]; f++)
    frames.push_back(f);
endtask

function automatic void note_frame_times();
  while (frame_done_time.size() < frame_done_cycle.size())
    frame_done_time.push_back(longint'($realtime));
endfunction

always @(posedge clk_core)
  note_frame_times();

// workload: back-to-back frames, DMA never idle, results never held
task automatic test_workload();
  int first;
  int frames[$];
  bit dropped;
  longint span;
  int kernels;
  int cycles_per_kernel;
  int lanes;
  int kernel_limit;

  // The limit follows the lane count: one kernel every 8 ceil(64 / L) cycles
  if (!$value$plusargs("lanes=%d", lanes))
    lanes = 8;
  kernel_limit = 8 * ((64 + lanes - 1) / lanes);
  $display("lag lanes %0d, kernel_cycles limit %0d", lanes, kernel_limit);

  load_case("workload", first);
  frames_of_case(first, frames);
  start_up();
  enable_frames(first);
  run_frames(frames, dropped);
  if (dropped)
    fail("workload stream dropped");
  wait_results();
  check_counters();

  if (frame_done_cycle.size() < 2) begin
    fail("kernel_cycles needs two frames or more");
    return;
  end
  span = frame_done_cycle[frame_done_cycle.size() - 1] - frame_done_cycle[0];
  kernels = 0;
  for (int j = 1; j < frame_done_index.size(); j++)
    kernels += frame_results[frame_done_index[j]];
  cycles_per_kernel = int'((span + longint'(kernels / 2)) / longint'(kernels));
  for (int j = 0; j < frame_done_cycle.size(); j++)
    $display("frame %0d: first beat at cycle %0d, last result at cycle %0d",
             frame_done_index[j], first_beat_cycle[j], frame_done_cycle[j]);
  $display("%0d kernels in %0d cycles after the first frame", kernels, span);
  $display("FIGURE kernel_cycles %0d", cycles_per_kernel);
  $display("FIGURE workload_from_ns %0d", frame_done_time[0]);
  $display("FIGURE workload_to_ns %0d", frame_done_time[frame_done_time.size() - 1]);
  if (cycles_per_kernel > kernel_limit)
    fail($sformatf("kernel_cycles %0d is over the limit of %0d", cycles_per_kernel, kernel_limit));
endtask

// frames of different sizes, one at full scale and one of weak echoes last,
// then the stream stops
task automatic test_frames();
  int first;
  int saturation_frame;
  int quiet_frame;
  int frames[$];
  bit dropped;

  load_case("frames", first);
  load_case("saturation", saturation_frame);
  load_case("quiet", quiet_frame);
  frames_of_case(first, frames);
  frames.push_back(saturation_frame);
  frames.push_back(quiet_frame);
  axi_random_ready = 1'b1;
  start_up();
  enable_frames(first);
  run_frames(frames, dropped);
  if (dropped)
    fail("stream dropped");
  wait_results();
  if (frames_done != frames.size())
    fail($sformatf("%0d of %0d frames complete", frames_done, frames.size()));
  check_counters();
endtask

// random DMA idle cycles and result backpressure, with a frame of weak
// echoes and one whose peaks all lie at lag 24 last
task automatic test_stalls();
  int first;
  int quiet_frame;
  int offset_frame;
  int frames[$];
  bit dropped;

  load_case("stalls", first);
  load_case("quiet", quiet_frame);
  load_case("offset", offset_frame);
  frames_of_case(first, frames);
  frames.push_back(quiet_frame);
  frames.push_back(offset_frame);
  dma_idle_percent = 20;
  dma_idle_burst = 12;
  dma_pause_permille = 10;
  dma_pause_burst = 1500;
  sink_ready_percent = 40;
  sink_burst = 1200;
  axi_random_ready = 1'b1;
  start_up();
  enable_frames(first);
  run_frames(frames, dropped);
  if (dropped)
    fail("stream dropped");
  wait_results();
  check_counters();
endtask

// register access
task automatic test_axi();
  int short_frame;
  int edges_frame;
  bit dropped;
  logic [31:0] data;
  logic [1:0] response;
  bit done;
  logic [11:0] unmapped [6];

  load_case("short", short_frame);
  load_case("edges", edges_frame);
  axi_random_ready = 1'b1;
  start_up();

  // reset values
  expect_register(AddressControl, 32'h0);
  expect_register(AddressFrame, FrameReset);
  expect_register(AddressWeights, WeightsReset);
  expect_register(AddressStatus, 32'h0);
  expect_register(AddressResults, 32'h0);

  // unmapped addresses read 0, ignore writes and answer SLVERR
  unmapped = '{12'h018, 12'h01C, 12'h040, 12'h400, 12'h800, 12'hFFC};
  foreach (unmapped[i]) begin
    axi_read(unmapped[i], data, response, done);
    if (!done || response !== SlaveError || data !== 32'h0)
      fail($sformatf("read of unmapped %h: done %b, %h, rresp %b", unmapped[i], done, data, response));
    axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, Together, 0, response, done);
    if (!done || response !== SlaveError)
      fail($sformatf("write of unmapped %h: done %b, bresp %b", unmapped[i], done, response));
  end
  expect_register(AddressControl, 32'h0);
  expect_register(AddressFrame, FrameReset);
  expect_register(AddressWeights, WeightsReset);

  // read-only registers ignore writes
  write_register(AddressId, 32'h0);
  write_register(AddressStatus, 32'hFFFFFFFF);
  write_register(AddressResults, 32'hFFFFFFFF);
  expect_register(AddressId, IdValue);
  expect_register(AddressStatus, 32'h0);
  expect_register(AddressResults, 32'h0);

  // reserved bits read 0
  write_register(AddressFrame, 32'hFFFFFFFF);
  expect_register(AddressFrame, 32'h00007F1F);
  write_register(AddressWeights, 32'hFFFFFFFF);
  expect_register(AddressWeights, 32'h00000303);
  write_register(AddressControl, 32'hFFFFFFFE);
  expect_register(AddressControl, 32'h0);

  // byte strobes
  write_register(AddressFrame, 32'h00000A05, 4'b0001);
  expect_register(AddressFrame, 32'h00007F05);
  write_register(AddressFrame, 32'h00000A1F, 4'b0010);
  expect_register(AddressFrame, 32'h00000A05);
  write_register(AddressFrame, 32'h7FFF1F1F, 4'b1100);
  expect_register(AddressFrame, 32'h00000A05);
  write_register(AddressWeights, 32'h00000201, 4'b0001);
  expect_register(AddressWeights, 32'h00000301);
  write_register(AddressWeights, 32'h00000002, 4'b0010);
  expect_register(AddressWeights, 32'h00000001);
  write_register(AddressControl, 32'h00000101, 4'b1110);
  expect_register(AddressControl, 32'h0);
  write_register(AddressControl, 32'h00000001, 4'b0000);
  expect_register(AddressControl, 32'h0);

  // KERNELS_M1 below 7 stores 7
  for (int value = 0; value <= 9; value++) begin
    write_register(AddressFrame, 32'(value) << 8, 4'b0010);
    expect_register(AddressFrame, {17'h0, (value < 7) ? 7'd7 : 7'(value), 3'h0, 5'h05});
  end
  write_register(AddressFrame, 32'h00008000, 4'b0010);
  expect_register(AddressFrame, 32'h00000705);
  write_register(AddressFrame, 32'h00000300);
  expect_register(AddressFrame, 32'h00000700);

  // address and data in either order
  write_register(AddressWeights, 32'h00000203, 4'hF, AddressFirst, 1);
  expect_register(AddressWeights, 32'h00000203);
  write_register(AddressWeights, 32'h00000100, 4'hF, AddressFirst, 4);
  expect_register(AddressWeights, 32'h00000100);
  write_register(AddressWeights, 32'h00000302, 4'hF, DataFirst, 1);
  expect_register(AddressWeights, 32'h00000302);
  write_register(AddressWeights, 32'h00000001, 4'hF, DataFirst, 4);
  expect_register(AddressWeights, 32'h00000001);

  // a read and a write of one register together; the monitor knows which
  // value each read must return from the cycles in which both were taken
  for (int lead = 0; lead < 4; lead++) begin
    for (int order = Together; order <= DataFirst; order++) begin
      fork
        write_register(AddressFrame, {17'h0, 7'(8 + lead * 3 + order), 3'h0, 5'(lead + order)}, 4'hF, order, 1);
        begin
          repeat (lead) @(posedge clk_axi);
          read_register(AddressFrame, data);
        end
      join
    end
  end
  if (same_cycle_count == 0)
    fail("no read was taken in the cycle of a write to the same register");
  $display("reads taken with a write of the same register: %0d", same_cycle_count);

  // a frame during which FRAME and WEIGHTS change: stored at once, used next
  enable_frames(short_frame);
  fork
    begin
      stream_frame(short_frame, -1, NoCorruption, dropped);
      while (last_configured != edges_frame)
        @(posedge clk_core);
      stream_frame(edges_frame, -1, NoCorruption, dropped);
    end
    begin
      while (frames_started < 1)
        @(posedge clk_core);
      write_register(AddressFrame, FrameReset);
      write_register(AddressWeights, 32'h00000303);
      expect_register(AddressFrame, FrameReset);
      expect_register(AddressWeights, 32'h00000303);
      expect_register(AddressStatus, 32'h1, 32'h1);
      configure_frame(edges_frame);
    end
  join
  wait_results();
  check_counters();

  // CONTROL.ENABLE cleared during a frame: the frame completes, the next waits
  configure_frame(short_frame);
  fork
    begin
      stream_frame(short_frame, -1, NoCorruption, dropped);
      stream_frame(edges_frame, -1, NoCorruption, dropped);
    end
    begin
      while (frames_started < 3)
        @(posedge clk_core);
      write_register(AddressControl, 32'h0);
      configure_frame(edges_frame);
      while (frames_done < 3)
        @(posedge clk_core);
      wait_core(200);
      expect_register(AddressStatus, 32'h0, 32'h1);
      if (frames_started != 3)
        fail("a frame started while CONTROL.ENABLE was 0");
      write_register(AddressControl, 32'h1);
    end
  join
  wait_results();
  check_counters();
endtask

// core reset alone in mid-traffic
task automatic test_reset_core();
  int first;
  int frames[$];
  int restart[$];
  bit dropped;

  load_case("workload", first);
  frames_of_case(first, frames);
  start_up();
  enable_frames(first);
  fork
    run_frames(frames, dropped);
    begin
      while (!(results_total >= 40 && dma_frame == first + 1 && dma_beat > 0 && last_configured == first + 2))
        @(posedge clk_core);

      // a result word is held by backpressure when the reset comes
      sink_ready_percent = 0;
      while (res_valid !== 1'b1)
        @(posedge clk_core);
      wait_core(20);
      $display("core reset at cycle %0d, beat %0d of frame %0d, %0d results in",
               core_cycle, dma_beat, dma_frame, results_total);
      pulse_core_reset(4);
      sink_ready_percent = 100;
    end
  join
  if (!dropped)
    fail("the stream went on through the core reset");

  // The registers keep the next frame's configuration, so the stream starts
  // again with that frame, in the first cycle after the reset.
  for (int f = last_configured; f < first + frames.size(); f++)
    restart.push_back(f);
  fork
    run_frames(restart, dropped);
    begin
      expect_register(AddressStatus, 32'h0, 32'hFFFFFFFE);
      expect_register(AddressResults, 32'h0);
      expect_register(AddressControl, 32'h1);
      expect_register(AddressFrame, frame_register[last_configured]);
    end
  join
  if (dropped)
    fail("stream dropped after the core reset");
  wait_results();
  if (frames_since_reset != restart.size())
    fail($sformatf("%0d of %0d frames after the reset", frames_since_reset, restart.size()));
  check_counters();
endtask

// AXI reset alone while a frame streams in
task automatic test_reset_axi();
  int first;
  bit dropped;
  logic [31:0] data;
  logic [1:0] response;
  bit done;

  load_case("workload", first);
  axi_random_ready = 1'b1;
  start_up();
  enable_frames(first);
  fork
    begin
      stream_frame(first, -1, NoCorruption, dropped);
      if (dropped)
        fail("frame dropped by the AXI reset");
      stream_frame(first + 1, -1, NoCorruption, dropped);
    end
    begin
      while (!(dma_frame == first && dma_beat >= frame_beats[first] / 2))
        @(posedge clk_core);
      @(posedge clk_axi);
      fork
        begin
          repeat (2) @(posedge clk_axi);
          $display("AXI reset at cycle %0d, beat %0d of frame %0d", core_cycle, dma_beat, dma_frame);
          pulse_axi_reset(4);
        end
        axi_read(AddressStatus, data, response, done);
      join
      $display("STATUS read across the AXI reset: done %b", done);

      expect_register(AddressId, IdValue);
      expect_register(AddressControl, 32'h0);
      expect_register(AddressFrame, FrameReset);
      expect_register(AddressWeights, WeightsReset);

      while (frames_done < 1)
        @(posedge clk_core);
      wait_core(200);
      if (frames_started != 1)
        fail("a frame started before CONTROL.ENABLE was written again");
      configure_frame(first + 1);
      write_register(AddressControl, 32'h1);
    end
  join
  wait_results();
  check_counters();
endtask

// pass-through bus reset alone while frames run
task automatic test_reset_rfbus();
  int short_frame;
  int edges_frame;
  int frames[$];
  bit dropped;

  load_case("short", short_frame);
  load_case("edges", edges_frame);
  start_up();
  enable_frames(short_frame);
  frames.push_back(short_frame);
  frames.push_back(edges_frame);
  fork
    run_frames(frames, dropped);
    begin
      while (results_total < 10)
        @(posedge clk_core);
      @(posedge clk_rfbus);
      pulse_bus_reset(4);
      repeat (9) @(posedge clk_rfbus);
      pulse_bus_reset(4);
      while (results_total < 40)
        @(posedge clk_core);
      @(posedge clk_rfbus);
      pulse_bus_reset(7);
    end
  join
  wait_results();
  check_counters();

  // Shift mode bypasses the synchronizer, so the stages follow the port.
  // Nothing else is specified there, so the core and AXI checks rest until
  // their next reset.
  core_checking = 1'b0;
  axi_checking = 1'b0;
  @(negedge clk_rfbus);
  test_mode = 1'b1;
  check_open_gates();
  repeat (3) @(posedge clk_rfbus);
  pulse_bus_reset(3);
  repeat (5) @(posedge clk_rfbus);
  pulse_bus_reset(1);
  repeat (5) @(posedge clk_rfbus);
  @(negedge clk_rfbus);
  test_mode = 1'b0;
  if (bus_cleared < 18)
    fail($sformatf("rfbus_out cleared on %0d edges only", bus_cleared));

  // functional again after a core and an AXI reset
  @(posedge clk_axi);
  fork
    pulse_core_reset(4);
    pulse_axi_reset(4);
  join
  expect_register(AddressId, IdValue);
  enable_frames(short_frame);
  run_one(short_frame);
  check_counters();
endtask

// all resets together from a random start state
task automatic test_reset_all();
  int short_frame;

  #1;
  if (start_probe === 64'h0)
    fail("variables start at 0: the random start state is not in effect");
  if (rfbus_out === '0)
    fail("rfbus_out starts at 0: the random start state is not in effect");
  load_case("short", short_frame);
  start_up();
  enable_frames(short_frame);
  run_one(short_frame);
  check_counters();
endtask

// A reset asserted in each cycle of a transfer between clk_axi and clk_core
task automatic test_reset_sweep();
  int short_frame;
  bit dropped;
  logic [31:0] data;
  logic [31:0] status_before;
  logic [1:0] response;
  bit done;
  int old_value;
  int zero_value;
  int completed;
  int abandoned;
  int restarted;
  int clean;
  int waited;
  int ran;
  int started_before;
  logic [31:0] other_frame;

  load_case("short", short_frame);
  start_up();
  enable_frames(short_frame);
  run_one(short_frame);
  check_counters();

  // core reset across a STATUS read; a frame left open after one beat with
  // a wrong tag keeps BUSY and FORMAT_ERROR set
  old_value = 0;
  zero_value = 0;
  for (int offset = 0; offset < 16; offset++) begin
    stream_frame(short_frame, 0, FlipTag, dropped, 1);
    wait_core(24);
    read_register(AddressStatus, status_before);
    if (status_before !== {16'(frames_since_reset), 16'h0003})
      fail($sformatf("STATUS %h with a frame open after a bad beat", status_before));
    @(posedge clk_axi);
    fork
      begin
        wait_core(offset);
        pulse_core_reset(4);
      end
      begin
        wait_core(6);
        read_register(AddressStatus, data);
      end
    join
    if (data === status_before)
      old_value++;
    else if (data === 32'h0)
      zero_value++;
    else
      fail($sformatf("STATUS read across a core reset gave %h, neither %h nor 0", data, status_before));
    wait_core(4);
    expect_register(AddressStatus, 32'h0);
    expect_register(AddressResults, 32'h0);
  end
  $display("core reset across a STATUS read: %0d old values, %0d zeros", old_value, zero_value);
  if (old_value == 0 || zero_value == 0)
    fail("the core reset sweep over the STATUS read missed an outcome");

  // AXI reset across a STATUS read: the read answers correctly or not at all
  stream_frame(short_frame, 0, FlipTag, dropped, 1);
  wait_core(24);
  completed = 0;
  abandoned = 0;
  for (int offset = 0; offset < 8; offset++) begin
    @(posedge clk_axi);
    fork
      begin
        repeat (offset) @(posedge clk_axi);
        pulse_axi_reset(4);
      end
      begin
        repeat (3) @(posedge clk_axi);
        axi_read(AddressStatus, data, response, done);
        if (done)
          completed++;
        else
          abandoned++;
        if (done && (data !== 32'h3 || response !== Okay))
          fail($sformatf("STATUS read across an AXI reset gave %h, rresp %b", data, response));
      end
    join
    while (axi_aresetn !== 1'b1)
      @(posedge clk_axi);
    expect_register(AddressStatus, 32'h3);
    expect_register(AddressControl, 32'h0);
    expect_register(AddressFrame, FrameReset);
  end
  $display("AXI reset across a STATUS read: %0d answered, %0d dropped", completed, abandoned);
  if (completed == 0 || abandoned == 0)
    fail("the AXI reset sweep over the STATUS read missed an outcome");

  // core reset across a FRAME write just before a frame starts
  @(posedge clk_core);
  pulse_core_reset(4);
  wait_core(8);
  other_frame = 32'h00000800;
  write_register(AddressWeights, weights_register[short_frame]);
  write_register(AddressControl, 32'h1);
  restarted = 0;
  clean = 0;
  for (int offset = 0; offset < 20; offset++) begin
    write_register(AddressFrame, other_frame);
    @(posedge clk_axi);
    fork
      begin
        wait_core(offset);
        pulse_core_reset(4);
      end
      begin
        wait_core(2);
        write_register(AddressFrame, frame_register[short_frame]);
        stream_frame(short_frame, -1, NoCorruption, dropped);
        if (dropped) begin
          restarted++;
          while (rst_core_n !== 1'b1)
            @(posedge clk_core);
          stream_frame(short_frame, -1, NoCorruption, dropped);
          if (dropped)
            fail("frame dropped again after the core reset");
        end else
          clean++;
      end
    join
    wait_results();
    expect_register(AddressFrame, frame_register[short_frame]);
    check_counters();
  end
  $display("core reset across a FRAME write and frame start: %0d frames dropped and sent again, %0d not",
           restarted, clean);
  if (restarted == 0 || clean == 0)
    fail("the core reset sweep over the frame start missed an outcome");

  // AXI reset across a FRAME write just before a frame starts: the frame
  // runs with the new FRAME, or waits for CONTROL.ENABLE
  waited = 0;
  ran = 0;
  for (int offset = 0; offset < 10; offset++) begin
    write_register(AddressFrame, other_frame);
    write_register(AddressWeights, weights_register[short_frame]);
    write_register(AddressControl, 32'h1);
    started_before = frames_started;
    @(posedge clk_axi);
    fork
      begin
        repeat (offset) @(posedge clk_axi);
        pulse_axi_reset(4);
      end
      begin
        axi_write(AddressFrame, frame_register[short_frame], 4'hF, Together, 0, response, done);
        if (done && response !== Okay)
          fail($sformatf("FRAME write answered %b", response));
        // After a write that the reset cut off, FRAME may hold either value
        // until the reset acts, so the frame is offered only after it.
        if (!done)
          while (axi_aresetn !== 1'b1)
            @(posedge clk_axi);
        background_frame(short_frame);
      end
    join
    while (axi_aresetn !== 1'b1)
      @(posedge clk_core);
    wait_core(150);
    if (frames_started == started_before) begin
      waited++;
      expect_register(AddressControl, 32'h0);
      expect_register(AddressFrame, FrameReset);
      configure_frame(short_frame);
      write_register(AddressControl, 32'h1);
    end else
      ran++;
    while (!background_done)
      @(posedge clk_core);
    wait_results();
  end
  $display("AXI reset across a FRAME write and frame start: %0d frames ran, %0d waited for ENABLE",
           ran, waited);
  if (ran == 0 || waited == 0)
    fail("the AXI reset sweep over the frame start missed an outcome");
  check_counters();
endtask

// beats whose tag, first or last flag is wrong set STATUS.FORMAT_ERROR and
// change no result
task automatic test_format();
  int short_frame;
  int edges_frame;

  load_case("short", short_frame);
  load_case("edges", edges_frame);
  axi_random_ready = 1'b1;
  start_up();
  enable_frames(short_frame);

  run_one(short_frame);
  check_counters();
  run_one(edges_frame, 45, FlipTag);
  check_counters();
  run_one(short_frame);
  check_counters();

  @(posedge clk_core);
  pulse_core_reset(4);
  wait_core(8);
  check_counters();
  run_one(edges_frame, 0, FlipFirst);
  check_counters();

  @(posedge clk_core);
  pulse_core_reset(4);
  wait_core(8);
  run_one(short_frame, 123, FlipFirst);
  check_counters();

  @(posedge clk_core);
  pulse_core_reset(4);
  wait_core(8);
  run_one(edges_frame, frame_beats[edges_frame] - 1, FlipLast);
  check_counters();

  @(posedge clk_core);
  pulse_core_reset(4);
  wait_core(8);
  run_one(short_frame, 200, FlipLast);
  check_counters();
  if (!format_error_expected)
    fail("no bad beat was taken");
endtask

// The clock gates take test_mode as a test enable, so in shift mode the AXI
// read data register loads the addressed register at every clk_axi edge,
// with no read in progress.
task automatic check_open_gates();
  logic [11:0] addresses [4];
  logic [31:0] expected [4];

  addresses = '{AddressId, 12'h018, AddressId, 12'h018};
  expected = '{IdValue, 32'h0, IdValue, 32'h0};
  foreach (addresses[i]) begin
    @(posedge clk_axi);
    to_drive_point();
    axi_araddr = addresses[i];
    @(posedge clk_axi);
    to_drive_point();
    if (axi_rdata !== expected[i])
      fail($sformatf("test_mode: axi_rdata %h with axi_araddr %h, expected %h",
                     axi_rdata, addresses[i], expected[i]));
  end
  axi_araddr = '0;
endtask

// STATUS against the frames in flight over the read. The window opens a few
// cycles early because the counters see a frame start and end a little after
// the ports do.
task automatic check_status_busy();
  logic [31:0] data;
  bit reading;
  int fewest;
  int most;
  int done_before;

  reading = 1'b1;
  fewest = expected_frames.size();
  most = fewest;
  done_before = frames_since_reset;
  fork
    begin
      wait_core(8);
      read_register(AddressStatus, data);
      reading = 1'b0;
    end
    while (reading) begin
      @(posedge clk_core);
      if (expected_frames.size() < fewest)
        fewest = expected_frames.size();
      if (expected_frames.size() > most)
        most = expected_frames.size();
    end
  join
  if (fewest > 0 && data[0] !== 1'b1)
    fail($sformatf("STATUS %h: BUSY clear with %0d to %0d frames in flight", data, fewest, most));
  if (most == 0 && data[0] !== 1'b0)
    fail($sformatf("STATUS %h: BUSY set with no frame in flight", data));
  if (int'(data[31:16]) < done_before || int'(data[31:16]) > frames_since_reset)
    fail($sformatf("STATUS %h: FRAMES outside %0d to %0d", data, done_before, frames_since_reset));
endtask

// short frames queue up behind a stopped result stream, then drain; STATUS
// is read all the while
task automatic test_backlog();
  int short_frame;
  int frames[$];
  bit dropped;
  int queued;
  int beats_seen;
  longint stalled_since;

  load_case("short", short_frame);
  repeat (10)
    frames.push_back(short_frame);
  sink_ready_percent = 0;
  axi_random_ready = 1'b1;
  start_up();
  enable_frames(short_frame);
  fork
    run_frames(frames, dropped);
    begin
      beats_seen = beats_accepted;
      stalled_since = core_cycle;
      while (core_cycle - stalled_since < 3000 && (input_open || frames_started < frames.size())) begin
        check_status_busy();
        if (beats_accepted != beats_seen) begin
          beats_seen = beats_accepted;
          stalled_since = core_cycle;
        end
      end
      queued = expected_frames.size();
      $display("%0d frames in flight with the result stream stopped, %0d beats in", queued, beats_accepted);
      if (queued == 0 || frames_done != 0)
        fail("the input stalled with no frame held up by the result stream");
      sink_ready_percent = 100;
      while (frames_started < frames.size() || expected_frames.size() != 0)
        check_status_busy();
    end
  join
  if (dropped)
    fail("stream dropped");
  wait_results();
  check_counters();
endtask

// end of every run
task automatic finish_run();
  wait_core(300);
  if (expected_frames.size() != 0 || word0_pending) begin
    fail("results still missing at the end of the run");
    report_pending();
  end
  if (!core_checking || !axi_checking)
    fail("a reset never took effect");
  if (bus_checked < 50)
    fail($sformatf("rfbus_out checked on %0d edges only", bus_checked));
  $display("%0d beats, %0d results, %0d frames, %0d AXI transfers, rfbus_out checked on %0d edges, %0d core cycles",
           beats_accepted, results_total, frames_done, axi_transfers, bus_checked, core_cycle);
  if (error_count != 0)
    $display("BENCH FAIL: %0d errors", error_count);
  else
    $display("BENCH PASS");
  $finish;
endtask
