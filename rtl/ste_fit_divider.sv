// Parabolic subsample fit and axial displacement
//
// With a = Fb - Fm and c = Fb - Fp the fit is 64 (a - c) / (a + c), truncated
// toward zero. Because |a - c| never exceeds a + c, the quotient is at most 64
// and seven restoring steps, one a cycle, give it exactly.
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

  localparam logic [3:0] LOAD   = 4'd0;
  localparam logic [3:0] FIRST  = 4'd1;
  localparam logic [3:0] LAST   = 4'd7;
  localparam logic [3:0] FINISH = 4'd8;

  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= LOAD;
      displacement_valid <= 1'b0;
    end else begin
      displacement_valid <= busy && step == FINISH;
      if (start) begin
        busy <= 1'b1;
        step <= LOAD;
      end else if (busy) begin
        busy <= step != FINISH;
        step <= step + 4'd1;
      end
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
  logic [13:0] remainder;
  logic [12:0] divisor;
  logic        negative;
  logic [6:0]  quotient;
  logic [14:0] trial;
  logic [13:0] dividend;

  assign dividend = step == FIRST ? remainder : remainder << 1;
  assign trial = {1'b0, dividend} - {2'b00, divisor};

  ste_clock_gate u_divide_gate (
    .clk         (clk_core),
    .enable      (start || busy),
    .test_enable (test_enable),
    .gated_clk   (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (start) begin
      remainder <= {2'b00, score - minus};
      divisor <= {1'b0, score - plus};
      peak_lag <= lag;
    end else if (step == LOAD) begin
      divisor <= remainder[12:0] + divisor;
      if (remainder[12:0] < divisor) begin
        remainder <= {1'b0, divisor - remainder[12:0]};
        negative <= 1'b1;
      end else begin
        remainder <= {1'b0, remainder[12:0] - divisor};
        negative <= 1'b0;
      end
    end else if (step <= LAST) begin
      quotient <= {quotient[5:0], !trial[14]};
      remainder <= trial[14] ? dividend : trial[13:0];
    end else begin
      displacement <= {axial[4], axial, 7'd0} + (edge_lag ? 13'd0 : (negative ? -{6'd0, quotient} : {6'd0, quotient}));
    end
  end

endmodule
