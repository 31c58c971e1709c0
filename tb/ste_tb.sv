`timescale 1ns/1ps

// Self-checking top-level testbench of ste_top
module ste_tb;

  // DUT ports
  logic          clk_core = 1'b0;
  logic          clk_axi = 1'b0;
  logic          clk_rfbus = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic          rst_rfbus_n = 1'b0;

  logic          rf_in_valid = 1'b0;
  logic          rf_in_ready;
  logic [63:0]   rf_in_data = '0;
  logic [3:0]    rf_in_line = '0;
  logic          rf_in_first = 1'b0;
  logic          rf_in_last = 1'b0;

  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [11:0]   axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bvalid;
  logic          axi_bready = 1'b1;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [11:0]   axi_araddr = '0;
  logic          axi_rvalid;
  logic          axi_rready = 1'b1;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  logic          res_valid;
  logic          res_ready = 1'b1;
  logic [31:0]   res_data;
  logic          res_last;

  logic [129:0]  rfbus_in = '0;
  logic [129:0]  rfbus_out;

  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [79:0]   scan_in = '0;
  logic [79:0]   scan_out;

  ste_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_axi     (clk_axi),
    .axi_aresetn (axi_aresetn),
    .clk_rfbus   (clk_rfbus),
    .rst_rfbus_n (rst_rfbus_n),
    .rf_in_valid (rf_in_valid),
    .rf_in_ready (rf_in_ready),
    .rf_in_data  (rf_in_data),
    .rf_in_line  (rf_in_line),
    .rf_in_first (rf_in_first),
    .rf_in_last  (rf_in_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .rfbus_in    (rfbus_in),
    .rfbus_out   (rfbus_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // errors
  int error_count = 0;

  function automatic void fail(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // clocks
  real period_ns = 8.333;
  int  core_high_ps = 4166;
  int  core_low_ps = 4167;
  realtime core_fall_time = -1.0;

  // clk_axi is clk_core divided by two in this process, so both rising edges
  // fall in one time step ahead of any flop; a divider flop would race.
  initial begin : core_clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    core_high_ps = $rtoi(period_ns * 500.0);
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(core_high_ps / 1000.0);
      core_fall_time = $realtime;
      clk_core = 1'b0;
    end
  end

  // Sequences change the DUT's inputs at the falling edge of clk_core, which
  // no rising edge of clk_core or clk_axi shares. Verilator lets a flop see a
  // non-blocking write that a timed process makes at the flop's own edge, so
  // inputs written at a rising edge would race.
  task automatic to_drive_point();
    if ($realtime != core_fall_time)
      @(negedge clk_core);
  endtask

  // 80 MHz with a phase that never lines up with the core edges for long
  initial begin : bus_clock
    #3.217;
    forever begin
      clk_rfbus = ~clk_rfbus;
      #6.25;
    end
  end

  `include "ste_tb_cases.svh"
  `include "ste_tb_core.svh"
  `include "ste_tb_axi.svh"
  `include "ste_tb_bus.svh"
  `include "ste_tb_tests.svh"

  // watchdog
  longint run_limit_cycles = 400000;
  int stall_limit_cycles = 20000;

  always @(posedge clk_core) begin
    if (core_cycle > run_limit_cycles) begin
      $display("ERROR: watchdog, run longer than %0d core cycles", run_limit_cycles);
      report_pending();
      $display("BENCH FAIL");
      $finish;
    end
    if (core_cycle - last_progress_cycle > longint'(stall_limit_cycles)) begin
      $display("ERROR: watchdog, no transfer on any port for %0d core cycles", stall_limit_cycles);
      report_pending();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // test selection
  string test_name = "";
  int seed = 1;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    if ($value$plusargs("cases=%s", case_directory))
      $display("case files from %s", case_directory);
    if ($value$plusargs("ready_percent=%d", sink_ready_percent))
      $display("res_ready high %0d%% of the time", sink_ready_percent);
    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload":    test_workload();
      "frames":      test_frames();
      "stalls":      test_stalls();
      "axi":         test_axi();
      "reset_core":  test_reset_core();
      "reset_axi":   test_reset_axi();
      "reset_rfbus": test_reset_rfbus();
      "reset_all":   test_reset_all();
      "reset_sweep": test_reset_sweep();
      "format":      test_format();
      "backlog":     test_backlog();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
