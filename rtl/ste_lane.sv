// One lag lane: cross product and search energy of a kernel
module ste_lane (
  input  logic               clk,
  input  logic               test_enable,
  input  logic signed [11:0] reference,
  input  logic signed [11:0] sample,
  input  logic               product_enable,
  input  logic               accumulate_enable,
  input  logic               accumulate_first,
  input  logic               capture,
  output logic signed [28:0] cross_sum,
  output logic        [27:0] energy_sum
);

  logic               product_clk;
  logic               accumulate_clk;
  logic               capture_clk;
  logic signed [23:0] product;
  // verilator lint_off UNUSEDSIGNAL
  logic        [22:0] square_full;
  // verilator lint_on UNUSEDSIGNAL
  logic        [21:0] square;
  logic signed [28:0] cross_accumulator;
  logic        [27:0] energy_accumulator;
  logic signed [28:0] cross_next;
  logic        [27:0] energy_next;

  ste_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  ste_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  ste_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // multiply and square, whose bit 1 is always 0 and is not kept
  assign square_full = 23'(sample * sample);

  always_ff @(posedge product_clk) begin
    product <= reference * sample;
    square  <= {square_full[22:2], square_full[0]};
  end

  // accumulate
  assign cross_next  = (accumulate_first ? 29'sd0 : cross_accumulator) + 29'(product);
  assign energy_next = (accumulate_first ? 28'd0 : energy_accumulator) + {5'd0, square[21:1], 1'b0, square[0]};

  always_ff @(posedge accumulate_clk) begin
    cross_accumulator  <= cross_next;
    energy_accumulator <= energy_next;
  end

  // pass result
  always_ff @(posedge capture_clk) begin
    cross_sum  <= cross_next;
    energy_sum <= energy_next;
  end

endmodule
