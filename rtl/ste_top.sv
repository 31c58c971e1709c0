// Meshwork-STE top level
module ste_top #(
  parameter int LANES = 8
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_axi,
  input  logic          axi_aresetn,
  input  logic          clk_rfbus,
  input  logic          rst_rfbus_n,

  // RF input from the frame-buffer DMA
  input  logic          rf_in_valid,
  output logic          rf_in_ready,
  input  logic [63:0]   rf_in_data,
  input  logic [3:0]    rf_in_line,
  input  logic          rf_in_first,
  input  logic          rf_in_last,

  // AXI4-Lite configuration
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // results to the display processor
  output logic          res_valid,
  input  logic          res_ready,
  output logic [31:0]   res_data,
  output logic          res_last,

  // RF pass-through bus
  input  logic [129:0]  rfbus_in,
  output logic [129:0]  rfbus_out,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [79:0]   scan_in,
  output logic [79:0]   scan_out
);

endmodule
