// Tracking partition: one A-line against three search lines
module ste_track #(
  parameter int LANES = 8,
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
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign rf_wr_ready = 1'b0;
  assign llr_valid   = 1'b0;
  assign llr_data    = '0;
  assign llr_last    = 1'b0;
  assign scan_out    = '0;

endmodule
