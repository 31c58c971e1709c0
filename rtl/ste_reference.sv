// Kernel reference register and reference energy
// The 32 reference samples rotate once a pass, so the head gives r[j] to every lane in
// cycle j. A new kernel's samples enter at the tail in the last pass of the previous
// kernel, each replacing the sample just used, or in a priming pass when the lanes are
// idle. Er is summed as the samples enter and gives the shift h and er of the kernel.
module ste_reference (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic               rotate,
  input  logic               load,
  input  logic               load_first,
  input  logic               load_last,
  input  logic signed [11:0] sample_in,
  output logic signed [11:0] reference,
  output logic        [3:0]  energy_shift,
  output logic        [14:0] energy_scaled
);

  logic               samples_clk;
  logic               square_clk;
  logic               sum_clk;
  logic               scale_clk;
  logic signed [11:0] samples [32];
  // verilator lint_off UNUSEDSIGNAL
  logic        [22:0] square_full;
  // verilator lint_on UNUSEDSIGNAL
  logic        [21:0] square;
  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic        [27:0] sum;
  logic        [27:0] sum_next;
  logic               sum_complete;
  logic        [3:0]  sum_shift;

  // rotating register
  ste_clock_gate u_samples_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (test_enable),
    .gated_clk   (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    for (int k = 0; k < 31; k++) begin
      samples[k] <= samples[k + 1];
    end
    samples[31] <= load ? sample_in : samples[0];
  end

  assign reference = samples[0];

  // square of each new sample, whose bit 1 is always 0 and is not kept
  ste_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  assign square_full = 23'(sample_in * sample_in);

  always_ff @(posedge square_clk) begin
    square       <= {square_full[22:2], square_full[0]};
    square_first <= load_first;
    square_last  <= load_last;
  end

  // energy sum
  ste_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  assign sum_next = (square_first ? 28'd0 : sum) + {5'd0, square[21:1], 1'b0, square[0]};

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      sum_complete  <= 1'b0;
    end else begin
      square_valid <= load;
      sum_complete  <= square_valid && square_last;
    end
  end

  // h and er, from the sum while it holds the whole kernel
  always_comb begin
    sum_shift = 4'd0;
    for (int b = 15; b < 28; b++) begin
      if (sum[b]) begin
        sum_shift = 4'(b - 14);
      end
    end
  end

  ste_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (sum_complete),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    energy_shift  <= sum_shift;
    energy_scaled <= 15'(sum >> sum_shift);
  end

endmodule
