// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module ste_scan_tb;

`ifdef SCAN_PARTITION
  localparam int PORTS = 16;
  localparam int PARTITIONS = 1;
`else
  localparam int PORTS = 80;
  localparam int PARTITIONS = 4;
`endif
  localparam int PARTITION_CHAINS = 16;
  localparam int MAX_LENGTH = 250;
  localparam realtime PERIOD = 40ns;

  // Shift phases, each long enough to flush the longest chain: zeros, ones,
  // then two random runs, the second with every reset port asserted
  localparam int PHASE = MAX_LENGTH + 16;
  localparam int CYCLES = 5 * PHASE;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Design in shift mode: every clock on the one 40 ns clock, functional inputs low
`ifdef SCAN_PARTITION
  ste_track dut (
    .clk_core       (clock),
    .rst_core_n     (reset_n),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_kernels_m1 ('0),
    .rf_wr_valid    (1'b0),
    .rf_wr_ready    (),
    .rf_wr_first    (1'b0),
    .rf_wr_slot     ('0),
    .rf_wr_data     ('0),
    .llr_valid      (),
    .llr_ready      (1'b0),
    .llr_data       (),
    .llr_last       ()
  );
`else
  ste_top dut (
    .clk_core       (clock),
    .clk_axi        (clock),
    .clk_rfbus      (clock),
    .rst_core_n     (reset_n),
    .axi_aresetn    (reset_n),
    .rst_rfbus_n    (reset_n),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rf_in_valid    (1'b0),
    .rf_in_ready    (),
    .rf_in_data     ('0),
    .rf_in_line     ('0),
    .rf_in_first    (1'b0),
    .rf_in_last     (1'b0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .res_last       (),
    .rfbus_in       ('0),
    .rfbus_out      ()
  );
`endif

  // Chain table: port, clock, length in the flow's report and in the netlist,
  // gated flops and reset synchronizer flops
  int         length    [PORTS];
  int         traced    [PORTS];
  int         gated     [PORTS];
  int         resets    [PORTS];
  string      clock_name[PORTS];
  string      owner     [PORTS];
  bit         listed    [PORTS];
  int         failures = 0;

  task automatic read_table(input string file_name, input bit partition);
    int    handle;
    string line;
    int    index, flops, netlist, gate_count, reset_count;
    string clock_text;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot open chain table %s", file_name);
      $fatal(1);
    end
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "chain %d clock %s flops %d netlist %d gated %d resets %d",
                  index, clock_text, flops, netlist, gate_count, reset_count) != 6) begin
        $display("SCAN FAIL unparsed chain table line: %s", line);
        $fatal(1);
      end
      for (int copy = 0; copy < (partition ? PARTITIONS : 1); copy++) begin
        int port;
        port = partition ? copy * PARTITION_CHAINS + index : index;
        if (port >= PORTS || (partition && index >= PARTITION_CHAINS)) begin
          $display("SCAN FAIL chain %0d of %s has no port", index, file_name);
          $fatal(1);
        end
        length[port]     = flops;
        traced[port]     = netlist;
        gated[port]      = gate_count;
        resets[port]     = reset_count;
        clock_name[port] = clock_text;
`ifdef SCAN_PARTITION
        owner[port]      = $sformatf("ste_track.%0d", index);
`else
        owner[port]      = partition ? $sformatf("u_track%0d.%0d", copy, index) : "ste_top";
`endif
        listed[port]     = 1'b1;
      end
    end
    $fclose(handle);
  endtask

  // Stimulus and response, one bit a cycle a chain
  bit   stimulus [PORTS][CYCLES];
  logic response [PORTS][CYCLES];

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_stimulus(input int seed);
    bit [31:0] state;
    for (int port = 0; port < PORTS; port++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (port * 32'h85eb_ca6b);
      if (state == 0)
        state = 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        case (cycle / PHASE)
          0:       stimulus[port][cycle] = 1'b0;
          1:       stimulus[port][cycle] = 1'b1;
          default: stimulus[port][cycle] = next_random(state) >> 31;
        endcase
      end
    end
  endtask

  // Shortest delay at which the response repeats the stimulus from then on
  function automatic int measured_length(int port);
    for (int delay = 1; delay <= 2 * MAX_LENGTH; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++)
        if (response[port][cycle] !== stimulus[port][cycle - delay])
          match = 1'b0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic int mismatches(int port, int delay);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (response[port][cycle] !== stimulus[port][cycle - delay])
        count++;
    return count;
  endfunction

  initial begin
    string track_table, top_table;
    int    seed;
    int    chains;

    chains = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("track_chains=%s", track_table)) begin
      $display("SCAN FAIL no +track_chains table");
      $fatal(1);
    end
    read_table(track_table, 1'b1);
`ifndef SCAN_PARTITION
    if (!$value$plusargs("top_chains=%s", top_table)) begin
      $display("SCAN FAIL no +top_chains table");
      $fatal(1);
    end
    read_table(top_table, 1'b0);
`endif
    make_stimulus(seed);

    // Shift: inputs change on the falling edge, outputs are sampled there
    // first, so a bit taken at rising edge n is seen at falling edge n + L
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int port = 0; port < PORTS; port++) begin
        response[port][cycle] = scan_out[port];
        scan_in[port] = stimulus[port][cycle];
      end
      reset_n = cycle < 4 * PHASE;
    end

    // One line a chain
    for (int port = 0; port < PORTS; port++) begin
      int    shifted;
      string verdict;
      if (!listed[port]) begin
        $display("chain %0d not in any chain table FAIL", port);
        failures++;
        continue;
      end
      chains++;
      shifted = measured_length(port);
      verdict = "";
      if (length[port] > MAX_LENGTH)
        verdict = {verdict, $sformatf(" longer than %0d", MAX_LENGTH)};
      if (traced[port] != length[port])
        verdict = {verdict, " netlist and report differ"};
      if (shifted != length[port])
        verdict = {verdict, $sformatf(" %0d of %0d bits wrong at the report's length",
                                      mismatches(port, length[port]), CYCLES - length[port])};
      if (verdict != "")
        failures++;
      $display("chain %0d %s %s report %0d netlist %0d shifted %0s gated %0d reset_sync %0d %s",
               port, owner[port], clock_name[port], length[port], traced[port],
               shifted < 0 ? "none" : $sformatf("%0d", shifted),
               gated[port], resets[port], verdict == "" ? "ok" : {"FAIL", verdict});
    end

    if (chains == 0 || failures != 0) begin
      $error("scan shift failed");
      $display("SCAN FAIL %0d of %0d chains", failures, PORTS);
    end else
      $display("SCAN PASS %0d chains, %0d cycles of 40 ns", chains, CYCLES);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (CYCLES + 100));
    $display("SCAN FAIL time-out");
    $fatal(1);
  end

endmodule
