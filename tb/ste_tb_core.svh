// Core domain: reset window, RF input and result stream

longint core_cycle = 0;
longint last_progress_cycle = 0;

// Port samples of rst_core_n at the last three edges, newest in bit 0. The
// synchronizer puts the reset on the registers two edges after the port is
// sampled, so the outputs seen at an edge are those of a register that saw
// the port three edges before.
logic [2:0] core_history = 3'b111;
int  core_history_count = 0;
wire core_in_reset = (core_history_count >= 3) && !core_history[2];
bit  core_checking = 1'b0;
bit  core_window_last = 1'b0;
int  core_reset_count = 0;

// RF input driver
int  dma_frame = -1;
int  dma_beat = 0;
bit  dma_corrupt = 1'b0;
int  dma_idle_percent = 0;
int  dma_idle_burst = 1;
int  dma_pause_permille = 0;
int  dma_pause_burst = 1;
int  beats_accepted = 0;
int  frames_started = 0;
bit  input_open = 1'b0;
longint first_beat_cycle [$];

// result sink
int  sink_ready_percent = 100;
int  sink_burst = 1;
int  sink_hold = 0;
bit  sink_level = 1'b1;

// result checker
int  expected_frames [$];
int  head_received = 0;
bit  word0_pending = 1'b0;
logic [31:0] word0_value = '0;
bit  result_seen [ResultDepth];
int  results_total = 0;
int  results_since_reset = 0;
int  frames_since_reset = 0;
bit  format_error_expected = 1'b0;
int  frames_done = 0;
longint frame_done_cycle [$];
int  frame_done_index [$];
bit  result_hold = 1'b0;
logic [31:0] result_hold_data = '0;
logic result_hold_last = 1'b0;

// CONTROL.ENABLE as last written, and when it last went to 0
bit  enable_model = 1'b0;
longint enable_off_cycle = 0;

localparam logic [69:0] NoCorruption = '0;

function automatic void clear_seen(input int frame);
  for (int i = 0; i < frame_results[frame]; i++)
    result_seen[frame_result_base[frame] + i] = 1'b0;
endfunction

function automatic void flush_core();
  input_open = 1'b0;
  expected_frames.delete();
  head_received = 0;
  word0_pending = 1'b0;
  results_since_reset = 0;
  frames_since_reset = 0;
  format_error_expected = 1'b0;
  result_hold = 1'b0;
endfunction

function automatic void take_result(input logic [31:0] word0, input logic [31:0] word1);
  int frame;
  int line;
  int kernel;
  int index;
  bit last;
  logic [63:0] expected;

  results_total++;
  results_since_reset++;
  if (expected_frames.size() == 0) begin
    fail($sformatf("result %h %h with no frame in progress", word0, word1));
    return;
  end
  frame = expected_frames[0];
  line = int'(word0[31:25]);
  kernel = int'(word0[24:18]);
  if (line >= 4 * frame_groups[frame] || kernel >= frame_kernels[frame]) begin
    fail($sformatf("frame %0d: result for line %0d kernel %0d is outside the frame", frame, line, kernel));
    return;
  end
  index = frame_result_base[frame] + line * frame_kernels[frame] + kernel;
  if (result_seen[index]) begin
    fail($sformatf("frame %0d: second result for line %0d kernel %0d", frame, line, kernel));
    return;
  end
  result_seen[index] = 1'b1;
  head_received++;
  last = (head_received == frame_results[frame]);
  expected = result_memory[index];
  if ({word0 & ~32'h00002000, word1} != expected)
    fail($sformatf("frame %0d line %0d kernel %0d: got %h %h, expected %h %h",
                   frame, line, kernel, word0 & ~32'h00002000, word1, expected[63:32], expected[31:0]));
  if (word0[13] != last)
    fail($sformatf("frame %0d line %0d kernel %0d: FRAME_END %b on result %0d of %0d",
                   frame, line, kernel, word0[13], head_received, frame_results[frame]));
  if (last) begin
    frames_done++;
    frames_since_reset++;
    frame_done_cycle.push_back(core_cycle);
    frame_done_index.push_back(frame);
    void'(expected_frames.pop_front());
    head_received = 0;
    if (expected_frames.size() != 0)
      clear_seen(expected_frames[0]);
  end
endfunction

// core monitor
always @(posedge clk_core) begin
  core_cycle <= core_cycle + 1;
  core_history <= {core_history[1:0], rst_core_n};
  if (core_history_count < 3)
    core_history_count <= core_history_count + 1;

  if (core_in_reset) begin
    if (!core_window_last)
      core_reset_count++;
    core_checking = 1'b1;
    if (rf_in_ready !== 1'b0)
      fail("rf_in_ready is not low while the core is in reset");
    if (res_valid !== 1'b0)
      fail("res_valid is not low while the core is in reset");
    flush_core();
  end else if (core_checking) begin
    if ($isunknown(rf_in_ready) || $isunknown(res_valid))
      fail("rf_in_ready or res_valid unknown");

    // RF input; between frames it waits for CONTROL.ENABLE
    if (!input_open && !enable_model && core_cycle - enable_off_cycle > 6 && rf_in_ready === 1'b1)
      fail("rf_in_ready high between frames while CONTROL.ENABLE is 0");
    if (rf_in_valid && rf_in_ready === 1'b1) begin
      beats_accepted++;
      input_open = (dma_beat + 1 < frame_beats[dma_frame]);
      last_progress_cycle = core_cycle;
      if (dma_beat == 0) begin
        if (!enable_model && core_cycle - enable_off_cycle > 6)
          fail($sformatf("frame %0d started while CONTROL.ENABLE is 0", dma_frame));
        expected_frames.push_back(dma_frame);
        if (expected_frames.size() == 1) begin
          clear_seen(dma_frame);
          head_received = 0;
        end
        frames_started++;
        first_beat_cycle.push_back(core_cycle);
      end
      if (dma_corrupt)
        format_error_expected = 1'b1;
    end

    // result stream: a word offered and not taken stays as it is
    if (result_hold && (res_valid !== 1'b1 || res_data !== result_hold_data || res_last !== result_hold_last))
      fail($sformatf("result word %h changed or withdrawn before it was taken", result_hold_data));
    if (res_valid === 1'b1 && ($isunknown(res_data) || $isunknown(res_last)))
      fail("result word unknown while res_valid is high");
    result_hold = (res_valid === 1'b1) && !res_ready;
    result_hold_data = res_data;
    result_hold_last = res_last;

    if (res_valid === 1'b1 && res_ready) begin
      last_progress_cycle = core_cycle;
      if (!word0_pending) begin
        if (res_last)
          fail($sformatf("result word %h has res_last but should be word 0", res_data));
        else begin
          word0_pending = 1'b1;
          word0_value = res_data;
        end
      end else begin
        if (!res_last)
          fail($sformatf("result word %h should be word 1 with res_last", res_data));
        word0_pending = 1'b0;
        take_result(word0_value, res_data);
      end
    end
  end
  core_window_last = core_in_reset;
end

// result sink: ready in bursts of random length
always @(posedge clk_core) begin
  if (sink_ready_percent >= 100) begin
    res_ready <= 1'b1;
  end else begin
    if (sink_hold <= 0) begin
      sink_level = ($urandom_range(99) < sink_ready_percent);
      sink_hold = $urandom_range(sink_burst, 1);
    end
    sink_hold--;
    res_ready <= sink_level;
  end
end

// One frame on the RF input. It ends early, with dropped set, when the core
// reset takes effect, because the block drops the frame then.
task automatic stream_frame(input int frame, input int bad_beat, input logic [69:0] bad_flip,
                            output bit dropped, input int beat_limit = 0);
  int resets_at_start;
  int beats;
  int idle;
  logic [69:0] word;

  resets_at_start = core_reset_count;
  dropped = 1'b0;
  beats = (beat_limit > 0) ? beat_limit : frame_beats[frame];
  for (int beat = 0; beat < beats; beat++) begin
    idle = 0;
    if (dma_idle_percent > 0 && $urandom_range(99) < dma_idle_percent)
      idle = $urandom_range(dma_idle_burst, 1);
    if (dma_pause_permille > 0 && $urandom_range(999) < dma_pause_permille)
      idle += $urandom_range(dma_pause_burst, 1);
    if (idle > 0) begin
      to_drive_point();
      rf_in_valid = 1'b0;
      repeat (idle) begin
        @(posedge clk_core);
        if (core_reset_count != resets_at_start) begin
          dropped = 1'b1;
          return;
        end
      end
    end

    word = rf_memory[frame_rf_base[frame] + beat];
    if (beat == bad_beat)
      word = word ^ bad_flip;
    to_drive_point();
    rf_in_valid = 1'b1;
    rf_in_last = word[69];
    rf_in_first = word[68];
    rf_in_line = word[67:64];
    rf_in_data = word[63:0];
    dma_frame = frame;
    dma_beat = beat;
    dma_corrupt = (beat == bad_beat);

    do begin
      @(posedge clk_core);
      if (core_reset_count != resets_at_start) begin
        to_drive_point();
        rf_in_valid = 1'b0;
        dropped = 1'b1;
        return;
      end
    end while (rf_in_ready !== 1'b1);
  end
  to_drive_point();
  rf_in_valid = 1'b0;
  dma_corrupt = 1'b0;
endtask

task automatic wait_core(input int cycles);
  repeat (cycles) @(posedge clk_core);
endtask

// every frame started so far has all its results
task automatic wait_results();
  while (expected_frames.size() != 0)
    @(posedge clk_core);
  wait_core(8);
endtask

function automatic void report_pending();
  if (expected_frames.size() != 0)
    $display("frame %0d has %0d of %0d results, %0d more frames started",
             expected_frames[0], head_received, frame_results[expected_frames[0]],
             expected_frames.size() - 1);
  $display("beats accepted %0d, results %0d, frames done %0d", beats_accepted, results_total, frames_done);
endfunction

// core reset held for the given number of clk_core edges
task automatic pulse_core_reset(input int cycles);
  to_drive_point();
  rst_core_n = 1'b0;
  repeat (cycles) @(posedge clk_core);
  to_drive_point();
  rst_core_n = 1'b1;
endtask
