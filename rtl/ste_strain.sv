// Least-squares strain over the last eight displacements of a line
//
// Every job kind keeps the seven displacements before its next kernel in a
// shift register. For a new kernel the register is rotated once round, oldest
// first, and with u0 to u7 the displacements in that order we form the running
// sums P = u0 + ... + us and R = -2 (P0 + ... + P6). The sum of (2j - 7) uj is
// 7 P7 + R, reached by adding 8 P7 and then -P7 to R, so that each sum has one
// adder. The new displacement finally replaces the oldest one.
module ste_strain (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic [2:0]  kind,
  input  logic [6:0]  kernel,
  input  logic        displacement_valid,
  input  logic [12:0] displacement,

  output logic        strain_valid,
  output logic        strain_flag,
  output logic [15:0] strain
);

  // Seven taps, then the new displacement, the scaling and the slope
  logic [6:0] taps;
  logic       tapping;
  logic       scale;
  logic       slope_step;

  assign tapping = taps != 7'd0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      taps <= 7'd0;
      scale <= 1'b0;
      slope_step <= 1'b0;
      strain_valid <= 1'b0;
    end else begin
      taps <= {taps[5:0], start};
      scale <= displacement_valid;
      slope_step <= scale;
      strain_valid <= slope_step;
    end
  end

  // Displacement histories, one per job kind
  logic [2:0]  job_kind;
  logic        window_full;
  logic [12:0] history [5];
  logic [12:0] oldest;

  always_comb begin
    oldest = history[0];
    for (int j = 1; j < 5; j++) begin
      if (job_kind == 3'(j)) begin
        oldest = history[j];
      end
    end
  end

  for (genvar j = 0; j < 5; j++) begin : g_history
    logic        history_clock;
    logic [12:0] entry [7];

    ste_clock_gate u_history_gate (
      .clk         (clk_core),
      .enable      ((tapping || displacement_valid) && job_kind == 3'(j)),
      .test_enable (test_enable),
      .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
      entry[0] <= displacement_valid ? displacement : entry[6];
      for (int n = 1; n < 7; n++) begin
        entry[n] <= entry[n - 1];
      end
    end

    assign history[j] = entry[6];
  end

  // Running sums
  logic        sum_clock;
  logic [15:0] partial;
  logic [18:0] moment;
  logic [15:0] term;
  logic [18:0] partial_wide;
  logic [18:0] moment_term;
  logic        moment_negate;

  assign term = displacement_valid ? {{3{displacement[12]}}, displacement} : {{3{oldest[12]}}, oldest};
  assign partial_wide = {{3{partial[15]}}, partial};

  // R takes -2 P on every tap after the first, 8 P when scaling, -P last
  always_comb begin
    if (scale) begin
      moment_term = {partial, 3'd0};
    end else if (slope_step) begin
      moment_term = ~partial_wide;
    end else begin
      moment_term = ~{partial_wide[17:0], 1'b0};
    end
  end

  assign moment_negate = !scale;

  ste_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (start || tapping || displacement_valid || scale || slope_step),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (start) begin
      job_kind <= kind;
      window_full <= kernel >= 7'd7;
    end else if (taps[0]) begin
      partial <= term;
      moment <= 19'd0;
    end else begin
      if (tapping || displacement_valid) begin
        partial <= partial + term;
      end
      moment <= moment + moment_term + 19'(moment_negate);
    end
  end

  assign strain_flag = window_full;
  assign strain = window_full ? moment[17:2] : 16'd0;

  // Checks start at the first reset, so that a random start state cannot trip
  // them. The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  // The fit delivers its displacement after the last tap
  always_ff @(posedge clk_core) begin
    if (checking && reset_n && displacement_valid) begin
      assert (!tapping && !start);
    end
  end

endmodule
