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

  logic [3:0]  valid;
  logic [31:0] data [4];
  logic [3:0]  last;
  logic [3:0]  frame_end;
  logic        pop;

  assign pop = valid[0] && res_ready;
  assign result_taken = pop && last[0];

  // Entries after the pop, and the first free one
  logic [4:0]  shifted_valid;
  logic [3:0]  first_word;
  logic [3:0]  second_word;

  assign shifted_valid = pop ? {2'b00, valid[3:1]} : {1'b0, valid};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_word[i] = push && !shifted_valid[i] && (i == 0 || shifted_valid[(i + 3) % 4]);
      second_word[i] = push && i > 0 && !shifted_valid[(i + 3) % 4] && (i == 1 || shifted_valid[(i + 2) % 4]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      valid <= 4'd0;
      frame_done <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      valid <= shifted_valid[3:0] | first_word | second_word;
      frame_done <= result_taken && frame_end[0];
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
        last[i] <= 1'b0;
      end else if (first_word[i]) begin
        data[i] <= push_first;
        last[i] <= 1'b0;
        frame_end[i] <= push_frame_end;
      end else if (second_word[i]) begin
        data[i] <= push_second;
        last[i] <= 1'b1;
        frame_end[i] <= push_frame_end;
      end else if (pop && i < 3) begin
        data[i] <= data[(i + 1) % 4];
        last[i] <= last[(i + 1) % 4];
        frame_end[i] <= frame_end[(i + 1) % 4];
      end
    end
  end

  assign res_valid = valid[0];
  assign res_data = data[0];
  assign res_last = last[0];

  always_ff @(posedge clk_core) begin
    if (reset_n && push) begin
      assert (!shifted_valid[2]);
    end
  end

endmodule
