// Meshwork-STE top level
module ste_top (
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

  // Resets, re-timed in their own domains
  logic core_reset_n;
  logic axi_reset_n;
  logic rfbus_reset_n;
  logic test_enable;

  ste_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  ste_reset_sync u_axi_reset (
    .clk         (clk_axi),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  ste_reset_sync u_rfbus_reset (
    .clk         (clk_rfbus),
    .reset_in_n  (rst_rfbus_n),
    .test_mode   (test_mode),
    .reset_out_n (rfbus_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // Configuration registers
  logic        register_enable;
  logic [4:0]  register_groups_m1;
  logic [6:0]  register_kernels_m1;
  logic [1:0]  register_axial;
  logic [1:0]  register_lateral;
  logic        status_busy;
  logic        status_format_error;
  logic [15:0] status_frames;
  logic [31:0] status_results;

  ste_axi_registers u_registers (
    .clk_axi             (clk_axi),
    .reset_n             (axi_reset_n),
    .test_enable         (test_enable),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .control_enable      (register_enable),
    .frame_groups_m1     (register_groups_m1),
    .frame_kernels_m1    (register_kernels_m1),
    .weights_axial       (register_axial),
    .weights_lateral     (register_lateral),
    .status_busy         (status_busy),
    .status_format_error (status_format_error),
    .status_frames       (status_frames),
    .status_results      (status_results)
  );

  // RF input and dispatch
  logic        frame_valid;
  logic        frame_ready;
  logic [4:0]  frame_groups_m1;
  logic [6:0]  frame_kernels_m1;
  logic [1:0]  frame_axial;
  logic [1:0]  frame_lateral;
  logic [3:0]  write_valid;
  logic [3:0]  write_ready;
  logic [63:0] write_data;
  logic [7:0]  write_slot;
  logic        write_first;
  logic        frame_start;
  logic        format_mismatch;

  ste_dispatcher u_dispatcher (
    .clk_core            (clk_core),
    .reset_n             (core_reset_n),
    .test_enable         (test_enable),
    .rf_in_valid         (rf_in_valid),
    .rf_in_ready         (rf_in_ready),
    .rf_in_data          (rf_in_data),
    .rf_in_line          (rf_in_line),
    .rf_in_first         (rf_in_first),
    .rf_in_last          (rf_in_last),
    .register_enable     (register_enable),
    .register_groups_m1  (register_groups_m1),
    .register_kernels_m1 (register_kernels_m1),
    .register_axial      (register_axial),
    .register_lateral    (register_lateral),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_groups_m1     (frame_groups_m1),
    .frame_kernels_m1    (frame_kernels_m1),
    .frame_axial         (frame_axial),
    .frame_lateral       (frame_lateral),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_data          (write_data),
    .write_slot          (write_slot),
    .write_first         (write_first),
    .frame_start         (frame_start),
    .format_mismatch     (format_mismatch)
  );

  // Tracking partitions
  logic [3:0]   llr_valid;
  logic [3:0]   llr_ready;
  logic [255:0] llr_data;
  logic [3:0]   llr_last;

  ste_track u_track0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .rf_wr_valid    (write_valid[0]),
    .rf_wr_ready    (write_ready[0]),
    .rf_wr_data     (write_data),
    .rf_wr_slot     (write_slot[1:0]),
    .rf_wr_first    (write_first),
    .cfg_kernels_m1 (frame_kernels_m1),
    .llr_valid      (llr_valid[0]),
    .llr_ready      (llr_ready[0]),
    .llr_data       (llr_data[63:0]),
    .llr_last       (llr_last[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  ste_track u_track1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .rf_wr_valid    (write_valid[1]),
    .rf_wr_ready    (write_ready[1]),
    .rf_wr_data     (write_data),
    .rf_wr_slot     (write_slot[3:2]),
    .rf_wr_first    (write_first),
    .cfg_kernels_m1 (frame_kernels_m1),
    .llr_valid      (llr_valid[1]),
    .llr_ready      (llr_ready[1]),
    .llr_data       (llr_data[127:64]),
    .llr_last       (llr_last[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  ste_track u_track2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .rf_wr_valid    (write_valid[2]),
    .rf_wr_ready    (write_ready[2]),
    .rf_wr_data     (write_data),
    .rf_wr_slot     (write_slot[5:4]),
    .rf_wr_first    (write_first),
    .cfg_kernels_m1 (frame_kernels_m1),
    .llr_valid      (llr_valid[2]),
    .llr_ready      (llr_ready[2]),
    .llr_data       (llr_data[191:128]),
    .llr_last       (llr_last[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  ste_track u_track3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .rf_wr_valid    (write_valid[3]),
    .rf_wr_ready    (write_ready[3]),
    .rf_wr_data     (write_data),
    .rf_wr_slot     (write_slot[7:6]),
    .rf_wr_first    (write_first),
    .cfg_kernels_m1 (frame_kernels_m1),
    .llr_valid      (llr_valid[3]),
    .llr_ready      (llr_ready[3]),
    .llr_data       (llr_data[255:192]),
    .llr_last       (llr_last[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

  // Fusion, peak search, strain and results
  logic frame_done;
  logic result_sent;

  ste_estimator u_estimator (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .test_enable      (test_enable),
    .frame_valid      (frame_valid),
    .frame_ready      (frame_ready),
    .frame_groups_m1  (frame_groups_m1),
    .frame_kernels_m1 (frame_kernels_m1),
    .frame_axial      (frame_axial),
    .frame_lateral    (frame_lateral),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready),
    .llr_data         (llr_data),
    .llr_last         (llr_last),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last),
    .frame_done       (frame_done),
    .result_sent      (result_sent)
  );

  // STATUS and RESULTS
  ste_status u_status (
    .clk_core        (clk_core),
    .reset_n         (core_reset_n),
    .test_enable     (test_enable),
    .frame_start     (frame_start),
    .format_mismatch (format_mismatch),
    .frame_done      (frame_done),
    .result_sent     (result_sent),
    .busy            (status_busy),
    .format_error    (status_format_error),
    .frames          (status_frames),
    .results         (status_results)
  );

  // RF pass-through bus: stage 1 at the west end of the corridor, stage 2 at
  // the east end, and nothing else between the ports.
  logic [129:0] rfbus_middle;

  ste_bus_stage u_bus_west (
    .clk      (clk_rfbus),
    .reset_n  (rfbus_reset_n),
    .data_in  (rfbus_in),
    .data_out (rfbus_middle)
  );

  ste_bus_stage u_bus_east (
    .clk      (clk_rfbus),
    .reset_n  (rfbus_reset_n),
    .data_in  (rfbus_middle),
    .data_out (rfbus_out)
  );

  // Top-level chains are stitched after synthesis, and their ports are
  // unconnected until then
  assign scan_out[79:64] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL
  assign top_scan_in = scan_in[79:64];

endmodule
