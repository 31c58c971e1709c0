// RF input and dispatcher
// Each beat taken from the DMA is captured at the port together with its
// position in the frame, which the dispatcher counts itself. The beat's tag,
// rf_in_first and rf_in_last are only compared with that position. The beat
// then waits in a two-entry buffer and goes from one output register to every
// partition that needs it, moving on once all of them have taken it. The port
// ready is a credit over the buffer, so a beat a cycle flows while the
// partitions keep up.
module ste_dispatcher (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        test_enable,

  // DMA stream
  input  logic        rf_in_valid,
  output logic        rf_in_ready,
  input  logic [63:0] rf_in_data,
  input  logic [3:0]  rf_in_line,
  input  logic        rf_in_first,
  input  logic        rf_in_last,

  // AXI registers, clk_axi
  input  logic        register_enable,
  input  logic [4:0]  register_groups_m1,
  input  logic [6:0]  register_kernels_m1,
  input  logic [1:0]  register_axial,
  input  logic [1:0]  register_lateral,

  // frame descriptor to the estimator
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [4:0]  frame_groups_m1,
  output logic [6:0]  frame_kernels_m1,
  output logic [1:0]  frame_axial,
  output logic [1:0]  frame_lateral,

  // tile-buffer writes, partition i on bit i and slot bits [2i+1:2i]
  output logic [3:0]  write_valid,
  input  logic [3:0]  write_ready,
  output logic [63:0] write_data,
  output logic [7:0]  write_slot,
  output logic        write_first,

  // status events
  output logic        frame_start,
  output logic        format_mismatch
);

  localparam logic [3:0] LAST_TAG = 4'd9;

  // Port handshake
  logic ready;
  logic in_frame;
  logic accept;

  // Between frames a beat is taken only while ENABLE is set. ENABLE is gated
  // in after the ready register, because that register is computed a cycle
  // ahead and would otherwise let a frame start in the core cycle after an
  // AXI write has cleared ENABLE.
  assign rf_in_ready = ready & (in_frame | register_enable);
  assign accept = rf_in_valid & rf_in_ready;
  assign frame_start = accept & ~in_frame;

  // Position in the frame
  logic [1:0] beat;
  logic [3:0] tag;
  logic [7:0] step;
  logic [4:0] group;
  logic       beat_wrap;
  logic       tag_wrap;
  logic       step_wrap;
  logic       group_wrap;
  logic       last_position;
  logic       line_first;
  logic       position_clock;

  assign beat_wrap = beat == 2'd3;
  assign tag_wrap = tag == LAST_TAG;
  assign step_wrap = step == ({1'b0, frame_kernels_m1} + 8'd3);
  assign group_wrap = group == frame_groups_m1;
  assign last_position = in_frame & beat_wrap & tag_wrap & step_wrap & group_wrap;
  assign line_first = (tag[3:2] == 2'd0) & (step == 8'd0) & (beat == 2'd0);

  ste_clock_gate u_position_gate (
    .clk         (clk_core),
    .enable      (accept | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (position_clock)
  );

  // The counters always hold the position of the next beat, so they are all
  // zero between frames and the frame's own sizes are first needed at its
  // second beat, after they have been captured.
  always_ff @(posedge position_clock) begin
    if (!reset_n) begin
      beat <= '0;
      tag <= '0;
      step <= '0;
      group <= '0;
      in_frame <= 1'b0;
    end else begin
      beat <= beat + 2'd1;
      if (beat_wrap)
        tag <= tag_wrap ? 4'd0 : tag + 4'd1;
      if (beat_wrap && tag_wrap)
        step <= step_wrap ? 8'd0 : step + 8'd1;
      if (beat_wrap && tag_wrap && step_wrap)
        group <= group_wrap ? 5'd0 : group + 5'd1;
      in_frame <= ~last_position;
    end
  end

  // Format check
  logic line_mismatch;
  logic first_mismatch;
  logic last_mismatch;

  assign line_mismatch = rf_in_line != tag;
  assign first_mismatch = rf_in_first == in_frame;
  assign last_mismatch = rf_in_last != last_position;
  assign format_mismatch = accept & (line_mismatch | first_mismatch | last_mismatch);

  // Frame configuration, held in the core domain
  logic configuration_clock;

  ste_clock_gate u_configuration_gate (
    .clk         (clk_core),
    .enable      (frame_start | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    if (!reset_n) begin
      frame_groups_m1 <= '0;
      frame_kernels_m1 <= '0;
      frame_axial <= '0;
      frame_lateral <= '0;
    end else begin
      frame_groups_m1 <= register_groups_m1;
      frame_kernels_m1 <= register_kernels_m1;
      frame_axial <= register_axial;
      frame_lateral <= register_lateral;
    end
  end

  // The descriptor waits here until the estimator takes it, and the next
  // frame cannot start before then, so the configuration above stays put.
  logic frame_valid_next;

  assign frame_valid_next = frame_start | (frame_valid & ~frame_ready);

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      frame_valid <= 1'b0;
    else
      frame_valid <= frame_valid_next;
  end

  // Port register. Bits [16n+15:16n+12] of each sample are not carried.
  logic        capture_valid;
  logic [47:0] capture_samples;
  logic [3:0]  capture_tag;
  logic        capture_first;
  logic        capture_clock;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= accept;
  end

  ste_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int n = 0; n < 4; n++)
      capture_samples[12*n +: 12] <= rf_in_data[16*n +: 12];
    capture_tag <= tag;
    capture_first <= line_first;
  end

  // Beat buffer
  logic [1:0]  buffer_count;
  logic        write_pointer;
  logic        read_pointer;
  logic [47:0] entry_samples [2];
  logic [3:0]  entry_tag [2];
  logic        entry_first [2];
  logic [1:0]  entry_clock;
  logic        head_valid;
  logic        load;
  logic        pop;
  logic        bypass;
  logic        push;
  logic [1:0]  buffer_count_next;
  logic [47:0] source_samples;
  logic [3:0]  source_tag;
  logic        source_first;

  assign head_valid = buffer_count != 2'd0;
  assign pop = load & head_valid;
  assign bypass = load & ~head_valid;
  assign push = capture_valid & ~bypass;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      buffer_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    ste_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push && write_pointer == 1'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[e])
    );

    logic [47:0] stored_samples;
    logic [3:0]  stored_tag;
    logic        stored_first;

    always_ff @(posedge entry_clock[e]) begin
      stored_samples <= capture_samples;
      stored_tag <= capture_tag;
      stored_first <= capture_first;
    end

    assign entry_samples[e] = stored_samples;
    assign entry_tag[e] = stored_tag;
    assign entry_first[e] = stored_first;
  end

  assign source_samples = head_valid ? entry_samples[read_pointer] : capture_samples;
  assign source_tag = head_valid ? entry_tag[read_pointer] : capture_tag;
  assign source_first = head_valid ? entry_first[read_pointer] : capture_first;

  // Routing. Pre line i goes to partition i's reference slot. Post tag 4+p,
  // line 4g-1+p, is the left line of partition p, the centre of p-1 and the
  // right of p-2.
  logic [3:0] route_valid;
  logic [7:0] route_slot;

  always_comb begin
    route_valid = 4'b0000;
    route_slot = 8'b00_00_00_00;
    case (source_tag)
      4'd0:
        route_valid = 4'b0001;
      4'd1:
        route_valid = 4'b0010;
      4'd2:
        route_valid = 4'b0100;
      4'd3:
        route_valid = 4'b1000;
      4'd4: begin
        route_valid = 4'b0001;
        route_slot = 8'b00_00_00_01;
      end
      4'd5: begin
        route_valid = 4'b0011;
        route_slot = 8'b00_00_01_10;
      end
      4'd6: begin
        route_valid = 4'b0111;
        route_slot = 8'b00_01_10_11;
      end
      4'd7: begin
        route_valid = 4'b1110;
        route_slot = 8'b01_10_11_00;
      end
      4'd8: begin
        route_valid = 4'b1100;
        route_slot = 8'b10_11_00_00;
      end
      4'd9: begin
        route_valid = 4'b1000;
        route_slot = 8'b11_00_00_00;
      end
      default: begin
        route_valid = 4'b0000;
        route_slot = 8'b00_00_00_00;
      end
    endcase
  end

  // Output register, shared by the four partitions
  logic [3:0]  write_pending;
  logic        stage_free;
  logic [47:0] write_samples;
  logic        output_clock;

  assign write_pending = write_valid & ~write_ready;
  assign stage_free = write_pending == 4'b0000;
  assign load = stage_free & (head_valid | capture_valid);

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      write_valid <= '0;
    else if (load)
      write_valid <= route_valid;
    else
      write_valid <= write_pending;
  end

  ste_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    write_samples <= source_samples;
    write_slot <= route_slot;
    write_first <= source_first;
  end

  always_comb begin
    for (int n = 0; n < 4; n++)
      write_data[16*n +: 16] = {4'b0000, write_samples[12*n +: 12]};
  end

  // Credit. The buffer and the output register hold three beats; a beat
  // accepted now, and one more if ready stays high, can still arrive.
  logic [1:0] held_next;
  logic       in_frame_next;

  assign held_next = buffer_count_next + {1'b0, load | ~stage_free};
  assign in_frame_next = accept ? ~last_position : in_frame;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= ({1'b0, held_next} + {2'b00, accept} <= 3'd2) & (in_frame_next | ~frame_valid_next);
  end

  // Checks start at the first reset, so that a random start state cannot trip
  // them. The flag feeds only the assertions, and synthesis removes it.
  // verilator lint_off PROCASSINIT
  bit checking = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  // Beats are never dropped and the descriptor is pushed once a frame
  buffer_never_overflows: assert property (@(posedge clk_core) disable iff (!reset_n || !checking)
    !push || buffer_count != 2'd2);
  source_tag_in_range: assert property (@(posedge clk_core) disable iff (!reset_n || !checking)
    !load || source_tag <= LAST_TAG);
  descriptor_not_overwritten: assert property (@(posedge clk_core) disable iff (!reset_n || !checking)
    !frame_start || !frame_valid);

endmodule
