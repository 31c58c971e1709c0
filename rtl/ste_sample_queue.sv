// Word queue of one sample stream
// SRAM words enter with the first and last sample that the stream uses from each,
// and one 12-bit sample leaves a cycle. Reads are issued against credits, so a word
// in flight always has a place when it arrives.
module ste_sample_queue #(
  parameter int DEPTH = 2
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_enable,

  input  logic               issue,
  output logic               can_issue,

  input  logic               push,
  input  logic [47:0]        push_data,
  input  logic [1:0]         push_first,
  input  logic [1:0]         push_last,

  input  logic               take,
  output logic signed [11:0] sample,
  output logic               sample_valid
);

  logic        entry_clk;
  logic [47:0] entry_data [DEPTH];
  logic [1:0]  entry_first [DEPTH];
  logic [1:0]  entry_last [DEPTH];
  logic [47:0] next_data [DEPTH];
  logic [1:0]  next_first [DEPTH];
  logic [1:0]  next_last [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_after_pop;
  logic [2:0]  credit;
  logic [1:0]  position;
  logic        pop;

  assign sample_valid    = count != 3'd0;
  assign can_issue       = credit != 3'd0;
  assign pop             = take && position == entry_last[0];
  assign count_after_pop = count - 3'(pop);

  always_comb begin
    case (position)
      2'd0:    sample = entry_data[0][11:0];
      2'd1:    sample = entry_data[0][23:12];
      2'd2:    sample = entry_data[0][35:24];
      default: sample = entry_data[0][47:36];
    endcase
  end

  // shift toward the head
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [47:0] shifted_data;
    logic [1:0]  shifted_first;
    logic [1:0]  shifted_last;

    if (k == DEPTH - 1) begin : g_tail
      assign shifted_data  = entry_data[k];
      assign shifted_first = entry_first[k];
      assign shifted_last  = entry_last[k];
    end else begin : g_body
      assign shifted_data  = pop ? entry_data[k + 1] : entry_data[k];
      assign shifted_first = pop ? entry_first[k + 1] : entry_first[k];
      assign shifted_last  = pop ? entry_last[k + 1] : entry_last[k];
    end

    always_comb begin
      if (push && count_after_pop == 3'(k)) begin
        next_data[k]  = push_data;
        next_first[k] = push_first;
        next_last[k]  = push_last;
      end else begin
        next_data[k]  = shifted_data;
        next_first[k] = shifted_first;
        next_last[k]  = shifted_last;
      end
    end
  end

  ste_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data  <= next_data;
    entry_first <= next_first;
    entry_last  <= next_last;
  end

  // occupancy, credits and read position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count    <= 3'd0;
      credit   <= 3'(DEPTH);
      position <= 2'd0;
    end else begin
      count  <= count_after_pop + 3'(push);
      credit <= credit - 3'(issue) + 3'(pop);
      if (push && count_after_pop == 3'd0) begin
        position <= push_first;
      end else if (pop) begin
        position <= entry_first[DEPTH > 1 ? 1 : 0];
      end else if (take) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(take && count == 3'd0));
      assert (!(issue && credit == 3'd0));
      assert (!(push && count_after_pop == 3'(DEPTH)));
    end
  end

endmodule
