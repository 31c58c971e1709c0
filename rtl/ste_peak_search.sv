// Peak search over a kernel's 64 fused scores
//
// Each fused word of eight lags is loaded into a register that shifts two lags
// a cycle, so the scan sees the lags in order, two at a time. A lag replaces
// the best one only if it is strictly larger, so the lowest index wins a tie.
// The scores just before and just after the best lag are kept for the fit.
module ste_peak_search (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  // fused words
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [95:0] word_scores,

  // job of the word
  input  logic [6:0]  job_line,
  input  logic [6:0]  job_kernel,
  input  logic [2:0]  job_kind,
  input  logic        job_frame_end,

  // peak of the kernel, held for the cycle of peak_valid
  output logic        peak_valid,
  output logic [11:0] peak_score,
  output logic [5:0]  peak_lag,
  output logic [11:0] peak_minus,
  output logic [11:0] peak_plus,
  output logic [6:0]  peak_line,
  output logic [6:0]  peak_kernel,
  output logic [2:0]  peak_kind,
  output logic        peak_frame_end
);

  // Scan register and its pair count
  logic [95:0] scores;
  logic [3:0]  pairs;
  logic [1:0]  pair;
  logic [2:0]  word;
  logic        first;
  logic        scanning;
  logic        word_clock;
  logic [5:0]  lag;
  logic [11:0] lower;
  logic [11:0] upper;

  assign scanning = pairs[0];
  assign lag = {word, pair, 1'b0};
  assign lower = scores[11:0];
  assign upper = scores[23:12];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pairs <= 4'd0;
      peak_valid <= 1'b0;
    end else begin
      pairs <= word_valid ? 4'b1111 : {1'b0, pairs[3:1]};
      peak_valid <= pairs[1:0] == 2'b01 && word == 3'd7;
    end
  end

  ste_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (word_valid || scanning),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (word_valid) begin
      scores <= word_scores;
      pair <= 2'd0;
      word <= word_index;
      first <= word_index == 3'd0;
    end else begin
      scores <= {24'd0, scores[95:24]};
      pair <= pair + 2'd1;
      first <= 1'b0;
    end
  end

  // Running best
  logic [11:0] best;
  logic [5:0]  best_lag;
  logic [11:0] minus;
  logic [11:0] plus;
  logic        plus_pending;
  logic [11:0] previous;
  logic        lower_wins;
  logic        upper_wins;
  logic        scan_clock;

  assign lower_wins = first || lower > best;
  assign upper_wins = lower_wins ? upper > lower : upper > best;

  ste_clock_gate u_scan_gate (
    .clk         (clk_core),
    .enable      (scanning),
    .test_enable (test_enable),
    .gated_clk   (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    previous <= upper;
    if (upper_wins) begin
      best <= upper;
      best_lag <= {word, pair, 1'b1};
      minus <= lower;
      plus_pending <= 1'b1;
    end else if (lower_wins) begin
      best <= lower;
      best_lag <= lag;
      minus <= previous;
      plus <= upper;
      plus_pending <= 1'b0;
    end else begin
      if (plus_pending) begin
        plus <= lower;
      end
      plus_pending <= 1'b0;
    end
  end

  assign peak_score = best;
  assign peak_lag = best_lag;
  assign peak_minus = minus;
  assign peak_plus = plus;

  // Job of the kernel, taken with its first word
  logic job_clock;

  ste_clock_gate u_job_gate (
    .clk         (clk_core),
    .enable      (word_valid && word_index == 3'd0),
    .test_enable (test_enable),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    peak_line <= job_line;
    peak_kernel <= job_kernel;
    peak_kind <= job_kind;
    peak_frame_end <= job_frame_end;
  end

endmodule
