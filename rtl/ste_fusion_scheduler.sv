// Fusion job scheduler
//
// Kernels are fused one at a time as jobs of 40 cycles, each job of one of five
// kinds: line 3 of the previous group (from the boundary banks), lines 0 to 2 of
// the group, and line 3 in the last group of a frame. A job walks the eight
// words of a kernel in five-cycle slots (up, own, right, down, left) and starts
// only when every vector it reads is in its bank and the result stream has room.
// The counts of written vectors and of finished jobs also tell each skew bank
// when the oldest vector of its line may be overwritten.
module ste_fusion_scheduler (
  input  logic       clk_core,
  input  logic       reset_n,
  input  logic       test_enable,

  // current frame
  input  logic       frame_present,
  input  logic [4:0] frame_groups_m1,
  input  logic [6:0] frame_kernels_m1,
  input  logic [1:0] frame_axial,
  input  logic [1:0] frame_lateral,
  output logic       frame_pop,

  // skew banks
  input  logic [3:0] vector_written,
  output logic [3:0] vector_accept,

  // volume store access
  output logic [7:0] read_select,
  output logic [8:0] read_address,
  output logic       copy_line2,
  output logic       copy_line3,
  output logic       copy_parity,
  output logic [8:0] copy_address,

  // fusion terms
  output logic       term_active,
  output logic [2:0] term_weight,
  output logic       term_first,
  output logic       term_final,
  output logic [2:0] term_word,

  // job in progress
  output logic [6:0] job_line,
  output logic [6:0] job_kernel,
  output logic [2:0] job_kind,
  output logic       job_frame_end,

  // result credits
  input  logic       result_taken
);

  localparam logic [2:0] BOUNDARY = 3'd0;
  localparam logic [2:0] LINE0    = 3'd1;
  localparam logic [2:0] LINE1    = 3'd2;
  localparam logic [2:0] LINE2    = 3'd3;
  localparam logic [2:0] LINE3    = 3'd4;

  localparam logic [2:0] SLOT_UP    = 3'd0;
  localparam logic [2:0] SLOT_OWN   = 3'd1;
  localparam logic [2:0] SLOT_RIGHT = 3'd2;
  localparam logic [2:0] SLOT_DOWN  = 3'd3;
  localparam logic [2:0] SLOT_LEFT  = 3'd4;

  localparam int CREDITS = 2;

  // Frame shape
  logic [7:0] kernels;
  logic [7:0] frame_kernels;
  logic       first_group;
  logic       last_group;
  logic [4:0] group;

  assign frame_kernels = {1'b0, frame_kernels_m1} + 8'd1;
  assign first_group = group == 5'd0;
  assign last_group = group == frame_groups_m1;

  // Group state
  logic       group_active;
  logic [7:0] issued [5];
  logic [7:0] done [5];
  logic [7:0] written [4];
  logic [2:0] base_slot [4];
  logic [1:0] outstanding;

  // Job in progress
  logic       busy;
  logic [2:0] slot;
  logic [2:0] word;
  logic [2:0] kind;
  logic [6:0] kernel;
  logic       has_up;
  logic       has_down;
  logic       has_left;
  logic       has_right;
  logic       last_cycle;

  assign last_cycle = busy && slot == SLOT_LEFT && word == 3'd7;

  // Readiness of each kind
  logic [4:0] ready;
  logic [4:0] complete;
  logic       credit_free;

  function automatic logic own_present(input logic [7:0] count, input logic [7:0] next, input logic [7:0] total);
    own_present = count > next + 8'd1 || (count > next && next + 8'd1 == total);
  endfunction

  // Line 2 also copies its kernel into the boundary banks, over words that
  // line 3 of the previous group (kernels k - 1 to k + 1) and line 0 (kernel k)
  // read, so it waits for those jobs as well.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      complete[j] = issued[j] == kernels;
    end
    ready[BOUNDARY] = !complete[BOUNDARY]
                   && written[0] > issued[BOUNDARY];
    ready[LINE0] = !complete[LINE0]
                && own_present(written[0], issued[LINE0], kernels)
                && written[1] > issued[LINE0];
    ready[LINE1] = !complete[LINE1]
                && own_present(written[1], issued[LINE1], kernels)
                && written[0] > issued[LINE1]
                && written[2] > issued[LINE1];
    ready[LINE2] = !complete[LINE2]
                && own_present(written[2], issued[LINE2], kernels)
                && written[1] > issued[LINE2]
                && written[3] > issued[LINE2]
                && (complete[BOUNDARY] || issued[BOUNDARY] > issued[LINE2] + 8'd1)
                && issued[LINE0] > issued[LINE2];
    ready[LINE3] = !complete[LINE3]
                && own_present(written[3], issued[LINE3], kernels)
                && written[2] > issued[LINE3];
  end

  assign credit_free = outstanding < 2'(CREDITS);

  // Readiness is registered to keep the counters' compares off the start path.
  // A flag one cycle old is safe: the counters it reads only grow within a
  // group, the kind just started cannot start again for 40 cycles, and no flag
  // is set in the cycle in which a group's counters are loaded.
  logic [4:0] ready_registered;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      ready_registered <= 5'd0;
    end else begin
      ready_registered <= group_active ? ready : 5'd0;
    end
  end

  // Job choice, oldest line first
  logic       start;
  logic [2:0] next_kind;

  always_comb begin
    next_kind = BOUNDARY;
    for (int j = 4; j >= 0; j--) begin
      if (ready_registered[j]) begin
        next_kind = 3'(j);
      end
    end
  end

  assign start = group_active && (!busy || last_cycle) && credit_free && ready_registered != 5'd0;

  // Start values of the chosen job
  logic [6:0] next_kernel;
  logic       next_frame_end;
  logic [6:0] next_line;
  logic       others_complete;

  assign next_kernel = issued[next_kind][6:0];

  always_comb begin
    others_complete = 1'b1;
    for (int j = 0; j < 5; j++) begin
      if (3'(j) != next_kind && !complete[j]) begin
        others_complete = 1'b0;
      end
    end
  end

  assign next_frame_end = last_group && others_complete && next_kernel == frame_kernels_m1;

  always_comb begin
    if (next_kind == BOUNDARY) begin
      next_line = {group - 5'd1, 2'd3};
    end else begin
      next_line = {group, 2'(next_kind - LINE0)};
    end
  end

  // Group change
  logic group_finished;
  logic all_done;

  always_comb begin
    all_done = 1'b1;
    for (int j = 0; j < 5; j++) begin
      if (done[j] != kernels) begin
        all_done = 1'b0;
      end
    end
  end

  assign group_finished = group_active && !busy && all_done;
  assign frame_pop = group_finished && last_group;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      kernels <= 8'd0;
    end else if (!group_active) begin
      kernels <= frame_kernels;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      group_active <= 1'b0;
      group <= 5'd0;
      for (int j = 0; j < 5; j++) begin
        issued[j] <= 8'd0;
        done[j] <= 8'd0;
      end
    end else if (group_finished) begin
      group_active <= 1'b0;
      group <= last_group ? 5'd0 : group + 5'd1;
      for (int j = 0; j < 5; j++) begin
        issued[j] <= 8'd0;
        done[j] <= 8'd0;
      end
    end else if (!group_active && frame_present) begin
      // Kinds that have no line in this group count as complete
      group_active <= 1'b1;
      if (first_group) begin
        issued[BOUNDARY] <= frame_kernels;
        done[BOUNDARY] <= frame_kernels;
      end
      if (!last_group) begin
        issued[LINE3] <= frame_kernels;
        done[LINE3] <= frame_kernels;
      end
    end else begin
      if (start) begin
        issued[next_kind] <= issued[next_kind] + 8'd1;
      end
      for (int j = 0; j < 5; j++) begin
        if (last_cycle && kind == 3'(j)) begin
          done[j] <= done[j] + 8'd1;
        end
      end
    end
  end

  // Vectors in the skew banks, counted from kernel 0 of the group
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++) begin
        written[i] <= 8'd0;
        base_slot[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (group_finished) begin
          written[i] <= written[i] + 8'(vector_written[i]) - kernels;
          base_slot[i] <= base_slot[i] + kernels[2:0];
        end else if (vector_written[i]) begin
          written[i] <= written[i] + 8'd1;
        end
      end
    end
  end

  // A new vector replaces the one eight back, which every job that reads it
  // must have finished. Its own line still reads it as the up neighbour of the
  // next kernel, so that line keeps one vector more. The flags are registered,
  // which is safe because a vector's first word reaches its bank at least two
  // cycles after the last word of the vector before it.
  logic [3:0] accept;
  logic [7:0] keep_own [4];
  logic [7:0] keep_left_user [4];
  logic [7:0] keep_right_user [4];

  always_comb begin
    keep_own[0] = done[LINE0];
    keep_own[1] = done[LINE1];
    keep_own[2] = done[LINE2];
    keep_own[3] = done[LINE3];
    keep_left_user[0] = done[LINE1];
    keep_left_user[1] = done[LINE2];
    keep_left_user[2] = done[LINE3];
    keep_left_user[3] = kernels;
    keep_right_user[0] = done[BOUNDARY];
    keep_right_user[1] = done[LINE0];
    keep_right_user[2] = done[LINE1];
    keep_right_user[3] = done[LINE2];
    for (int i = 0; i < 4; i++) begin
      accept[i] = {1'b0, written[i]} < {1'b0, keep_own[i]} + 9'd7
               && {1'b0, written[i]} < {1'b0, keep_left_user[i]} + 9'd8
               && {1'b0, written[i]} < {1'b0, keep_right_user[i]} + 9'd8;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      vector_accept <= 4'd0;
    end else begin
      vector_accept <= accept;
    end
  end

  // Job sequencer
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      busy <= 1'b0;
      slot <= SLOT_UP;
      word <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
      slot <= SLOT_UP;
      word <= 3'd0;
    end else if (last_cycle) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (slot == SLOT_LEFT) begin
        slot <= SLOT_UP;
        word <= word + 3'd1;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  // Job fields, used only while busy
  logic job_clock;

  ste_clock_gate u_job_gate (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    kind <= next_kind;
    kernel <= next_kernel;
    has_up <= next_kernel != 7'd0;
    has_down <= next_kernel != frame_kernels_m1;
    has_left <= next_kind != LINE0 || !first_group;
    has_right <= next_kind != LINE3;
    job_line <= next_line;
    job_frame_end <= next_frame_end;
  end

  assign job_kernel = kernel;
  assign job_kind = kind;

  // Jobs whose result has not left
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      outstanding <= 2'd0;
    end else if (start && !result_taken) begin
      outstanding <= outstanding + 2'd1;
    end else if (result_taken && !start) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Bank and kernel of this cycle's read
  logic       access;
  logic [6:0] target;
  logic [2:0] bank;
  logic [1:0] skew_bank;
  logic [2:0] skew_slot;
  logic [8:0] address;
  logic [2:0] weight;

  always_comb begin
    case (slot)
      SLOT_UP:    access = has_up;
      SLOT_RIGHT: access = has_right;
      SLOT_DOWN:  access = has_down;
      SLOT_LEFT:  access = has_left;
      default:    access = 1'b1;
    endcase
  end

  always_comb begin
    case (slot)
      SLOT_UP:   target = kernel - 7'd1;
      SLOT_DOWN: target = kernel + 7'd1;
      default:   target = kernel;
    endcase
  end

  // Banks 0 to 3 are the skew banks of lines 0 to 3; bank 4 + 2 l + p is the
  // boundary bank of line 2 + l for kernels of parity p.
  always_comb begin
    case (slot)
      SLOT_RIGHT: begin
        if (kind == BOUNDARY) begin
          bank = 3'd0;
        end else begin
          bank = kind;
        end
      end
      SLOT_LEFT: begin
        if (kind == BOUNDARY) begin
          bank = {2'b10, target[0]};
        end else if (kind == LINE0) begin
          bank = {2'b11, target[0]};
        end else begin
          bank = kind - 3'd2;
        end
      end
      default: begin
        if (kind == BOUNDARY) begin
          bank = {2'b11, target[0]};
        end else begin
          bank = kind - 3'd1;
        end
      end
    endcase
  end

  assign skew_bank = bank[1:0];
  assign skew_slot = base_slot[skew_bank] + target[2:0];

  always_comb begin
    if (bank[2]) begin
      address = {target[6:1], word};
    end else begin
      address = {3'd0, skew_slot, word};
    end
  end

  always_comb begin
    case (slot)
      SLOT_OWN:  weight = 3'd4;
      SLOT_UP:   weight = {1'b0, frame_axial};
      SLOT_DOWN: weight = {1'b0, frame_axial};
      default:   weight = {1'b0, frame_lateral};
    endcase
  end

  // Requests leave from registers, one cycle after the sequencer state
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      read_select <= 8'd0;
      copy_line2 <= 1'b0;
      copy_line3 <= 1'b0;
      term_active <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        read_select[b] <= busy && access && bank == 3'(b);
      end
      copy_line2 <= busy && kind == LINE2 && slot == SLOT_DOWN;
      copy_line3 <= busy && kind == LINE2 && slot == SLOT_LEFT;
      term_active <= busy;
    end
  end

  // Line 2 passes its own vector and its right neighbour on to the boundary
  // banks, two cycles after each is read.
  always_ff @(posedge clk_core) begin
    read_address <= address;
    copy_parity <= kernel[0];
    copy_address <= {kernel[6:1], word};
    term_weight <= busy && access ? weight : 3'd0;
    term_first <= slot == SLOT_UP;
    term_final <= slot == SLOT_LEFT;
    term_word <= word;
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

  // A skew bank read must find its vector complete and not yet replaced
  always_ff @(posedge clk_core) begin
    if (checking && reset_n && busy && access && !bank[2]) begin
      assert (written[skew_bank] > {1'b0, target}
              && written[skew_bank] - {1'b0, target} <= 8'd8);
    end
  end

endmodule
