// Tile buffer: reference line and three search lines in two single-port SRAMs
// Every slot is a circular buffer of 128 words that runs on across line changes, so a
// new line's beats follow the previous line's words with no stall. A beat is accepted
// only where it cannot overwrite a word of the kernel in progress or of a later one,
// and it is written in a cycle with no read of its SRAM, because reads have priority.
// The reference slot uses 128 of its SRAM's 512 words as well, because beats arrive in
// step order and the search slots already limit how far they can run ahead.
module ste_tile_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  // beats
  input  logic        write_valid,
  output logic        write_ready,
  // bits 16n+15 to 16n+12 of a beat are not part of its samples
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]  write_slot,
  input  logic        write_first,
  input  logic [6:0]  write_kernels_m1,

  // lines
  output logic        line_available,
  output logic [6:0]  line_kernels_m1,
  input  logic        line_take,

  // kernels
  input  logic [7:0]  release_word,
  input  logic [7:0]  next_word,
  input  logic        next_advance,
  output logic        next_written,

  // reads
  input  logic        search_read,
  input  logic [8:0]  search_address,
  output logic        search_data_valid,
  output logic [47:0] search_data,
  input  logic        reference_read,
  input  logic [8:0]  reference_address,
  output logic        reference_data_valid,
  output logic [47:0] reference_data
);

  // write queue
  logic        queue_clk;
  logic [1:0]  queue_slot [2];
  logic [47:0] queue_data [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        accept;
  logic        head_reference;
  logic        write_now;
  logic        fill_second;
  logic [47:0] packed_data;

  assign accept           = write_valid && write_ready;
  assign head_reference   = queue_slot[0] == 2'd0;
  assign write_now        = queue_count != 2'd0 && (head_reference ? !reference_read : !search_read);
  assign queue_count_next = queue_count + 2'(accept) - 2'(write_now);
  assign fill_second      = queue_count == 2'd1 && !write_now;
  assign packed_data      = {write_data[59:48], write_data[43:32], write_data[27:16], write_data[11:0]};

  ste_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (accept || write_now),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (write_now) begin
      queue_slot[0] <= queue_slot[1];
      queue_data[0] <= queue_data[1];
    end
    if (accept) begin
      queue_slot[fill_second] <= write_slot;
      queue_data[fill_second] <= packed_data;
    end
  end

  // word counts per slot
  logic [7:0] written [4];
  logic [7:0] written_ahead [4];
  logic [3:0] slot_room;
  logic [3:0] slot_holds_next;
  logic [7:0] next_ahead;

  assign next_ahead = next_word - release_word;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign written_ahead[s]   = written[s] - release_word;
    assign slot_room[s]       = written_ahead[s] <= 8'd125;
    assign slot_holds_next[s] = {1'b0, written_ahead[s]} >= {1'b0, next_ahead} + 9'd16;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count  <= 2'd0;
      write_ready  <= 1'b0;
      next_written <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        written[s] <= 8'd0;
      end
    end else begin
      queue_count  <= queue_count_next;
      write_ready  <= queue_count_next != 2'd2 && &slot_room;
      next_written <= !next_advance && &slot_holds_next;
      if (write_now) begin
        written[queue_slot[0]] <= written[queue_slot[0]] + 8'd1;
      end
    end
  end

  // line descriptors
  logic [6:0] line_kernels [4];
  logic [1:0] line_head;
  logic [1:0] line_tail;
  logic [2:0] line_count;
  logic       line_push;
  logic       line_clk;

  assign line_push       = accept && write_first;
  assign line_available  = line_count != 3'd0;
  assign line_kernels_m1 = line_kernels[line_head];

  ste_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_push),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_kernels[line_tail] <= write_kernels_m1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_head  <= 2'd0;
      line_tail  <= 2'd0;
      line_count <= 3'd0;
    end else begin
      line_head  <= line_head + 2'(line_take);
      line_tail  <= line_tail + 2'(line_push);
      line_count <= line_count + 3'(line_push) - 3'(line_take);
    end
  end

  // reference SRAM
  logic        reference_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] reference_dout;
  // verilator lint_on UNUSEDSIGNAL
  logic        reference_read_1;
  logic        reference_data_clk;

  assign reference_write = write_now && head_reference;

  ste_sram_512x64 u_reference_sram (
    .clk        (clk),
    .enable     (reference_read || reference_write),
    .write      (!reference_read),
    .address    (reference_read ? reference_address : {2'b00, written[0][6:0]}),
    .write_data ({16'd0, queue_data[0]}),
    .read_data  (reference_dout)
  );

  // search SRAM, slot s in region s - 1
  logic        search_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] search_dout;
  // verilator lint_on UNUSEDSIGNAL
  logic        search_read_1;
  logic        search_data_clk;
  logic [1:0]  head_region;

  assign search_write = write_now && !head_reference;
  assign head_region  = queue_slot[0] - 2'd1;

  ste_sram_512x64 u_search_sram (
    .clk        (clk),
    .enable     (search_read || search_write),
    .write      (!search_read),
    .address    (search_read ? search_address : {head_region, written[queue_slot[0]][6:0]}),
    .write_data ({16'd0, queue_data[0]}),
    .read_data  (search_dout)
  );

  // read data registered at the macros
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference_read_1     <= 1'b0;
      search_read_1        <= 1'b0;
      reference_data_valid <= 1'b0;
      search_data_valid    <= 1'b0;
    end else begin
      reference_read_1     <= reference_read;
      search_read_1        <= search_read;
      reference_data_valid <= reference_read_1;
      search_data_valid    <= search_read_1;
    end
  end

  ste_clock_gate u_reference_data_gate (
    .clk         (clk),
    .enable      (reference_read_1),
    .test_enable (test_enable),
    .gated_clk   (reference_data_clk)
  );

  ste_clock_gate u_search_data_gate (
    .clk         (clk),
    .enable      (search_read_1),
    .test_enable (test_enable),
    .gated_clk   (search_data_clk)
  );

  always_ff @(posedge reference_data_clk) begin
    reference_data <= reference_dout[47:0];
  end

  always_ff @(posedge search_data_clk) begin
    search_data <= search_dout[47:0];
  end

  // buffer rules
  logic [6:0] search_read_ahead;
  logic [6:0] reference_read_ahead;
  logic [1:0] search_read_slot;

  assign search_read_slot     = search_address[8:7] + 2'd1;
  assign search_read_ahead    = search_address[6:0] - release_word[6:0];
  assign reference_read_ahead = reference_address[6:0] - release_word[6:0];

  // Checks start at the first reset, so that a random start state cannot trip them.
  // The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checking) begin
      // a write never replaces a word still needed
      assert (!(write_now && written_ahead[queue_slot[0]] >= 8'd128));
      // reads only of written words
      assert (!(search_read && {1'b0, search_read_ahead} >= written_ahead[search_read_slot]));
      assert (!(reference_read && {1'b0, reference_read_ahead} >= written_ahead[0]));
      assert (!(search_read && search_address[8:7] == 2'd3));
      assert (!(reference_read && reference_address[8:7] != 2'd0));
      // one access a cycle on each SRAM
      assert (!(search_read && search_write));
      assert (!(reference_read && reference_write));
      assert (!(line_push && line_count == 3'd4));
      assert (!(line_take && line_count == 3'd0));
    end
  end

endmodule
