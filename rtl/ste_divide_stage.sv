// One quotient bit of p = 256 c^2 / (er es)
module ste_divide_stage #(
  parameter bit CHECK_SATURATION = 1'b0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [30:0] remainder_in,
  input  logic [30:0] divisor_in,
  input  logic [6:0]  quotient_in,
  input  logic        zero_in,
  input  logic        saturate_in,
  output logic        valid_out,
  output logic [30:0] remainder_out,
  output logic [30:0] divisor_out,
  output logic [7:0]  quotient_out,
  output logic        zero_out,
  output logic        saturate_out
);

  logic        stage_clk;
  logic [31:0] doubled;
  // bit 31 is zero wherever the difference is kept
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] difference;
  // verilator lint_on UNUSEDSIGNAL
  logic        fits;
  logic        saturate;

  assign doubled    = {remainder_in, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor_in};
  assign fits       = !difference[32];

  // The first stage also finds c^2 >= er es, where the quotient would pass 255.
  if (CHECK_SATURATION) begin : g_check
    assign saturate = saturate_in || remainder_in >= divisor_in;
  end else begin : g_pass
    assign saturate = saturate_in;
  end

  ste_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    remainder_out <= fits ? difference[30:0] : doubled[30:0];
    divisor_out   <= divisor_in;
    quotient_out  <= {quotient_in, fits};
    zero_out      <= zero_in;
    saturate_out  <= saturate;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
