// Tracking partition: one A-line against three search lines
// The tile buffer holds the reference line and the three search lines. The lane feed
// runs LANES lag lanes over a kernel in ceil(64/LANES) passes of 32 cycles, and the
// normalizer turns each lag's sums into a log-likelihood byte for the output queue.
module ste_track #(
  parameter int LANES = 6,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // tile-buffer writes
  input  logic                   rf_wr_valid,
  output logic                   rf_wr_ready,
  input  logic [63:0]            rf_wr_data,
  input  logic [1:0]             rf_wr_slot,
  input  logic                   rf_wr_first,

  // static configuration, sampled with the first beat of a line
  input  logic [6:0]             cfg_kernels_m1,

  // log-likelihood vectors
  output logic                   llr_valid,
  input  logic                   llr_ready,
  output logic [63:0]            llr_data,
  output logic                   llr_last,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic reset_n;
  logic test_enable;

  ste_reset_sync u_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  assign test_enable = scan_en || test_mode;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // tile buffer
  logic        line_available;
  logic [6:0]  line_kernels_m1;
  logic        line_take;
  logic [7:0]  release_word;
  logic [7:0]  next_word;
  logic        next_advance;
  logic        next_written;
  logic        search_read;
  logic [8:0]  search_address;
  logic        search_data_valid;
  logic [47:0] search_data;
  logic        reference_read;
  logic [8:0]  reference_address;
  logic        reference_data_valid;
  logic [47:0] reference_data;

  ste_tile_buffer u_tile_buffer (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .write_valid          (rf_wr_valid),
    .write_ready          (rf_wr_ready),
    .write_data           (rf_wr_data),
    .write_slot           (rf_wr_slot),
    .write_first          (rf_wr_first),
    .write_kernels_m1     (cfg_kernels_m1),
    .line_available       (line_available),
    .line_kernels_m1      (line_kernels_m1),
    .line_take            (line_take),
    .release_word         (release_word),
    .next_word            (next_word),
    .next_advance         (next_advance),
    .next_written         (next_written),
    .search_read          (search_read),
    .search_address       (search_address),
    .search_data_valid    (search_data_valid),
    .search_data          (search_data),
    .reference_read       (reference_read),
    .reference_address    (reference_address),
    .reference_data_valid (reference_data_valid),
    .reference_data       (reference_data)
  );

  // lane feed
  logic signed [LANES*12-1:0] window;
  logic signed [11:0]         reference;
  logic                       compute_valid;
  logic                       compute_first;
  logic                       compute_last;
  logic [3:0]                 compute_lags;
  logic                       holds_free;
  logic [3:0]                 energy_shift;
  logic [14:0]                energy_scaled;

  ste_lane_feed #(
    .LANES (LANES)
  ) u_lane_feed (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .test_enable          (test_enable),
    .line_available       (line_available),
    .line_kernels_m1      (line_kernels_m1),
    .line_take            (line_take),
    .release_word         (release_word),
    .next_word            (next_word),
    .next_advance         (next_advance),
    .next_written         (next_written),
    .search_read          (search_read),
    .search_address       (search_address),
    .search_data_valid    (search_data_valid),
    .search_data          (search_data),
    .reference_read       (reference_read),
    .reference_address    (reference_address),
    .reference_data_valid (reference_data_valid),
    .reference_data       (reference_data),
    .window               (window),
    .reference            (reference),
    .compute_valid        (compute_valid),
    .compute_first        (compute_first),
    .compute_last         (compute_last),
    .compute_lags         (compute_lags),
    .holds_free           (holds_free),
    .energy_shift         (energy_shift),
    .energy_scaled        (energy_scaled)
  );

  // lane pipeline flags
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [3:0] product_lags;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= compute_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    product_first <= compute_first;
    product_last  <= compute_last;
    product_lags  <= compute_lags;
  end

  // lag lanes
  logic [LANES*29-1:0] cross_sums;
  logic [LANES*28-1:0] energy_sums;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    ste_lane u_lane (
      .clk               (clk_core),
      .test_enable       (test_enable),
      .reference         (reference),
      .sample            (window[i*12 +: 12]),
      .product_enable    (compute_valid),
      .accumulate_enable (product_valid),
      .accumulate_first  (product_first),
      .capture           (product_valid && product_last),
      .cross_sum         (cross_sums[i*29 +: 29]),
      .energy_sum        (energy_sums[i*28 +: 28])
    );
  end

  // normalizer and output queue
  logic       credit_available;
  logic       admit;
  logic       llr_byte_valid;
  logic [7:0] llr_byte;

  ste_normalizer #(
    .LANES (LANES)
  ) u_normalizer (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .hold_load        (product_valid && product_last),
    .hold_lags        (product_lags),
    .cross_sums       (cross_sums),
    .energy_sums      (energy_sums),
    .holds_free       (holds_free),
    .energy_shift     (energy_shift),
    .energy_scaled    (energy_scaled),
    .credit_available (credit_available),
    .admit            (admit),
    .llr_valid        (llr_byte_valid),
    .llr              (llr_byte)
  );

  ste_llr_fifo #(
    .DEPTH (2)
  ) u_llr_fifo (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .admit            (admit),
    .credit_available (credit_available),
    .llr_in_valid     (llr_byte_valid),
    .llr_in           (llr_byte),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .llr_last         (llr_last)
  );

endmodule
