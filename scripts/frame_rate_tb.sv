`timescale 1ns/1ps

// Core cycles per frame of ste_top over back-to-back full frames
module frame_rate_tb;

  localparam logic [11:0] AddressId       = 12'h000;
  localparam logic [11:0] AddressControl  = 12'h004;
  localparam logic [11:0] AddressFrame    = 12'h008;
  localparam logic [11:0] AddressWeights  = 12'h00C;
  localparam logic [11:0] AddressStatus   = 12'h010;
  localparam logic [11:0] AddressResults  = 12'h014;
  localparam logic [11:0] AddressThreshold = 12'h018;

  // frame size from the reset value of FRAME, which the bench never writes
  localparam logic [31:0] FrameReset = 32'h00007F1F;
  localparam int Groups = int'(FrameReset[4:0]) + 1;
  localparam int Kernels = int'(FrameReset[14:8]) + 1;
  localparam int FrameBeats = 40 * Groups * (Kernels + 3);
  localparam int FrameResults = 4 * Groups * Kernels;
  localparam int MaxFrames = 8;

  localparam logic [31:0] FrameEndBit = 32'h00002000;
  localparam logic [69:0] RfEmpty = '1;
  localparam logic [63:0] ResultEmpty = '1;
  localparam logic [31:0] ConfigEmpty = '1;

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

  // plusargs
  string case_prefix = "frame_rate";
  longint max_frame_cycles = 0;
  longint timeout_cycles = 4000000;
  longint stall_cycles = 100000;

  // monitor state
  int     frame_total = 0;
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  longint beats_accepted = 0;
  longint first_beat_cycle = 0;
  longint frame_end_cycle = 0;
  bit     streaming = 1'b0;
  bit     word0_pending = 1'b0;
  logic [31:0] word0_value;
  bit     result_seen [FrameResults];
  int     frames_done = 0;
  int     frame_results = 0;
  int     frame_mismatches = 0;
  int     extra_results = 0;
  longint results_total = 0;
  longint worst_frame_cycles = 0;
  longint measured_cycles = 0;

  // errors
  int error_count = 0;

  function automatic void fail(input string message);
    $display("FRAME_RATE ERROR cycle %0d: %s", core_cycle, message);
    error_count++;
  endfunction

  task automatic finish_run();
    if (error_count == 0 && frame_total >= 3 && frames_done == frame_total)
      $display("FRAME_RATE PASS");
    else
      $display("FRAME_RATE FAIL");
    $finish;
  endtask

  // clocks at 120, 60 and 80 MHz
  // clk_axi toggles in the same process as clk_core, so both rising edges
  // fall in one time step ahead of any flop; a divider flop would race.
  initial begin : core_clocks
    forever begin
      #4.167;
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #4.166;
      clk_core = 1'b0;
    end
  end

  initial begin : bus_clock
    #3.217;
    forever begin
      clk_rfbus = ~clk_rfbus;
      #6.25;
    end
  end

  // Inputs change at the falling edge of clk_core. Verilator lets a flop see
  // a write that a timed process makes at the flop's own edge.
  task automatic drive_point();
    @(negedge clk_core);
  endtask

  // case files
  logic [69:0] rf_memory [MaxFrames * FrameBeats + 1];
  logic [63:0] result_memory [MaxFrames * FrameResults + 1];
  logic [31:0] config_memory [2 * MaxFrames + 2];
  logic [31:0] frame_value;
  logic [31:0] weights_value;

  task automatic load_case(input string prefix);
    logic [69:0] beat;
    int bad;

    foreach (config_memory[i])
      config_memory[i] = ConfigEmpty;
    $readmemh({prefix, ".cfg.hex"}, config_memory);
    frame_total = int'(config_memory[0]);
    if (config_memory[0] == ConfigEmpty || frame_total < 3 || frame_total > MaxFrames) begin
      fail($sformatf("%s.cfg.hex: frame count %h, 3 to %0d needed", prefix, config_memory[0], MaxFrames));
      frame_total = 0;
      return;
    end
    if (config_memory[2 * frame_total + 1] != ConfigEmpty || config_memory[2 * frame_total] == ConfigEmpty)
      fail($sformatf("%s.cfg.hex: length does not match %0d frames", prefix, frame_total));
    frame_value = config_memory[1];
    weights_value = config_memory[2];
    for (int f = 1; f < frame_total; f++)
      if (config_memory[1 + 2 * f] != frame_value || config_memory[2 + 2 * f] != weights_value)
        fail($sformatf("%s.cfg.hex: frame %0d has another FRAME or WEIGHTS", prefix, f));
    if (frame_value != FrameReset)
      fail($sformatf("%s.cfg.hex: FRAME %h is not the reset value %h", prefix, frame_value, FrameReset));

    foreach (rf_memory[i])
      rf_memory[i] = RfEmpty;
    $readmemh({prefix, ".rf.hex"}, rf_memory);
    if (rf_memory[frame_total * FrameBeats - 1] == RfEmpty || rf_memory[frame_total * FrameBeats] != RfEmpty)
      fail($sformatf("%s.rf.hex: not %0d beats", prefix, frame_total * FrameBeats));
    bad = 0;
    for (int n = 0; n < frame_total * FrameBeats; n++) begin
      int position = n % FrameBeats;
      beat = rf_memory[n];
      if (beat[67:64] != 4'((position % 40) / 4) || beat[68] != (position == 0)
          || beat[69] != (position == FrameBeats - 1)) begin
        if (bad < 3)
          fail($sformatf("%s.rf.hex: beat %0d has tag %0d first %b last %b", prefix, n, beat[67:64], beat[68], beat[69]));
        bad++;
      end
    end

    foreach (result_memory[i])
      result_memory[i] = ResultEmpty;
    $readmemh({prefix, ".res.hex"}, result_memory);
    if (result_memory[frame_total * FrameResults - 1] == ResultEmpty
        || result_memory[frame_total * FrameResults] != ResultEmpty)
      fail($sformatf("%s.res.hex: not %0d results", prefix, frame_total * FrameResults));
    $display("case %s: %0d frames of %0d beats and %0d results, FRAME %h WEIGHTS %h",
             prefix, frame_total, FrameBeats, FrameResults, frame_value, weights_value);
  endtask

  // AXI master, one access at a time, bready and rready held high
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_sent = 1'b0;
    bit data_sent = 1'b0;
    int cycles = 0;

    @(posedge clk_axi);
    drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    while (!(address_sent && data_sent)) begin
      @(posedge clk_axi);
      if (axi_awvalid && axi_awready === 1'b1)
        address_sent = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_sent = 1'b1;
      drive_point();
      axi_awvalid = !address_sent;
      axi_wvalid = !data_sent;
      if (++cycles > 100) begin
        fail($sformatf("time-out: write of %h not accepted", address));
        return;
      end
    end
    while (axi_bvalid !== 1'b1) begin
      @(posedge clk_axi);
      if (++cycles > 200) begin
        fail($sformatf("time-out: no response to the write of %h", address));
        return;
      end
    end
    if (axi_bresp !== 2'b00)
      fail($sformatf("write of %h answered %b", address, axi_bresp));
    @(posedge clk_axi);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;

    data = 'x;
    @(posedge clk_axi);
    drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      @(posedge clk_axi);
      if (++cycles > 100) begin
        fail($sformatf("time-out: read of %h not accepted", address));
        return;
      end
    end while (axi_arready !== 1'b1);
    drive_point();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) begin
      @(posedge clk_axi);
      if (++cycles > 200) begin
        fail($sformatf("time-out: no data for the read of %h", address));
        return;
      end
    end
    data = axi_rdata;
    if (axi_rresp !== 2'b00)
      fail($sformatf("read of %h answered %b", address, axi_rresp));
    @(posedge clk_axi);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // RF input, never idle: the next frame's first beat follows the last
  task automatic stream_frames();
    int beat = 0;
    logic [69:0] word;

    while (beat < frame_total * FrameBeats) begin
      word = rf_memory[beat];
      drive_point();
      rf_in_valid = 1'b1;
      rf_in_last = word[69];
      rf_in_first = word[68];
      rf_in_line = word[67:64];
      rf_in_data = word[63:0];
      @(posedge clk_core);
      if (rf_in_ready === 1'b1)
        beat++;
    end
    drive_point();
    rf_in_valid = 1'b0;
  endtask

  function automatic void take_result(input logic [31:0] word0, input logic [31:0] word1);
    int line;
    int kernel;
    int index;
    bit frame_end;
    logic [63:0] expected;
    longint cycles;
    string verdict;
    string end_marking;
    string model_match;

    results_total++;
    if (frames_done >= frame_total) begin
      if (extra_results++ < 3)
        fail($sformatf("extra result %h %h after the last frame", word0, word1));
      return;
    end

    line = int'(word0[31:25]);
    kernel = int'(word0[24:18]);
    frame_end = word0[13];
    frame_results++;
    if (line >= 4 * Groups || kernel >= Kernels) begin
      fail($sformatf("frame %0d: result for line %0d kernel %0d lies outside the frame", frames_done, line, kernel));
    end else begin
      index = line * Kernels + kernel;
      if (result_seen[index])
        fail($sformatf("frame %0d: second result for line %0d kernel %0d", frames_done, line, kernel));
      result_seen[index] = 1'b1;
      expected = result_memory[frames_done * FrameResults + index];
      if ({word0 & ~FrameEndBit, word1} != expected) begin
        if (frame_mismatches < 5)
          fail($sformatf("frame %0d line %0d kernel %0d: got %h %h, the model gives %h %h", frames_done,
                         line, kernel, word0 & ~FrameEndBit, word1, expected[63:32], expected[31:0]));
        frame_mismatches++;
      end
    end
    if (!frame_end) begin
      if (frame_results == FrameResults)
        fail($sformatf("frame %0d: no FRAME_END on result %0d of %0d", frames_done, frame_results, FrameResults));
      return;
    end

    // FRAME_END closes the frame
    if (frames_done == 0) begin
      cycles = core_cycle - first_beat_cycle;
      verdict = "from_first_beat";
    end else begin
      cycles = core_cycle - frame_end_cycle;
      measured_cycles += cycles;
      if (cycles > worst_frame_cycles)
        worst_frame_cycles = cycles;
      verdict = (max_frame_cycles > 0 && cycles > max_frame_cycles) ? "over_limit" : "measured";
    end
    end_marking = (frame_results == FrameResults) ? "ok" : "misplaced";
    model_match = (frame_mismatches == 0) ? "ok" : $sformatf("%0d_differ", frame_mismatches);
    $display("FRAME_RATE frame %0d cycles %0d results %0d frame_end %s model %s %s", frames_done, cycles,
             frame_results, end_marking, model_match, verdict);
    if (frame_results != FrameResults)
      fail($sformatf("frame %0d: FRAME_END on result %0d of %0d", frames_done, frame_results, FrameResults));
    if (frame_mismatches != 0)
      fail($sformatf("frame %0d: %0d results differ from the model", frames_done, frame_mismatches));
    if (verdict == "over_limit")
      fail($sformatf("frame %0d: %0d cycles, over the limit of %0d", frames_done, cycles, max_frame_cycles));
    foreach (result_seen[i])
      result_seen[i] = 1'b0;
    frame_results = 0;
    frame_mismatches = 0;
    frame_end_cycle = core_cycle;
    frames_done++;
  endfunction

  // The DUT's outputs are sampled at the rising edge, before its flops update
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    if (streaming) begin
      if ($isunknown(rf_in_ready) || $isunknown(res_valid))
        fail("rf_in_ready or res_valid unknown");

      if (rf_in_valid && rf_in_ready === 1'b1) begin
        if (beats_accepted == 0)
          first_beat_cycle = core_cycle;
        beats_accepted++;
        last_progress_cycle = core_cycle;
      end

      if (res_valid === 1'b1) begin
        last_progress_cycle = core_cycle;
        if ($isunknown(res_data) || $isunknown(res_last))
          fail("result word unknown while res_valid is high");
        if (!word0_pending) begin
          if (res_last)
            fail($sformatf("result word %h has res_last but should be word 0", res_data));
          else begin
            word0_pending = 1'b1;
            word0_value = res_data;
          end
        end else begin
          if (!res_last)
            fail($sformatf("result word %h should be word 1 with res_last", res_data));
          word0_pending = 1'b0;
          take_result(word0_value, res_data);
        end
      end

      // time-outs
      if (frames_done < frame_total && core_cycle - frame_end_cycle > timeout_cycles) begin
        fail($sformatf("time-out: frame %0d has %0d of %0d results after %0d cycles, %0d beats accepted",
                       frames_done, frame_results, FrameResults, timeout_cycles, beats_accepted));
        finish_run();
      end
      if (core_cycle - last_progress_cycle > stall_cycles) begin
        fail($sformatf("time-out: no beat and no result for %0d cycles, frame %0d has %0d results",
                       stall_cycles, frames_done, frame_results));
        finish_run();
      end
      if (error_count >= 20) begin
        $display("stopped after %0d errors", error_count);
        finish_run();
      end
    end
  end

  initial begin : main
    logic [31:0] status;
    logic [31:0] results;
    logic [31:0] id;
    longint frame_cycles_mean;

    void'($value$plusargs("case=%s", case_prefix));
    void'($value$plusargs("max_frame_cycles=%d", max_frame_cycles));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    if (max_frame_cycles > 0)
      $display("limit %0d cycles a frame", max_frame_cycles);
    else
      $display("no limit, measurement only");
    load_case(case_prefix);
    if (frame_total == 0 || error_count != 0)
      finish_run();

    // all three resets for four cycles of their clocks
    fork
      begin
        repeat (4) @(posedge clk_core);
        drive_point();
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_axi);
        drive_point();
        axi_aresetn = 1'b1;
      end
      begin
        repeat (4) @(posedge clk_rfbus);
        @(negedge clk_rfbus);
        rst_rfbus_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_core);

    // configuration at its reset values, which the model's results assume
    axi_read(AddressId, id);
    $display("ID %h", id);
    expect_register("FRAME", AddressFrame, frame_value);
    expect_register("WEIGHTS", AddressWeights, weights_value);
    expect_register("SCORE_THRESHOLD", AddressThreshold, 32'h0);
    if (error_count != 0)
      finish_run();

    // frame 0's time-out runs from here
    streaming = 1'b1;
    frame_end_cycle = core_cycle;
    last_progress_cycle = core_cycle;
    axi_write(AddressControl, 32'h1);
    stream_frames();
    wait (frames_done == frame_total);

    // Late or extra results would show here
    repeat (2000) @(posedge clk_core);
    if (word0_pending)
      fail("word 0 of a result left without its word 1");
    axi_read(AddressStatus, status);
    axi_read(AddressResults, results);
    if (status !== {16'(frame_total), 16'h0000})
      fail($sformatf("STATUS reads %h, expected %0d frames, not busy and no format error", status, frame_total));
    if (results !== 32'(frame_total * FrameResults))
      fail($sformatf("RESULTS reads %0d, expected %0d", results, frame_total * FrameResults));

    frame_cycles_mean = measured_cycles / (frame_total - 1);
    $display("FRAME_RATE beats %0d results %0d frames %0d measured %0d", beats_accepted, results_total,
             frame_total, frame_total - 1);
    $display("FRAME_RATE worst %0d mean %0d cycles a frame, %0.2f cycles a kernel, %0.1f frames/s at 120 MHz",
             worst_frame_cycles, frame_cycles_mean, real'(measured_cycles) / real'((frame_total - 1) * FrameResults),
             120.0e6 / real'(worst_frame_cycles));
    finish_run();
  end

endmodule
