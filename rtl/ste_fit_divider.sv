// Parabolic subsample fit and axial displacement
//
// With a = Fb - Fm and c = Fb - Fp the fit is 64 (a - c) / (a + c), truncated
// toward zero. a is never 0 where a fit is made, so |a - c| reaches a + c only
// when c = 0, and the quotient is then 64. Otherwise |a - c| < a + c and six
// restoring steps, one a cycle, give the quotient exactly.
module ste_fit_divider (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        start,
  input  logic [11:0] score,
  input  logic [11:0] minus,
  input  logic [11:0] plus,
  input  logic [5:0]  lag,

  output logic        displacement_valid,
  output logic [12:0] displacement,
  output logic [1:0]  lateral,
  output logic        edge_lag
);

  // One phase a cycle: load, six steps, finish
  logic [7:0] phase;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      phase <= 8'd0;
      displacement_valid <= 1'b0;
    end else begin
      phase <= {phase[6:0], start};
      displacement_valid <= phase[7];
    end
  end

  // Lag fields
  logic [5:0] peak_lag;
  logic [4:0] axial;

  always_comb begin
    if (peak_lag[5]) begin
      axial = {{2{~peak_lag[3]}}, peak_lag[2:0]};
      lateral = peak_lag[4] ? 2'b01 : 2'b11;
      edge_lag = peak_lag[3:0] == 4'd0 || peak_lag[3:0] == 4'd15;
    end else begin
      axial = {~peak_lag[4], peak_lag[3:0]};
      lateral = 2'b00;
      edge_lag = peak_lag[4:0] == 5'd0 || peak_lag[4:0] == 5'd31;
    end
  end

  // Restoring division of 64 |a - c| by a + c
  logic        divide_clock;
  logic [12:0] remainder;
  logic [12:0] divisor;
  logic        negative;
  logic        whole;
  logic [5:0]  quotient;
  logic [6:0]  magnitude;
  logic [13:0] trial;

  assign trial = {remainder, 1'b0} - {1'b0, divisor};
  assign magnitude = whole ? 7'd64 : {1'b0, quotient};

  ste_clock_gate u_divide_gate (
    .clk         (clk_core),
    .enable      (start || phase != 8'd0),
    .test_enable (test_enable),
    .gated_clk   (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (start) begin
      remainder <= {1'b0, score - minus};
      divisor <= {1'b0, score - plus};
      peak_lag <= lag;
    end else if (phase[0]) begin
      divisor <= remainder + divisor;
      whole <= divisor == 13'd0;
      if (remainder < divisor) begin
        remainder <= divisor - remainder;
        negative <= 1'b1;
      end else begin
        remainder <= remainder - divisor;
        negative <= 1'b0;
      end
    end else if (phase[6:1] != 6'd0) begin
      quotient <= {quotient[4:0], !trial[13]};
      remainder <= trial[13] ? {remainder[11:0], 1'b0} : trial[12:0];
    end else begin
      displacement <= {axial[4], axial, 7'd0} + (edge_lag ? 13'd0 : (negative ? -{6'd0, magnitude} : {6'd0, magnitude}));
    end
  end

endmodule
