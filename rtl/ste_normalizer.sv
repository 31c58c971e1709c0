// Normalizer: lane sums to squared normalized correlation and log-likelihood
// The LANES pairs (C, Es) held at the end of a pass enter one every second cycle while
// the output queue has room for their result, so a pass of up to ten lags is done in
// 20 of its 32 cycles. Each lag takes the kernel's h and er, is shifted and clamped,
// and shares two half-width multipliers and one adder between c^2 and er es. Four
// two-cycle divide stages and the Mitchell map follow.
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

  localparam int LATENCY = 15;

  // Age of the lags in flight: age[t] is set t cycles after an admission, and the
  // register of each step below loads at a fixed age.
  logic [LATENCY:1] age;

  // admission
  logic [3:0]  hold_remaining;
  logic [3:0]  hold_index;
  logic [5:0]  lag;
  logic [3:0]  kernel_shift;
  logic [14:0] kernel_scaled;
  logic        kernel_clk;

  assign holds_free = hold_remaining == 4'd0;
  assign admit      = !holds_free && credit_available && !age[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_remaining <= 4'd0;
      hold_index     <= 4'd0;
      lag            <= 6'd0;
      age            <= '0;
    end else begin
      age <= {age[LATENCY-1:1], admit};
      if (hold_load) begin
        hold_remaining <= hold_lags;
        hold_index     <= 4'd0;
      end else if (admit) begin
        hold_remaining <= hold_remaining - 4'd1;
        hold_index     <= hold_index + 4'd1;
        lag            <= lag + 6'd1;
      end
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

  // selected lag
  logic               select_clk;
  logic signed [28:0] hold_cross;
  logic        [27:0] hold_energy;
  logic signed [28:0] cross0;
  logic        [27:0] energy0;
  logic        [3:0]  shift0;
  logic        [14:0] scaled0;

  always_comb begin
    hold_cross  = cross_sums[28:0];
    hold_energy = energy_sums[27:0];
    for (int i = 1; i < LANES; i++) begin
      if (hold_index == 4'(i)) begin
        hold_cross  = cross_sums[29*i +: 29];
        hold_energy = energy_sums[28*i +: 28];
      end
    end
  end

  ste_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    cross0  <= hold_cross;
    energy0 <= hold_energy;
    shift0  <= lag == 6'd0 ? energy_shift : kernel_shift;
    scaled0 <= lag == 6'd0 ? energy_scaled : kernel_scaled;
  end

  // shifts and clamps
  logic               clamp_clk;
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

  ste_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (age[1]),
    .test_enable (test_enable),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    c1    <= cross_clamped;
    es1   <= energy_clamped;
    er1   <= scaled0;
    zero1 <= !cross_positive || scaled0 == 15'd0 || energy_clamped == 16'd0;
  end

  // c times c at age 2, er times es at age 3, in two halves
  logic        product_clk;
  logic [14:0] multiplicand;
  logic [15:0] multiplier;
  logic [22:0] product_low;
  logic [22:0] product_high;

  assign multiplicand = age[2] ? c1 : er1;
  assign multiplier   = age[2] ? {1'b0, c1} : es1;

  ste_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (age[2] || age[3]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low  <= multiplicand * multiplier[7:0];
    product_high <= multiplicand * multiplier[15:8];
  end

  // c^2 at age 3, er es at age 4
  logic        square_clk;
  logic        divisor_clk;
  logic [30:0] product_sum;
  logic [30:0] square;
  logic        square_zero;
  logic [30:0] divisor;

  assign product_sum = 31'(product_low) + {product_high, 8'd0};

  ste_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (age[3]),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square      <= product_sum;
    square_zero <= zero1;
  end

  ste_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (age[4]),
    .test_enable (test_enable),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= product_sum;
  end

  // ages 5 to 12: quotient bits 7 down to 0
  logic [30:0] divide_remainder [5];
  logic [30:0] divide_divisor [5];
  logic [7:0]  divide_quotient [5];
  logic        divide_zero [5];
  logic        divide_saturate [5];

  assign divide_remainder[0] = square;
  assign divide_divisor[0]   = divisor;
  assign divide_quotient[0]  = 8'd0;
  assign divide_zero[0]      = square_zero;
  assign divide_saturate[0]  = 1'b0;

  for (genvar b = 0; b < 4; b++) begin : g_divide
    ste_divide_stage #(
      .CHECK_SATURATION (b == 0),
      .QUOTIENT_BITS    (2 * b + 2)
    ) u_stage (
      .clk           (clk),
      .test_enable   (test_enable),
      .load          (age[5 + 2*b]),
      .iterate       (age[6 + 2*b]),
      .remainder_in  (divide_remainder[b]),
      .divisor_in    (divide_divisor[b]),
      .quotient_in   (divide_quotient[b]),
      .zero_in       (divide_zero[b]),
      .saturate_in   (divide_saturate[b]),
      .remainder_out (divide_remainder[b + 1]),
      .divisor_out   (divide_divisor[b + 1]),
      .quotient_out  (divide_quotient[b + 1]),
      .zero_out      (divide_zero[b + 1]),
      .saturate_out  (divide_saturate[b + 1])
    );
  end

  // u = 256 - p at age 13
  logic       u_clk;
  logic [8:0] u;

  ste_clock_gate u_u_gate (
    .clk         (clk),
    .enable      (age[13]),
    .test_enable (test_enable),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    if (divide_zero[4]) begin
      u <= 9'd256;
    end else if (divide_saturate[4]) begin
      u <= 9'd1;
    end else begin
      u <= 9'd256 - {1'b0, divide_quotient[4]};
    end
  end

  // log-likelihood at age 14
  logic       llr_clk;
  logic [7:0] llr_mapped;

  ste_llr_map u_map (
    .u   (u),
    .llr (llr_mapped)
  );

  ste_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (age[14]),
    .test_enable (test_enable),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    llr <= llr_mapped;
  end

  assign llr_valid = age[15];

  // Checks start at the first reset, so that a random start state cannot trip them.
  // The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checking) begin
      assert (!(hold_load && !holds_free));
      assert (!(hold_load && hold_lags > 4'(LANES)));
    end
  end

endmodule
