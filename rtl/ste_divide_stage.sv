// Two quotient bits of p = 256 c^2 / (er es), one a cycle
// The stage takes a lag from the previous stage in one cycle (load) and works on its
// own registers in the next (iterate), so four stages give the eight quotient bits.
module ste_divide_stage #(
  parameter bit CHECK_SATURATION = 1'b0,
  parameter int QUOTIENT_BITS = 8
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic        iterate,
  input  logic [30:0] remainder_in,
  input  logic [30:0] divisor_in,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  quotient_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        zero_in,
  input  logic        saturate_in,
  output logic [30:0] remainder_out,
  output logic [30:0] divisor_out,
  output logic [7:0]  quotient_out,
  output logic        zero_out,
  output logic        saturate_out
);

  logic        stage_clk;
  logic [30:0] remainder;
  logic [30:0] divisor;
  logic [6:0]  quotient;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  quotient_next;
  // verilator lint_on UNUSEDSIGNAL
  logic [QUOTIENT_BITS-1:0] quotient_kept;
  logic [31:0] doubled;
  logic        fits;
  logic        saturate;
  // bit 31 is zero wherever the difference is kept
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] difference;
  // verilator lint_on UNUSEDSIGNAL

  assign remainder  = load ? remainder_in : remainder_out;
  assign divisor    = load ? divisor_in : divisor_out;
  assign quotient   = load ? quotient_in[6:0] : quotient_out[6:0];
  assign doubled    = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};
  assign fits       = !difference[32];

  // Only the bits found so far are kept, the stage's two and those before it.
  assign quotient_next = {quotient, fits};
  assign quotient_out  = 8'(quotient_kept);

  // The first stage also finds c^2 >= er es, where the quotient would pass 255.
  if (CHECK_SATURATION) begin : g_check
    assign saturate = saturate_in || remainder_in >= divisor_in;
  end else begin : g_pass
    assign saturate = saturate_in;
  end

  ste_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load || iterate),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    remainder_out <= fits ? difference[30:0] : doubled[30:0];
    divisor_out   <= divisor;
    quotient_kept <= quotient_next[QUOTIENT_BITS-1:0];
    if (load) begin
      zero_out     <= zero_in;
      saturate_out <= saturate;
    end
  end

endmodule
