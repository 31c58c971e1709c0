// Correlation-volume store
//
// Each partition's words land in a holding register and are written into the
// skew bank of its line in the first cycle in which the fusion does not read
// that bank. The first word of a vector waits until the scheduler allows the
// vector eight back to be replaced, and llr_ready stays low while a word waits.
// The boundary banks keep lines 2 and 3 of a group for the next one and are
// written only with words that line 2's jobs have just read from skew banks 2
// and 3. Read data is registered at every macro and selected two cycles after
// the request.
module ste_volume_store (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         test_enable,

  // partitions
  input  logic [3:0]   llr_valid,
  output logic [3:0]   llr_ready,
  input  logic [255:0] llr_data,
  input  logic [3:0]   llr_last,

  // skew bank flow control
  input  logic [3:0]   vector_accept,
  output logic [3:0]   vector_written,

  // fusion reads and boundary copies
  input  logic [7:0]   read_select,
  input  logic [8:0]   read_address,
  input  logic         copy_line2,
  input  logic         copy_line3,
  input  logic         copy_parity,
  input  logic [8:0]   copy_address,
  output logic [63:0]  read_data
);

  logic [7:0]  select_delay [2];
  logic [63:0] macro_data [8];
  logic [63:0] read_register [8];

  // Checks start at the first reset, so that a random start state cannot trip
  // them. The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  // Skew banks and their holding registers
  for (genvar i = 0; i < 4; i++) begin : g_line
    logic        ready;
    logic        held_valid;
    logic        held_valid_next;
    logic [63:0] held_data;
    logic        held_last;
    logic        transfer;
    logic        write;
    logic [2:0]  word;
    logic [2:0]  write_slot;
    logic        held_clock;
    logic [5:0]  address;

    assign transfer = llr_valid[i] && ready;
    assign write = held_valid && !read_select[i] && (word != 3'd0 || vector_accept[i]);
    assign held_valid_next = transfer || (held_valid && !write);
    assign llr_ready[i] = ready;
    assign vector_written[i] = write && held_last;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        ready <= 1'b0;
        held_valid <= 1'b0;
        word <= 3'd0;
        write_slot <= 3'd0;
      end else begin
        ready <= !held_valid_next;
        held_valid <= held_valid_next;
        if (write) begin
          word <= held_last ? 3'd0 : word + 3'd1;
          if (held_last) begin
            write_slot <= write_slot + 3'd1;
          end
        end
      end
    end

    ste_clock_gate u_held_gate (
      .clk         (clk_core),
      .enable      (transfer),
      .test_enable (test_enable),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_data <= llr_data[64*i +: 64];
      held_last <= llr_last[i];
    end

    assign address = read_select[i] ? read_address[5:0] : {write_slot, word};

    ste_sram_64x64 u_skew (
      .clk        (clk_core),
      .enable     (read_select[i] || write),
      .write      (write),
      .address    (address),
      .write_data (held_data),
      .read_data  (macro_data[i])
    );

    // The word in progress has replaced the words before it in its slot
    always_ff @(posedge clk_core) begin
      if (checking && reset_n && read_select[i]) begin
        assert (!(read_address[5:3] == write_slot && read_address[2:0] < word));
      end
      if (checking && reset_n && write) begin
        assert (held_last == (word == 3'd7));
      end
    end
  end

  // Boundary banks: 4 and 5 hold line 2, 6 and 7 line 3, by kernel parity
  for (genvar b = 0; b < 4; b++) begin : g_boundary
    logic       copy;
    logic [8:0] address;

    if (b < 2) begin : g_line2
      assign copy = copy_line2 && copy_parity == b[0];
    end else begin : g_line3
      assign copy = copy_line3 && copy_parity == b[0];
    end

    assign address = copy ? copy_address : read_address;

    ste_sram_512x64 u_boundary (
      .clk        (clk_core),
      .enable     (read_select[4 + b] || copy),
      .write      (copy),
      .address    (address),
      .write_data (read_register[2 + b / 2]),
      .read_data  (macro_data[4 + b])
    );

    always_ff @(posedge clk_core) begin
      if (checking && reset_n) begin
        assert (!(copy && read_select[4 + b]));
      end
    end
  end

  // Read registers at the macros
  for (genvar b = 0; b < 8; b++) begin : g_read
    logic        read_clock;
    logic [63:0] captured;

    ste_clock_gate u_read_gate (
      .clk         (clk_core),
      .enable      (select_delay[0][b]),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      captured <= macro_data[b];
    end

    assign read_register[b] = captured;
  end

  // Word of the read two cycles back
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      select_delay[0] <= 8'd0;
      select_delay[1] <= 8'd0;
    end else begin
      select_delay[0] <= read_select;
      select_delay[1] <= select_delay[0];
    end
  end

  always_comb begin
    read_data = 64'd0;
    for (int b = 0; b < 8; b++) begin
      read_data = read_data | (read_register[b] & {64{select_delay[1][b]}});
    end
  end

endmodule
