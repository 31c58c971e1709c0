// Normalizer: lane sums to squared normalized correlation and log-likelihood
// The LANES pairs (C, Es) held at the end of a pass enter one a cycle while the output
// queue has room for their result. Each lag takes the kernel's h and er, then runs
// through shifts and clamps, two split multiplies, eight restoring divide stages and
// the Mitchell map, fully pipelined.
module ste_normalizer #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  // lane holds
  input  logic                hold_load,
  input  logic [3:0]          hold_lags,
  input  logic [LANES*29-1:0] cross_sums,
  input  logic [LANES*28-1:0] energy_sums,
  output logic                holds_free,

  // newest kernel energy
  input  logic [3:0]          energy_shift,
  input  logic [14:0]         energy_scaled,

  // output queue
  input  logic                credit_available,
  output logic                admit,
  output logic                llr_valid,
  output logic [7:0]          llr
);

  // admission
  logic [3:0]  hold_remaining;
  logic [3:0]  hold_index;
  logic [5:0]  lag;
  logic [3:0]  kernel_shift;
  logic [14:0] kernel_scaled;
  logic        kernel_clk;

  assign holds_free = hold_remaining == 4'd0;
  assign admit      = !holds_free && credit_available;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_remaining <= 4'd0;
      hold_index     <= 4'd0;
      lag            <= 6'd0;
    end else if (hold_load) begin
      hold_remaining <= hold_lags;
      hold_index     <= 4'd0;
    end else if (admit) begin
      hold_remaining <= hold_remaining - 4'd1;
      hold_index     <= hold_index + 4'd1;
      lag            <= lag + 6'd1;
    end
  end

  // The kernel's h and er are taken with its lag 0, long after its reference was loaded
  // and long before the next kernel's reference is complete.
  ste_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (admit && lag == 6'd0),
    .test_enable (test_enable),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kernel_shift  <= energy_shift;
    kernel_scaled <= energy_scaled;
  end

  // stage 0: selected lag
  logic               stage0_clk;
  logic               valid0;
  logic signed [28:0] cross0;
  logic        [27:0] energy0;
  logic        [3:0]  shift0;
  logic        [14:0] scaled0;

  ste_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    cross0  <= cross_sums[29*hold_index +: 29];
    energy0 <= energy_sums[28*hold_index +: 28];
    shift0  <= lag == 6'd0 ? energy_shift : kernel_shift;
    scaled0 <= lag == 6'd0 ? energy_scaled : kernel_scaled;
  end

  // stage 1: shifts and clamps
  logic               stage1_clk;
  logic               valid1;
  logic signed [28:0] cross_shifted;
  logic        [27:0] energy_shifted;
  logic               cross_positive;
  logic        [14:0] cross_clamped;
  logic        [15:0] energy_clamped;
  logic        [14:0] c1;
  logic        [15:0] es1;
  logic        [14:0] er1;
  logic               zero1;

  assign cross_shifted  = cross0 >>> shift0;
  assign energy_shifted = energy0 >> shift0;
  assign cross_positive = !cross_shifted[28] && cross_shifted != 29'sd0;
  assign cross_clamped  = |cross_shifted[27:15] ? 15'h7fff : cross_shifted[14:0];
  assign energy_clamped = |energy_shifted[27:16] ? 16'hffff : energy_shifted[15:0];

  ste_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    c1    <= cross_clamped;
    es1   <= energy_clamped;
    er1   <= scaled0;
    zero1 <= !cross_positive || scaled0 == 15'd0 || energy_clamped == 16'd0;
  end

  // stage 2: partial products
  logic        stage2_clk;
  logic        valid2;
  logic [22:0] square_low;
  logic [21:0] square_high;
  logic [22:0] divisor_low;
  logic [22:0] divisor_high;
  logic        zero2;

  ste_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    square_low   <= c1 * c1[7:0];
    square_high  <= c1 * c1[14:8];
    divisor_low  <= er1 * es1[7:0];
    divisor_high <= er1 * es1[15:8];
    zero2        <= zero1;
  end

  // stage 3: c^2 and er es
  logic        stage3_clk;
  logic        valid3;
  logic [30:0] square3;
  logic [30:0] divisor3;
  logic        zero3;

  ste_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    square3  <= 31'(square_low) + {1'b0, square_high, 8'd0};
    divisor3 <= 31'(divisor_low) + {divisor_high, 8'd0};
    zero3    <= zero2;
  end

  // stages 4 to 11: quotient bits 7 down to 0
  logic        divide_valid [9];
  logic [30:0] divide_remainder [9];
  logic [30:0] divide_divisor [9];
  logic [7:0]  divide_quotient [9];
  logic        divide_zero [9];
  logic        divide_saturate [9];

  assign divide_valid[0]     = valid3;
  assign divide_remainder[0] = square3;
  assign divide_divisor[0]   = divisor3;
  assign divide_quotient[0]  = 8'd0;
  assign divide_zero[0]      = zero3;
  assign divide_saturate[0]  = 1'b0;

  for (genvar b = 0; b < 8; b++) begin : g_divide
    ste_divide_stage #(
      .CHECK_SATURATION (b == 0)
    ) u_stage (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_enable   (test_enable),
      .valid_in      (divide_valid[b]),
      .remainder_in  (divide_remainder[b]),
      .divisor_in    (divide_divisor[b]),
      .quotient_in   (divide_quotient[b][6:0]),
      .zero_in       (divide_zero[b]),
      .saturate_in   (divide_saturate[b]),
      .valid_out     (divide_valid[b + 1]),
      .remainder_out (divide_remainder[b + 1]),
      .divisor_out   (divide_divisor[b + 1]),
      .quotient_out  (divide_quotient[b + 1]),
      .zero_out      (divide_zero[b + 1]),
      .saturate_out  (divide_saturate[b + 1])
    );
  end

  // stage 12: u = 256 - p
  logic       stage12_clk;
  logic       valid12;
  logic [8:0] u12;

  ste_clock_gate u_stage12_gate (
    .clk         (clk),
    .enable      (divide_valid[8]),
    .test_enable (test_enable),
    .gated_clk   (stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    if (divide_zero[8]) begin
      u12 <= 9'd256;
    end else if (divide_saturate[8]) begin
      u12 <= 9'd1;
    end else begin
      u12 <= 9'd256 - {1'b0, divide_quotient[8]};
    end
  end

  // stage 13: log-likelihood
  logic       stage13_clk;
  logic [7:0] llr_mapped;

  ste_llr_map u_map (
    .u   (u12),
    .llr (llr_mapped)
  );

  ste_clock_gate u_stage13_gate (
    .clk         (clk),
    .enable      (valid12),
    .test_enable (test_enable),
    .gated_clk   (stage13_clk)
  );

  always_ff @(posedge stage13_clk) begin
    llr <= llr_mapped;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid0    <= 1'b0;
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      valid12   <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      valid0    <= admit;
      valid1    <= valid0;
      valid2    <= valid1;
      valid3    <= valid2;
      valid12   <= divide_valid[8];
      llr_valid <= valid12;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(hold_load && !holds_free));
      assert (!(hold_load && hold_lags > 4'(LANES)));
    end
  end

endmodule
