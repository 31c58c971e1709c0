// AXI4-Lite master, register model and monitor

localparam logic [11:0] AddressId      = 12'h000;
localparam logic [11:0] AddressControl = 12'h004;
localparam logic [11:0] AddressFrame   = 12'h008;
localparam logic [11:0] AddressWeights = 12'h00C;
localparam logic [11:0] AddressStatus  = 12'h010;
localparam logic [11:0] AddressResults = 12'h014;

localparam logic [31:0] IdValue = 32'h53544501;
localparam logic [31:0] FrameReset = 32'h00007F1F;
localparam logic [31:0] WeightsReset = 32'h00000102;

localparam logic [1:0] Okay = 2'b00;
localparam logic [1:0] SlaveError = 2'b10;

localparam int Together = 0;
localparam int AddressFirst = 1;
localparam int DataFirst = 2;

logic [2:0] axi_history = 3'b111;
int  axi_history_count = 0;
wire axi_in_reset = (axi_history_count >= 3) && !axi_history[2];
bit  axi_checking = 1'b0;
bit  axi_window_last = 1'b0;
int  axi_reset_count = 0;
bit  axi_random_ready = 1'b0;

// register model
logic [31:0] model_control = '0;
logic [31:0] model_frame = FrameReset;
logic [31:0] model_weights = WeightsReset;

// monitor state
bit  aw_taken = 1'b0;
bit  w_taken = 1'b0;
logic [11:0] aw_address = '0;
logic [31:0] w_data = '0;
logic [3:0]  w_strobe = '0;
bit  write_open = 1'b0;
logic [1:0] write_response = Okay;
bit  read_open = 1'b0;
logic [11:0] read_address = '0;
logic [31:0] read_expected = '0;
bit  read_known = 1'b0;
logic [1:0] read_response = Okay;
bit  b_hold = 1'b0;
logic [1:0] b_hold_response = Okay;
bit  r_hold = 1'b0;
logic [31:0] r_hold_data = '0;
logic [1:0] r_hold_response = Okay;
int  same_cycle_count = 0;
int  axi_transfers = 0;

function automatic bit mapped(input logic [11:0] address);
  return address inside {AddressId, AddressControl, AddressFrame, AddressWeights,
                         AddressStatus, AddressResults};
endfunction

function automatic void model_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe);
  case (address)
    AddressControl:
      if (strobe[0]) begin
        if (model_control[0] && !data[0])
          enable_off_cycle = core_cycle;
        model_control[0] = data[0];
      end
    AddressFrame: begin
      if (strobe[0])
        model_frame[4:0] = data[4:0];
      if (strobe[1])
        model_frame[14:8] = (data[14:8] < 7'd7) ? 7'd7 : data[14:8];
    end
    AddressWeights: begin
      if (strobe[0])
        model_weights[1:0] = data[1:0];
      if (strobe[1])
        model_weights[9:8] = data[9:8];
    end
    default: ;
  endcase
  enable_model = model_control[0];
endfunction

function automatic void model_reset();
  if (model_control[0])
    enable_off_cycle = core_cycle;
  model_control = '0;
  model_frame = FrameReset;
  model_weights = WeightsReset;
  enable_model = 1'b0;
endfunction

// value a read returns, where the bench can know it
function automatic bit model_read(input logic [11:0] address, output logic [31:0] data);
  data = '0;
  case (address)
    AddressId:      data = IdValue;
    AddressControl: data = model_control;
    AddressFrame:   data = model_frame;
    AddressWeights: data = model_weights;
    AddressStatus:  return 1'b0;
    AddressResults: return 1'b0;
    default:        data = '0;
  endcase
  return 1'b1;
endfunction

// AXI monitor
always @(posedge clk_axi) begin
  axi_history <= {axi_history[1:0], axi_aresetn};
  if (axi_history_count < 3)
    axi_history_count <= axi_history_count + 1;

  if (axi_in_reset) begin
    if (!axi_window_last)
      axi_reset_count++;
    axi_checking = 1'b1;
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      fail("an AXI ready is not low while the AXI logic is in reset");
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail("an AXI response is offered while the AXI logic is in reset");
    model_reset();
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
  end else if (axi_checking) begin
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail("an AXI ready or valid is unknown");

    // responses, held until taken
    if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_hold_response))
      fail("write response changed or withdrawn before it was taken");
    if (r_hold && (axi_rvalid !== 1'b1 || axi_rdata !== r_hold_data || axi_rresp !== r_hold_response))
      fail("read response changed or withdrawn before it was taken");
    b_hold = (axi_bvalid === 1'b1) && !axi_bready;
    b_hold_response = axi_bresp;
    r_hold = (axi_rvalid === 1'b1) && !axi_rready;
    r_hold_data = axi_rdata;
    r_hold_response = axi_rresp;

    if (axi_bvalid === 1'b1) begin
      if (!write_open)
        fail("write response without a write");
      else if (axi_bready) begin
        if (axi_bresp !== write_response)
          fail($sformatf("write of %h: bresp %b, expected %b", aw_address, axi_bresp, write_response));
        write_open = 1'b0;
        axi_transfers++;
        last_progress_cycle = core_cycle;
      end
    end
    if (axi_rvalid === 1'b1) begin
      if (!read_open)
        fail("read response without a read");
      else if (axi_rready) begin
        if (axi_rresp !== read_response)
          fail($sformatf("read of %h: rresp %b, expected %b", read_address, axi_rresp, read_response));
        if (read_known && axi_rdata !== read_expected)
          fail($sformatf("read of %h: %h, expected %h", read_address, axi_rdata, read_expected));
        if (read_address == AddressStatus && (axi_rdata & 32'h0000FFFC) != 0)
          fail($sformatf("STATUS reserved bits set: %h", axi_rdata));
        if ($isunknown(axi_rdata))
          fail($sformatf("read of %h: unknown bits %h", read_address, axi_rdata));
        read_open = 1'b0;
        axi_transfers++;
        last_progress_cycle = core_cycle;
      end
    end

    // requests; a read sees the registers before a write taken at this edge
    if (axi_arvalid && axi_arready === 1'b1) begin
      if (read_open)
        fail("read address taken while a read is open");
      read_open = 1'b1;
      read_address = axi_araddr;
      read_known = model_read(axi_araddr, read_expected);
      read_response = mapped(axi_araddr) ? Okay : SlaveError;
      if (axi_awvalid && axi_awready === 1'b1 && axi_wvalid && axi_wready === 1'b1 &&
          axi_awaddr == axi_araddr)
        same_cycle_count++;
      else if (aw_taken && axi_wvalid && axi_wready === 1'b1 && aw_address == axi_araddr)
        same_cycle_count++;
      else if (w_taken && axi_awvalid && axi_awready === 1'b1 && axi_awaddr == axi_araddr)
        same_cycle_count++;
    end
    if (axi_awvalid && axi_awready === 1'b1) begin
      if (aw_taken || write_open)
        fail("write address taken while a write is open");
      aw_taken = 1'b1;
      aw_address = axi_awaddr;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      if (w_taken || write_open)
        fail("write data taken while a write is open");
      w_taken = 1'b1;
      w_data = axi_wdata;
      w_strobe = axi_wstrb;
    end
    if (aw_taken && w_taken) begin
      model_write(aw_address, w_data, w_strobe);
      write_open = 1'b1;
      write_response = mapped(aw_address) ? Okay : SlaveError;
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end
  end
  axi_window_last = axi_in_reset;
end

// response readies
always @(posedge clk_axi) begin
  axi_bready <= axi_random_ready ? ($urandom_range(2) != 0) : 1'b1;
  axi_rready <= axi_random_ready ? ($urandom_range(2) != 0) : 1'b1;
end

// Master tasks. Each starts at the next clk_axi edge and gives up, with done
// clear, once it sees axi_aresetn low, as a master in the same reset would.
task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int order, input int gap, output logic [1:0] response, output bit done);
  int address_wait;
  int data_wait;
  bit address_sent;
  bit data_sent;
  int cycle;

  address_wait = (order == DataFirst) ? gap : 0;
  data_wait = (order == AddressFirst) ? gap : 0;
  address_sent = 1'b0;
  data_sent = 1'b0;
  done = 1'b0;
  response = 2'bxx;
  cycle = 0;
  @(posedge clk_axi);
  while (!(address_sent && data_sent)) begin
    to_drive_point();
    axi_awvalid = !address_sent && cycle >= address_wait;
    axi_awaddr = address;
    axi_wvalid = !data_sent && cycle >= data_wait;
    axi_wdata = data;
    axi_wstrb = strobe;
    @(posedge clk_axi);
    if (axi_aresetn !== 1'b1) begin
      to_drive_point();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      return;
    end
    if (axi_awvalid && axi_awready === 1'b1)
      address_sent = 1'b1;
    if (axi_wvalid && axi_wready === 1'b1)
      data_sent = 1'b1;
    cycle++;
  end
  to_drive_point();
  axi_awvalid = 1'b0;
  axi_wvalid = 1'b0;
  while (!(axi_bvalid === 1'b1 && axi_bready)) begin
    @(posedge clk_axi);
    if (axi_aresetn !== 1'b1)
      return;
  end
  response = axi_bresp;
  done = 1'b1;
endtask

task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                        output logic [1:0] response, output bit done);
  done = 1'b0;
  data = 'x;
  response = 2'bxx;
  @(posedge clk_axi);
  to_drive_point();
  axi_arvalid = 1'b1;
  axi_araddr = address;
  do begin
    @(posedge clk_axi);
    if (axi_aresetn !== 1'b1) begin
      to_drive_point();
      axi_arvalid = 1'b0;
      return;
    end
  end while (axi_arready !== 1'b1);
  to_drive_point();
  axi_arvalid = 1'b0;
  while (!(axi_rvalid === 1'b1 && axi_rready)) begin
    @(posedge clk_axi);
    if (axi_aresetn !== 1'b1)
      return;
  end
  data = axi_rdata;
  response = axi_rresp;
  done = 1'b1;
endtask

// plain accesses that must complete with the given response
task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF, input int order = Together,
                              input int gap = 0);
  logic [1:0] response;
  bit done;
  axi_write(address, data, strobe, order, gap, response, done);
  if (!done)
    fail($sformatf("write of %h did not complete", address));
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data);
  logic [1:0] response;
  bit done;
  axi_read(address, data, response, done);
  if (!done)
    fail($sformatf("read of %h did not complete", address));
endtask

task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask = '1);
  logic [31:0] data;
  read_register(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
endtask

task automatic pulse_axi_reset(input int cycles);
  to_drive_point();
  axi_aresetn = 1'b0;
  repeat (cycles) @(posedge clk_axi);
  to_drive_point();
  axi_aresetn = 1'b1;
endtask

// frame configuration and enable
int last_configured = -1;

task automatic configure_frame(input int frame);
  write_register(AddressFrame, frame_register[frame]);
  write_register(AddressWeights, weights_register[frame]);
  last_configured = frame;
endtask

task automatic enable_frames(input int frame);
  configure_frame(frame);
  write_register(AddressControl, 32'h1);
endtask

// STATUS and RESULTS once the core is idle
task automatic check_counters();
  logic [31:0] expected;
  expected = {16'(frames_since_reset), 14'h0, format_error_expected, 1'b0};
  expect_register(AddressStatus, expected);
  expect_register(AddressResults, 32'(results_since_reset));
endtask
