// Pass-through bus: random words in, the same words out two edges later

logic [1:0]   bus_history = 2'b11;
int           bus_history_count = 0;
logic [129:0] bus_stage1 = '0;
logic [129:0] bus_stage2 = '0;
bit           bus_stage1_known = 1'b0;
bit           bus_stage2_known = 1'b0;
int           bus_checked = 0;
int           bus_cleared = 0;

always @(posedge clk_rfbus) begin
  bit active;
  bit active_known;

  rfbus_in <= 130'({$urandom, $urandom, $urandom, $urandom, $urandom});

  // rfbus_out now is the second stage after the previous edge
  if (bus_stage2_known) begin
    if (rfbus_out !== bus_stage2)
      fail($sformatf("rfbus_out %h, expected %h", rfbus_out, bus_stage2));
    bus_checked++;
    if (bus_stage2 == '0)
      bus_cleared++;
  end

  // Stages at this edge. The synchronizer holds them in reset when the port
  // was sampled low two edges before, or at once when test_mode bypasses it.
  active_known = test_mode || (bus_history_count >= 2);
  active = test_mode ? !rst_rfbus_n : !bus_history[1];
  bus_stage2_known = active_known && (active || bus_stage1_known);
  bus_stage2 = active ? '0 : bus_stage1;
  bus_stage1_known = active_known;
  bus_stage1 = active ? '0 : rfbus_in;

  bus_history = {bus_history[0], rst_rfbus_n};
  if (bus_history_count < 2)
    bus_history_count++;
end

task automatic pulse_bus_reset(input int cycles);
  @(negedge clk_rfbus);
  rst_rfbus_n = 1'b0;
  repeat (cycles) @(posedge clk_rfbus);
  @(negedge clk_rfbus);
  rst_rfbus_n = 1'b1;
endtask
