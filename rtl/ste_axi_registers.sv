// AXI4-Lite slave and configuration registers
// One write and one read are handled at a time. A write happens at the edge
// at which the later of its address and data is accepted, and a read samples
// the registers at the edge at which its address is accepted, so a read and a
// write accepted together return the value from before the write. STATUS and
// RESULTS are read straight from the core counters, which is a timed path
// because clk_axi is clk_core divided by two with aligned edges.
module ste_axi_registers (
  input  logic        clk_axi,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // Reserved bits and the upper byte lanes hold no field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // register fields
  output logic        control_enable,
  output logic [4:0]  frame_groups_m1,
  output logic [6:0]  frame_kernels_m1,
  output logic [1:0]  weights_axial,
  output logic [1:0]  weights_lateral,

  // core-domain status
  input  logic        status_busy,
  input  logic        status_format_error,
  input  logic [15:0] status_frames,
  input  logic [31:0] status_results
);

  localparam logic [2:0] INDEX_ID      = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_FRAME   = 3'd2;
  localparam logic [2:0] INDEX_WEIGHTS = 3'd3;
  localparam logic [2:0] INDEX_STATUS  = 3'd4;
  localparam logic [2:0] INDEX_RESULTS = 3'd5;

  localparam logic [31:0] BLOCK_ID = 32'h5354_4501;
  localparam logic [6:0]  KERNELS_M1_MINIMUM = 7'd7;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  // Registers sit at word addresses 0x000 to 0x014. Any other address,
  // unaligned ones included, is unmapped and answers SLVERR.
  function automatic logic address_mapped(input logic [11:0] address);
    return address[11:5] == 7'd0 && address[1:0] == 2'd0 && address[4:2] <= INDEX_RESULTS;
  endfunction

  // Write channel
  logic       address_held;
  logic [2:0] held_index;
  logic       held_mapped;
  logic       data_held;
  logic [4:0] held_data_low;
  logic [6:0] held_data_high;
  logic [1:0] held_strobe;
  logic       address_accept;
  logic       data_accept;
  logic       write_fire;
  logic [2:0] write_index;
  logic       write_mapped;
  logic [4:0] write_data_low;
  logic [6:0] write_data_high;
  logic [1:0] write_strobe;
  logic       address_held_next;
  logic       data_held_next;
  logic       bvalid_next;
  logic       address_clock;
  logic       data_clock;

  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept = axi_wvalid & axi_wready;
  assign write_fire = (address_held | address_accept) & (data_held | data_accept);

  assign address_held_next = (address_held | address_accept) & ~write_fire;
  assign data_held_next = (data_held | data_accept) & ~write_fire;
  assign bvalid_next = write_fire | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_bvalid <= bvalid_next;
      axi_awready <= ~address_held_next & ~bvalid_next;
      axi_wready <= ~data_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!reset_n)
      axi_bresp <= RESPONSE_OKAY;
    else if (write_fire)
      axi_bresp <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  // Address or data that arrived first waits here for the other
  ste_clock_gate u_address_gate (
    .clk         (clk_axi),
    .enable      (address_accept),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    held_index <= axi_awaddr[4:2];
    held_mapped <= address_mapped(axi_awaddr);
  end

  ste_clock_gate u_data_gate (
    .clk         (clk_axi),
    .enable      (data_accept),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    held_data_low <= axi_wdata[4:0];
    held_data_high <= axi_wdata[14:8];
    held_strobe <= axi_wstrb[1:0];
  end

  assign write_index = address_held ? held_index : axi_awaddr[4:2];
  assign write_mapped = address_held ? held_mapped : address_mapped(axi_awaddr);
  assign write_data_low = data_held ? held_data_low : axi_wdata[4:0];
  assign write_data_high = data_held ? held_data_high : axi_wdata[14:8];
  assign write_strobe = data_held ? held_strobe : axi_wstrb[1:0];

  // Register file
  logic write_control;
  logic write_frame;
  logic write_weights;
  logic register_clock;

  assign write_control = write_fire & write_mapped & (write_index == INDEX_CONTROL);
  assign write_frame = write_fire & write_mapped & (write_index == INDEX_FRAME);
  assign write_weights = write_fire & write_mapped & (write_index == INDEX_WEIGHTS);

  ste_clock_gate u_register_gate (
    .clk         (clk_axi),
    .enable      (write_control | write_frame | write_weights | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (!reset_n) begin
      control_enable <= 1'b0;
      frame_groups_m1 <= 5'h1f;
      frame_kernels_m1 <= 7'h7f;
      weights_axial <= 2'd2;
      weights_lateral <= 2'd1;
    end else begin
      if (write_control && write_strobe[0])
        control_enable <= write_data_low[0];
      if (write_frame && write_strobe[0])
        frame_groups_m1 <= write_data_low;
      if (write_frame && write_strobe[1])
        frame_kernels_m1 <= (write_data_high < KERNELS_M1_MINIMUM) ? KERNELS_M1_MINIMUM : write_data_high;
      if (write_weights && write_strobe[0])
        weights_axial <= write_data_low[1:0];
      if (write_weights && write_strobe[1])
        weights_lateral <= write_data_high[1:0];
    end
  end

  // Read channel
  logic        read_accept;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_clock;

  assign read_accept = axi_arvalid & axi_arready;
  assign rvalid_next = read_accept | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk_axi) begin
    if (!reset_n) begin
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
      axi_arready <= ~rvalid_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!reset_n)
      axi_rresp <= RESPONSE_OKAY;
    else if (read_accept)
      axi_rresp <= address_mapped(axi_araddr) ? RESPONSE_OKAY : RESPONSE_SLVERR;
  end

  always_comb begin
    read_value = '0;
    if (address_mapped(axi_araddr)) begin
      case (axi_araddr[4:2])
        INDEX_ID:
          read_value = BLOCK_ID;
        INDEX_CONTROL:
          read_value[0] = control_enable;
        INDEX_FRAME: begin
          read_value[4:0] = frame_groups_m1;
          read_value[14:8] = frame_kernels_m1;
        end
        INDEX_WEIGHTS: begin
          read_value[1:0] = weights_axial;
          read_value[9:8] = weights_lateral;
        end
        INDEX_STATUS: begin
          read_value[0] = status_busy;
          read_value[1] = status_format_error;
          read_value[31:16] = status_frames;
        end
        INDEX_RESULTS:
          read_value = status_results;
        default:
          read_value = '0;
      endcase
    end
  end

  // Read data holds until the next read, so it needs no reset
  ste_clock_gate u_read_gate (
    .clk         (clk_axi),
    .enable      (read_accept),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    axi_rdata <= read_value;
  end

  // Checks start at the first reset, so that a random start state cannot trip
  // them. The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_axi) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  // Handshake rules
  one_write_at_a_time: assert property (@(posedge clk_axi) disable iff (!reset_n || !checking)
    !axi_bvalid || (!axi_awready && !axi_wready));
  one_read_at_a_time: assert property (@(posedge clk_axi) disable iff (!reset_n || !checking)
    !axi_rvalid || !axi_arready);

endmodule
