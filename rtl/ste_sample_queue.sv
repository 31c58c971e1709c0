// Word queue of one sample stream
// SRAM words enter with the first and last sample that the stream uses from each,
// and one 12-bit sample leaves a cycle. The queue is a ring of words, each loaded
// straight from the read data through its own clock gate. Reads are issued against
// credits, so a word in flight always has a place when it arrives.
module ste_sample_queue #(
  parameter int DEPTH = 2,
  parameter bit WHOLE_WORDS = 1'b0
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_enable,

  input  logic               issue,
  output logic               can_issue,

  input  logic               push,
  input  logic [47:0]        push_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         push_first,
  input  logic [1:0]         push_last,
  // verilator lint_on UNUSEDSIGNAL

  input  logic               take,
  output logic signed [11:0] sample,
  output logic               sample_valid
);

  localparam int INDEX_BITS = DEPTH > 2 ? 2 : 1;
  localparam logic [INDEX_BITS-1:0] LAST_ENTRY = INDEX_BITS'(DEPTH - 1);

  logic [47:0] entry_data [DEPTH];
  logic [1:0]  entry_first [DEPTH];
  logic [1:0]  entry_last [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [2:0]  count;
  logic [2:0]  credit;
  logic [1:0]  position;
  logic [47:0] head_data;
  logic [1:0]  head_last;
  logic [1:0]  next_first;
  logic        pop;

  assign sample_valid    = count != 3'd0;
  assign can_issue       = credit != 3'd0;
  assign pop             = take && position == head_last;
  assign read_index_next = read_index == LAST_ENTRY ? '0 : read_index + 1'b1;

  always_comb begin
    head_data  = entry_data[0];
    head_last  = entry_last[0];
    next_first = entry_first[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_index == INDEX_BITS'(k)) begin
        head_data = entry_data[k];
        head_last = entry_last[k];
      end
      if (read_index_next == INDEX_BITS'(k)) begin
        next_first = entry_first[k];
      end
    end
  end

  always_comb begin
    case (position)
      2'd0:    sample = head_data[11:0];
      2'd1:    sample = head_data[23:12];
      2'd2:    sample = head_data[35:24];
      default: sample = head_data[47:36];
    endcase
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [47:0] data;

    ste_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[k] = data;

    // A stream of whole words needs no sample range.
    if (WHOLE_WORDS) begin : g_whole
      assign entry_first[k] = 2'd0;
      assign entry_last[k]  = 2'd3;
    end else begin : g_range
      logic [1:0] first;
      logic [1:0] last;

      always_ff @(posedge entry_clk) begin
        first <= push_first;
        last  <= push_last;
      end

      assign entry_first[k] = first;
      assign entry_last[k]  = last;
    end
  end

  // ring pointers, credits and read position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= 3'd0;
      credit      <= 3'(DEPTH);
      position    <= 2'd0;
    end else begin
      if (push) begin
        write_index <= write_index == LAST_ENTRY ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index_next;
      end
      count  <= count - 3'(pop) + 3'(push);
      credit <= credit - 3'(issue) + 3'(pop);
      if (push && (count == 3'd0 || (count == 3'd1 && pop))) begin
        position <= WHOLE_WORDS ? 2'd0 : push_first;
      end else if (pop) begin
        position <= next_first;
      end else if (take) begin
        position <= position + 2'd1;
      end
    end
  end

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
      assert (!(take && count == 3'd0));
      assert (!(issue && credit == 3'd0));
      assert (!(push && !pop && count == 3'(DEPTH)));
    end
  end

endmodule
