// Result queue of four words; the head word drives the result port directly
module ste_result_stream (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  // finished kernel
  input  logic        push,
  input  logic [31:0] push_first,
  input  logic [31:0] push_second,
  input  logic        push_frame_end,

  // result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic        res_last,

  // accepted second words
  output logic        result_taken,
  output logic        frame_done,
  output logic        result_sent
);

  // Entry: frame end, last word, data
  logic [3:0]  valid;
  logic [33:0] entry [4];
  logic        pop;
  logic [33:0] first_entry;
  logic [33:0] second_entry;

  assign pop = valid[0] && res_ready;
  assign result_taken = pop && entry[0][32];
  assign first_entry = {push_frame_end, 1'b0, push_first};
  assign second_entry = {push_frame_end, 1'b1, push_second};

  // Next entries with and without a pop. res_ready arrives late in the cycle,
  // so it only selects between the two.
  logic [4:0]  held;
  logic [4:0]  moved;
  logic [3:0]  held_valid;
  logic [3:0]  moved_valid;
  logic [33:0] held_entry [4];
  logic [33:0] moved_entry [4];

  assign held = {1'b0, valid};
  assign moved = {2'b00, valid[3:1]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      held_entry[i] = entry[i];
      moved_entry[i] = i < 3 ? entry[(i + 1) % 4] : entry[3];
      held_valid[i] = held[i];
      moved_valid[i] = moved[i];
      if (push && !held[i] && (i == 0 || held[(i + 3) % 4])) begin
        held_entry[i] = first_entry;
        held_valid[i] = 1'b1;
      end
      if (push && i > 0 && !held[(i + 3) % 4] && (i == 1 || held[(i + 2) % 4])) begin
        held_entry[i] = second_entry;
        held_valid[i] = 1'b1;
      end
      if (push && !moved[i] && (i == 0 || moved[(i + 3) % 4])) begin
        moved_entry[i] = first_entry;
        moved_valid[i] = 1'b1;
      end
      if (push && i > 0 && !moved[(i + 3) % 4] && (i == 1 || moved[(i + 2) % 4])) begin
        moved_entry[i] = second_entry;
        moved_valid[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      valid <= 4'd0;
      frame_done <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      valid <= pop ? moved_valid : held_valid;
      frame_done <= result_taken && entry[0][33];
      result_sent <= result_taken;
    end
  end

  // Queue entries
  logic queue_clock;

  ste_clock_gate u_queue_gate (
    .clk         (clk_core),
    .enable      (pop || push || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (!reset_n) begin
        entry[i][32] <= 1'b0;
      end else if (pop) begin
        entry[i] <= moved_entry[i];
      end else begin
        entry[i] <= held_entry[i];
      end
    end
  end

  assign res_valid = valid[0];
  assign res_data = entry[0][31:0];
  assign res_last = entry[0][32];

  // Checks start at the first reset, so that a random start state cannot trip
  // them. The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  // Credits leave room for two words at every push
  always_ff @(posedge clk_core) begin
    if (checking && reset_n && push) begin
      assert (!valid[2]);
    end
  end

endmodule
