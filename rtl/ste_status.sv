// Frame and result counters behind STATUS and RESULTS
module ste_status (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        frame_start,
  input  logic        format_mismatch,
  input  logic        frame_done,
  input  logic        result_sent,
  output logic        busy,
  output logic        format_error,
  output logic [15:0] frames,
  output logic [31:0] results
);

  // Frames in flight: one waiting descriptor, and at most a few more that
  // the estimator holds. Three bits leave room, and the assertions below
  // catch a count that would wrap.
  logic [2:0] active_frames;
  logic       frames_clock;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      active_frames <= '0;
    else if (frame_start && !frame_done)
      active_frames <= active_frames + 3'd1;
    else if (frame_done && !frame_start)
      active_frames <= active_frames - 3'd1;
  end

  assign busy = |active_frames;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      format_error <= 1'b0;
    else if (format_mismatch)
      format_error <= 1'b1;
  end

  // Completed frames
  ste_clock_gate u_frames_gate (
    .clk         (clk_core),
    .enable      (frame_done | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (frames_clock)
  );

  always_ff @(posedge frames_clock) begin
    if (!reset_n)
      frames <= '0;
    else
      frames <= frames + 16'd1;
  end

  // Results sent, in two halves so that no carry runs through 32 bits in one
  // cycle. The upper half steps at the same edge as the lower half wraps.
  logic [15:0] results_low;
  logic [15:0] results_high;
  logic        results_low_clock;
  logic        results_high_clock;
  logic        low_wraps;

  assign low_wraps = results_low == 16'hffff;

  ste_clock_gate u_results_low_gate (
    .clk         (clk_core),
    .enable      (result_sent | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (results_low_clock)
  );

  always_ff @(posedge results_low_clock) begin
    if (!reset_n)
      results_low <= '0;
    else
      results_low <= results_low + 16'd1;
  end

  ste_clock_gate u_results_high_gate (
    .clk         (clk_core),
    .enable      ((result_sent & low_wraps) | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (results_high_clock)
  );

  always_ff @(posedge results_high_clock) begin
    if (!reset_n)
      results_high <= '0;
    else
      results_high <= results_high + 16'd1;
  end

  assign results = {results_high, results_low};

  // Checks start at the first reset, so that a random start state cannot trip
  // them. The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  // Frame count rules
  done_follows_start: assert property (@(posedge clk_core) disable iff (!reset_n || !checking)
    !frame_done || active_frames != 3'd0 || frame_start);
  count_does_not_wrap: assert property (@(posedge clk_core) disable iff (!reset_n || !checking)
    !frame_start || active_frames != 3'd7 || frame_done);

endmodule
