// Output queue of log-likelihood words
// Bytes are packed eight lags to a word, lag 8w+n in byte n of word w, and each full
// word is queued for the llr port. The normalizer takes one credit a lag and a word
// leaving returns eight, so a word always finds a free entry.
module ste_llr_fifo #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        admit,
  output logic        credit_available,

  input  logic        llr_in_valid,
  input  logic [7:0]  llr_in,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [63:0] llr_data,
  output logic        llr_last
);

  localparam logic [5:0] CREDITS = 6'(8 * DEPTH);

  // packing
  logic        pack_clk;
  logic [55:0] pack;
  logic [5:0]  lag;
  logic        push;
  logic        pop;

  assign push = llr_in_valid && lag[2:0] == 3'd7;
  assign pop  = llr_valid && llr_ready;

  ste_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (llr_in_valid),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= {llr_in, pack[55:8]};
  end

  // queue, head in entry 0
  logic        entry_clk;
  logic [63:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];
  logic [63:0] next_data [DEPTH];
  logic        next_last [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_after_pop;
  logic [5:0]  credit;

  assign count_after_pop = count - 3'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [63:0] shifted_data;
    logic        shifted_last;

    if (k == DEPTH - 1) begin : g_tail
      assign shifted_data = entry_data[k];
      assign shifted_last = entry_last[k];
    end else begin : g_body
      assign shifted_data = pop ? entry_data[k + 1] : entry_data[k];
      assign shifted_last = pop ? entry_last[k + 1] : entry_last[k];
    end

    assign next_data[k] = push && count_after_pop == 3'(k) ? {llr_in, pack} : shifted_data;
    assign next_last[k] = push && count_after_pop == 3'(k) ? lag[5:3] == 3'd7 : shifted_last;
  end

  ste_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= next_data;
    entry_last <= next_last;
  end

  assign llr_data = entry_data[0];
  assign llr_last = entry_last[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lag       <= 6'd0;
      count     <= 3'd0;
      llr_valid <= 1'b0;
      credit    <= CREDITS;
    end else begin
      lag       <= lag + 6'(llr_in_valid);
      count     <= count_after_pop + 3'(push);
      llr_valid <= count_after_pop + 3'(push) != 3'd0;
      credit    <= credit - 6'(admit) + (pop ? 6'd8 : 6'd0);
    end
  end

  assign credit_available = credit != 6'd0;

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
      // the queue never overflows
      assert (!(push && count_after_pop == 3'(DEPTH)));
      assert (!(admit && credit == 6'd0));
    end
  end

endmodule
