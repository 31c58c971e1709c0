// Weighted sum of a kernel's vector and its four neighbours, eight lags a word
module ste_fusion (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  // term controls, two cycles ahead of their data
  input  logic        term_active,
  input  logic [2:0]  term_weight,
  input  logic        term_first,
  input  logic        term_final,
  input  logic [2:0]  term_word,
  input  logic [63:0] read_data,

  // fused word, in the cycle in which its last term is added
  output logic        word_valid,
  output logic [2:0]  word_index,
  output logic [95:0] word_scores
);

  // Align controls with the read registers
  logic [1:0] active_delay;
  logic [2:0] weight_delay [2];
  logic [1:0] first_delay;
  logic [1:0] final_delay;
  logic [2:0] word_delay [2];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      active_delay <= 2'b00;
      final_delay <= 2'b00;
    end else begin
      active_delay <= {active_delay[0], term_active};
      final_delay <= {final_delay[0], term_active && term_final};
    end
  end

  always_ff @(posedge clk_core) begin
    weight_delay[0] <= term_weight;
    weight_delay[1] <= weight_delay[0];
    first_delay <= {first_delay[0], term_first};
    word_delay[0] <= term_word;
    word_delay[1] <= word_delay[0];
  end

  // Accumulate, 4 own + wa (up + down) + wl (left + right)
  logic [2:0]  weight;
  logic [11:0] sum [8];
  logic [11:0] total [8];
  logic        sum_clock;

  assign weight = weight_delay[1];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [11:0] lag;
      logic [11:0] shifted;
      logic [11:0] single;
      lag = {4'd0, read_data[8*n +: 8]};
      shifted = weight[2] ? lag << 2 : (weight[1] ? lag << 1 : 12'd0);
      single = weight[0] ? lag : 12'd0;
      total[n] = (first_delay[1] ? 12'd0 : sum[n]) + shifted + single;
    end
  end

  ste_clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (active_delay[1]),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= total;
  end

  // Finished word, taken by the peak search
  assign word_valid = final_delay[1];
  assign word_index = word_delay[1];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      word_scores[12*n +: 12] = total[n];
    end
  end

endmodule
