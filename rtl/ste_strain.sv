// Least-squares strain over the last eight displacements of a line
//
// Every job kind keeps the seven displacements before its next kernel in a
// shift register. For a new kernel the register is rotated once round, oldest
// first, and with u0 to u7 the displacements in that order we form the running
// sums P = u0 + ... + us and Q = P0 + ... + P6. The sum of (2j - 7) uj is then
// 7 P7 - 2 Q, built as (8 P7 - 2 Q) - P7. The new displacement finally replaces
// the oldest one.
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

  localparam logic [3:0] IDLE  = 4'd0;
  localparam logic [3:0] TAP0  = 4'd1;
  localparam logic [3:0] TAP6  = 4'd7;
  localparam logic [3:0] WAIT  = 4'd8;
  localparam logic [3:0] SCALE = 4'd9;
  localparam logic [3:0] SLOPE = 4'd10;

  logic [3:0] step;
  logic [2:0] job_kind;
  logic       window_full;
  logic       tapping;
  logic       adding;

  assign tapping = step >= TAP0 && step <= TAP6;
  assign adding = step == WAIT && displacement_valid;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      step <= IDLE;
      strain_valid <= 1'b0;
    end else begin
      strain_valid <= step == SLOPE;
      if (start) begin
        step <= TAP0;
      end else if (tapping || adding || step == SCALE) begin
        step <= step + 4'd1;
      end else if (step == SLOPE) begin
        step <= IDLE;
      end
    end
  end

  // Displacement histories, one per job kind
  logic [12:0] history [5];
  logic [12:0] oldest;

  assign oldest = history[job_kind];

  for (genvar j = 0; j < 5; j++) begin : g_history
    logic        history_clock;
    logic [12:0] entry [7];

    ste_clock_gate u_history_gate (
      .clk         (clk_core),
      .enable      ((tapping || adding) && job_kind == 3'(j)),
      .test_enable (test_enable),
      .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
      entry[0] <= adding ? displacement : entry[6];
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
  logic [18:0] slope;

  assign slope = moment - {{3{partial[15]}}, partial};
  assign term = adding ? {{3{displacement[12]}}, displacement} : {{3{oldest[12]}}, oldest};

  ste_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (start || tapping || adding || step == SCALE || step == SLOPE),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (start) begin
      job_kind <= kind;
      window_full <= kernel >= 7'd7;
    end else if (step == TAP0) begin
      partial <= term;
      moment <= 19'd0;
    end else if (tapping || adding) begin
      partial <= partial + term;
      moment <= moment + {{3{partial[15]}}, partial};
    end else if (step == SCALE) begin
      moment <= {partial, 3'd0} - {moment[17:0], 1'b0};
    end else begin
      strain_flag <= window_full;
      if (window_full) begin
        strain <= 16'(slope >> 2);
      end else begin
        strain <= 16'd0;
      end
    end
  end

endmodule
