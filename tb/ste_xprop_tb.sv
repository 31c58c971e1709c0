// Four-state run of ste_top from an unknown start, with no unknown control output after reset
`timescale 1ns/1ps

module ste_xprop_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_LIMIT = 40000;
  localparam int IDLE_CYCLES = 300;
  localparam int MIN_CHECKED = 300;

  // Clocks: clk_axi is clk_core divided by two with aligned rising edges,
  // clk_rfbus runs apart at 80 MHz
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_rfbus = 1'b0;

  initial forever begin
    #4.167 clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #4.166 clk_core = 1'b0;
  end

  initial begin
    #1.913;
    forever #6.25 clk_rfbus = ~clk_rfbus;
  end

  // Inputs are known from time zero; the design's own state is not
  logic          rst_core_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic          rst_rfbus_n = 1'b0;
  logic          rf_in_valid = 1'b0;
  logic [63:0]   rf_in_data = '0;
  logic [3:0]    rf_in_line = '0;
  logic          rf_in_first = 1'b0;
  logic          rf_in_last = 1'b0;
  logic          axi_awvalid = 1'b0;
  logic [11:0]   axi_awaddr = '0;
  logic          axi_wvalid = 1'b0;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_bready = 1'b0;
  logic          axi_arvalid = 1'b0;
  logic [11:0]   axi_araddr = '0;
  logic          axi_rready = 1'b0;
  logic          res_ready = 1'b0;
  logic [129:0]  rfbus_in = '0;

  wire           rf_in_ready;
  wire           axi_awready;
  wire           axi_wready;
  wire           axi_bvalid;
  wire  [1:0]    axi_bresp;
  wire           axi_arready;
  wire           axi_rvalid;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire           res_valid;
  wire  [31:0]   res_data;
  wire           res_last;
  wire  [129:0]  rfbus_out;
  wire  [79:0]   scan_out;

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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Unknown outputs, counted per port, checked at every rising edge of the
  // port's clock once its reset has been released
  bit core_checking = 1'b0;
  bit axi_checking = 1'b0;
  bit rfbus_checking = 1'b0;
  int core_checked = 0;
  int axi_checked = 0;
  int rfbus_checked = 0;
  int unknown_total = 0;
  int unknown_count [string];

  function automatic void unknown(string port, string value);
    if (!unknown_count.exists(port)) begin
      unknown_count[port] = 0;
      $display("unknown %s = %s at %0.3f ns", port, value, $realtime);
    end
    unknown_count[port]++;
    unknown_total++;
  endfunction

  always @(posedge clk_core) if (core_checking) begin
    core_checked++;
    if ($isunknown(rf_in_ready)) unknown("rf_in_ready", $sformatf("%h", rf_in_ready));
    if ($isunknown(res_valid))   unknown("res_valid", $sformatf("%h", res_valid));
    if ($isunknown(res_last))    unknown("res_last", $sformatf("%h", res_last));
    if (res_valid === 1'b1 && $isunknown(res_data))
      unknown("res_data while res_valid", $sformatf("%h", res_data));
  end

  always @(posedge clk_axi) if (axi_checking) begin
    axi_checked++;
    if ($isunknown(axi_awready)) unknown("axi_awready", $sformatf("%h", axi_awready));
    if ($isunknown(axi_wready))  unknown("axi_wready", $sformatf("%h", axi_wready));
    if ($isunknown(axi_bvalid))  unknown("axi_bvalid", $sformatf("%h", axi_bvalid));
    if ($isunknown(axi_arready)) unknown("axi_arready", $sformatf("%h", axi_arready));
    if ($isunknown(axi_rvalid))  unknown("axi_rvalid", $sformatf("%h", axi_rvalid));
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
      unknown("axi_bresp while axi_bvalid", $sformatf("%h", axi_bresp));
    if (axi_rvalid === 1'b1 && $isunknown(axi_rresp))
      unknown("axi_rresp while axi_rvalid", $sformatf("%h", axi_rresp));
    if (axi_rvalid === 1'b1 && $isunknown(axi_rdata))
      unknown("axi_rdata while axi_rvalid", $sformatf("%h", axi_rdata));
  end

  always @(posedge clk_rfbus) if (rfbus_checking) begin
    rfbus_checked++;
    if ($isunknown(rfbus_out)) unknown("rfbus_out", $sformatf("%h", rfbus_out));
  end

  // The start must be unknown, or the run proves nothing: sample the
  // control outputs at the first edge, before any reset has acted
  int unknown_at_start = 0;
  initial begin
    @(posedge clk_core);
    unknown_at_start = $isunknown(rf_in_ready) + $isunknown(res_valid) + $isunknown(res_last)
                     + $isunknown(axi_awready) + $isunknown(axi_wready) + $isunknown(axi_bvalid)
                     + $isunknown(axi_arready) + $isunknown(axi_rvalid) + $isunknown(rfbus_out);
  end

  // Resets at their minimum length: the port goes high after exactly four
  // rising edges of its clock, and the checks start at the next edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(posedge clk_core) core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_axi);
    @(negedge clk_axi) axi_aresetn = 1'b1;
    @(posedge clk_axi) axi_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_rfbus);
    @(negedge clk_rfbus) rst_rfbus_n = 1'b1;
    @(posedge clk_rfbus) rfbus_checking = 1'b1;
  end

  // Pass-through traffic
  always @(negedge clk_rfbus)
    rfbus_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};

  // AXI accesses, inputs changed on the falling edge of clk_core
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk_core);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      address_done |= axi_awvalid && axi_awready === 1'b1;
      data_done |= axi_wvalid && axi_wready === 1'b1;
      @(negedge clk_core);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    do @(posedge clk_axi); while (axi_bvalid !== 1'b1);
    @(negedge clk_core) axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_core);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    do @(posedge clk_axi); while (axi_arready !== 1'b1);
    @(negedge clk_core) axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(posedge clk_axi);
    data = axi_rdata;
    @(negedge clk_core) axi_rready = 1'b0;
  endtask

  // The short frame from its case files
  logic [31:0] frame_config [4];
  logic [69:0] beats [$];
  int result_words = 0;
  int expected_words;

  task automatic load_frame(input string prefix);
    logic [69:0] memory [4096];
    for (int i = 0; i < 4; i++) frame_config[i] = 'x;
    for (int i = 0; i < 4096; i++) memory[i] = 'x;
    $readmemh({prefix, ".cfg.hex"}, frame_config);
    $readmemh({prefix, ".rf.hex"}, memory);
    if (frame_config[0] !== 32'd1) begin
      $display("XPROP FAIL %s.cfg.hex does not hold exactly one frame", prefix);
      $fatal(1);
    end
    for (int i = 0; i < 4096 && !$isunknown(memory[i]); i++)
      beats.push_back(memory[i]);
    expected_words = 2 * 4 * (int'(frame_config[1][4:0]) + 1) * (int'(frame_config[1][14:8]) + 1);
    if (beats.size() != 40 * (int'(frame_config[1][4:0]) + 1) * (int'(frame_config[1][14:8]) + 4)) begin
      $display("XPROP FAIL %s.rf.hex holds %0d beats", prefix, beats.size());
      $fatal(1);
    end
  endtask

  task automatic stream_frame();
    foreach (beats[n]) begin
      @(negedge clk_core);
      {rf_in_last, rf_in_first, rf_in_line, rf_in_data} = beats[n];
      rf_in_valid = 1'b1;
      do @(posedge clk_core); while (rf_in_ready !== 1'b1);
    end
    @(negedge clk_core) rf_in_valid = 1'b0;
  endtask

  // Results, with a stall every eighth cycle
  int core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle++;
    if (res_valid === 1'b1 && res_ready)
      result_words++;
  end
  always @(negedge clk_core)
    res_ready <= core_checking && (core_cycle % 8 != 5);

  function automatic void report(bit timed_out);
    foreach (unknown_count[port])
      $display("port %s unknown in %0d cycles", port, unknown_count[port]);
    $display("unknown at the first edge: %0d of 9 control outputs", unknown_at_start);
    $display("checked cycles: clk_core %0d, clk_axi %0d, clk_rfbus %0d; result words %0d of %0d",
             core_checked, axi_checked, rfbus_checked, result_words, expected_words);
    if (timed_out || unknown_total != 0 || result_words != expected_words || unknown_at_start == 0
        || core_checked < MIN_CHECKED || axi_checked < MIN_CHECKED || rfbus_checked < MIN_CHECKED) begin
      $error("unknown outputs, a known start or an unfinished frame");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
  endfunction

  initial begin
    string prefix;
    logic [31:0] data;
    if (!$value$plusargs("case=%s", prefix))
      prefix = "tests/cases/short";
    load_frame(prefix);

    wait (core_checking && axi_checking);
    axi_read(12'h000, data);
    axi_write(12'h008, frame_config[1]);
    axi_write(12'h00C, frame_config[2]);
    axi_write(12'h004, 32'h1);
    fork
      stream_frame();
      begin
        repeat (50) @(posedge clk_axi);
        axi_read(12'h010, data);
        axi_write(12'h00C, frame_config[2]);
      end
    join
    while (result_words < expected_words && core_cycle < RUN_LIMIT)
      @(posedge clk_core);
    axi_read(12'h010, data);
    axi_read(12'h014, data);
    axi_write(12'h100, 32'h0);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    report(1'b0);
    $finish;
  end

  // Watchdog
  initial begin
    #((RUN_LIMIT + 2 * IDLE_CYCLES) * 8.333ns);
    $display("time-out after %0d clk_core cycles", core_cycle);
    report(1'b1);
    $finish;
  end

endmodule
