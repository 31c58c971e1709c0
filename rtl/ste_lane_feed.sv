// Search and reference feed of the lag lanes, with the pass schedule
// A pass runs LANES consecutive lags for 32 cycles while the window row shifts one
// sample a cycle under fixed lane taps. Window A feeds the low lanes and, where a pass
// straddles two search lines, window B feeds the high lanes from the second line. The
// next pass's first LANES samples are preloaded beside the row, and the next kernel's
// reference enters during the current kernel's last pass, so that passes, kernels and
// lines follow each other with no idle cycle.
module ste_lane_feed #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // lines in the tile buffer
  input  logic                      line_available,
  input  logic [6:0]                line_kernels_m1,
  output logic                      line_take,
  output logic [7:0]                release_word,
  output logic [7:0]                next_word,
  output logic                      next_advance,
  input  logic                      next_written,

  // SRAM reads
  output logic                      search_read,
  output logic [8:0]                search_address,
  input  logic                      search_data_valid,
  input  logic [47:0]               search_data,
  output logic                      reference_read,
  output logic [8:0]                reference_address,
  input  logic                      reference_data_valid,
  input  logic [47:0]               reference_data,

  // lanes
  output logic signed [LANES*12-1:0] window,
  output logic signed [11:0]        reference,
  output logic                      compute_valid,
  output logic                      compute_first,
  output logic                      compute_last,
  output logic [3:0]                compute_lags,
  input  logic                      holds_free,
  output logic [3:0]                energy_shift,
  output logic [14:0]               energy_scaled
);

  localparam int PASSES = (64 + LANES - 1) / LANES;

  // pass plan
  typedef struct packed {
    logic [1:0] slot;
    logic [3:0] word;
    logic [3:0] words;
    logic [1:0] first;
    logic [1:0] last;
  } segment_t;

  typedef struct packed {
    logic [3:0] split;
    logic       straddle;
    logic [3:0] lags;
    segment_t   preload_a;
    segment_t   preload_b;
    segment_t   stream_a;
    segment_t   stream_b;
  } plan_t;

  // One entry for every value of the pass counter, so that the table is read in full.
  typedef plan_t [15:0] plan_table_t;

  // Rows of the lag table: centre lags 0-31, left 32-47, right 48-63. The window's
  // position 0 of row r at first lag q sits at sample q + 16 - offset(r) of the kernel,
  // counted from the kernel's first centre sample 16k.
  function automatic int row_of(input int lag);
    return lag < 32 ? 0 : (lag < 48 ? 1 : 2);
  endfunction

  function automatic int row_end(input int row);
    return row == 0 ? 31 : (row == 1 ? 47 : 63);
  endfunction

  function automatic int row_offset(input int row);
    return row == 0 ? 16 : (row == 1 ? 40 : 56);
  endfunction

  function automatic int row_slot(input int row);
    return row == 0 ? 2 : (row == 1 ? 1 : 3);
  endfunction

  function automatic segment_t segment(input int row, input int start, input int count);
    segment_t result;
    result.slot = 2'(row_slot(row));
    if (count == 0) begin
      result.word  = 4'd0;
      result.words = 4'd0;
      result.first = 2'd0;
      result.last  = 2'd0;
    end else begin
      result.word  = 4'(start / 4);
      result.words = 4'((start + count - 1) / 4 - start / 4 + 1);
      result.first = 2'(start % 4);
      result.last  = 2'((start + count - 1) % 4);
    end
    return result;
  endfunction

  function automatic plan_table_t build_plans();
    plan_table_t plans;
    int first_lag;
    int row;
    int split;
    int lags;
    int base_a;
    int base_b;
    logic straddle;
    plans = '0;
    for (int p = 0; p < PASSES; p++) begin
      first_lag = p * LANES;
      row       = row_of(first_lag);
      split     = row_end(row) - first_lag + 1;
      if (split > LANES) begin
        split = LANES;
      end
      straddle = split < LANES && first_lag + split <= 63;
      if (!straddle) begin
        split = LANES;
      end
      lags = 64 - first_lag;
      if (lags > LANES) begin
        lags = LANES;
      end
      base_a = first_lag + 16 - row_offset(row);
      base_b = first_lag + 16 - row_offset(row + 1);
      plans[p].split     = 4'(split);
      plans[p].straddle  = straddle;
      plans[p].lags      = 4'(lags);
      plans[p].preload_a = segment(row, base_a, split);
      plans[p].stream_a  = segment(row, base_a + split, 31);
      if (straddle) begin
        plans[p].preload_b = segment(row + 1, base_b + split, LANES - split);
        plans[p].stream_b  = segment(row + 1, base_b + LANES, 31);
      end else begin
        plans[p].preload_b = segment(row, 0, 0);
        plans[p].stream_b  = segment(row, 0, 0);
      end
    end
    return plans;
  endfunction

  localparam plan_table_t PLANS = build_plans();

  function automatic bit any_straddle();
    for (int p = 0; p < PASSES; p++) begin
      if (PLANS[p].straddle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Window B exists only where some pass straddles two lines (LANES 6, 7, 9, 10).
  localparam bit STRADDLES = any_straddle();

  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);
  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // kernel bases, counted in steps of four words
  logic [5:0] current_base;
  logic [5:0] next_base;
  logic [6:0] next_kernel;
  logic [6:0] next_kernels_m1;
  logic       next_has_line;
  logic       next_valid;
  logic       kernel_advance;

  assign next_valid   = next_has_line && next_written;
  assign line_take    = !next_has_line && line_available;
  assign release_word = {current_base, 2'b00};
  assign next_word    = {next_base, 2'b00};
  assign next_advance = kernel_advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_base    <= 6'd0;
      next_base       <= 6'd0;
      next_kernel     <= 7'd0;
      next_kernels_m1 <= 7'd0;
      next_has_line   <= 1'b0;
    end else if (kernel_advance) begin
      current_base <= next_base;
      if (next_kernel == next_kernels_m1) begin
        next_base     <= next_base + 6'd4;
        next_has_line <= 1'b0;
      end else begin
        next_base   <= next_base + 6'd1;
        next_kernel <= next_kernel + 7'd1;
      end
    end else if (line_take) begin
      next_has_line   <= 1'b1;
      next_kernel     <= 7'd0;
      next_kernels_m1 <= line_kernels_m1;
    end
  end

  // pass state
  logic       running;
  logic [4:0] step;
  logic [3:0] pass;
  logic       last_pass;
  logic [3:0] next_pass;
  logic [6:0] next_pass_base;
  logic       next_exists;
  // The running pass uses the window fields of its plan and the next pass the preload
  // fields, and synthesis keeps only those.
  // verilator lint_off UNUSEDSIGNAL
  plan_t      current_plan;
  plan_t      next_plan;
  // verilator lint_on UNUSEDSIGNAL
  logic       reference_loading;
  logic       reference_fresh;
  logic [4:0] reference_loaded;
  logic [3:0] preload_filled;
  logic       preload_full;
  logic       pass_end;
  logic       loading_now;
  logic       samples_ready;
  logic       compute_step;
  logic       start_ready;
  logic       idle_start;
  logic       pass_start;
  logic       prime_step;

  assign last_pass      = pass == LAST_PASS;
  assign next_pass      = last_pass ? 4'd0 : pass + 4'd1;
  assign next_pass_base = {last_pass ? next_base[4:0] : current_base[4:0], 2'b00};
  assign next_exists    = !last_pass || next_valid;
  assign current_plan   = PLANS[pass];
  assign next_plan      = PLANS[next_pass];

  // sample queues
  logic               stream_issue [2];
  logic               stream_can_issue [2];
  logic               stream_push [2];
  logic               stream_take [2];
  logic signed [11:0] stream_sample [2];
  logic               stream_sample_valid [2];
  logic               preload_issue;
  logic               preload_can_issue;
  logic               preload_push;
  logic               preload_take;
  logic signed [11:0] preload_sample;
  logic               preload_sample_valid;
  logic               reference_issue;
  logic               reference_can_issue;
  logic               reference_push;
  logic               reference_take;
  logic signed [11:0] reference_sample;
  logic               reference_sample_valid;
  logic [1:0]         return_queue;
  logic [1:0]         return_first;
  logic [1:0]         return_last;

  for (genvar s = 0; s < 2; s++) begin : g_stream_queue
    if (s == 0 || STRADDLES) begin : g_queue
      ste_sample_queue #(
        .DEPTH (3)
      ) u_queue (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_enable  (test_enable),
        .issue        (stream_issue[s]),
        .can_issue    (stream_can_issue[s]),
        .push         (stream_push[s]),
        .push_data    (search_data),
        .push_first   (return_first),
        .push_last    (return_last),
        .take         (stream_take[s]),
        .sample       (stream_sample[s]),
        .sample_valid (stream_sample_valid[s])
      );

      assign stream_push[s] = search_data_valid && return_queue == 2'(s);
    end else begin : g_none
      assign stream_can_issue[s]    = 1'b0;
      assign stream_sample[s]       = 12'sd0;
      assign stream_sample_valid[s] = 1'b0;
    end
  end

  ste_sample_queue #(
    .DEPTH (2)
  ) u_preload_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .issue        (preload_issue),
    .can_issue    (preload_can_issue),
    .push         (preload_push),
    .push_data    (search_data),
    .push_first   (return_first),
    .push_last    (return_last),
    .take         (preload_take),
    .sample       (preload_sample),
    .sample_valid (preload_sample_valid)
  );

  assign preload_push = search_data_valid && return_queue == 2'd2;

  ste_sample_queue #(
    .DEPTH       (2),
    .WHOLE_WORDS (1'b1)
  ) u_reference_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .issue        (reference_issue),
    .can_issue    (reference_can_issue),
    .push         (reference_push),
    .push_data    (reference_data),
    .push_first   (2'd0),
    .push_last    (2'd3),
    .take         (reference_take),
    .sample       (reference_sample),
    .sample_valid (reference_sample_valid)
  );

  // stream reads: the current pass, then the next one
  logic       stream_behind [2];
  logic       stream_want [2];
  logic [8:0] stream_address [2];
  logic [1:0] stream_first [2];
  logic [1:0] stream_last [2];

  for (genvar s = 0; s < 2; s++) begin : g_stream_read
    if (s == 0 || STRADDLES) begin : g_read
      logic       ahead;
      logic [3:0] count;
      logic       done;
      segment_t   range;
      logic [6:0] base;
      logic [6:0] word;

      if (s == 0) begin : g_a
        assign range = ahead ? next_plan.stream_a : current_plan.stream_a;
      end else begin : g_b
        assign range = ahead ? next_plan.stream_b : current_plan.stream_b;
      end

      assign base = ahead ? next_pass_base : {current_base[4:0], 2'b00};
      assign word = base + 7'(range.word) + 7'(count);
      assign done = count >= range.words;

      assign stream_behind[s]  = !ahead && !done;
      assign stream_want[s]    = !done && (!ahead || next_exists) && stream_can_issue[s];
      assign stream_address[s] = {range.slot - 2'd1, word};
      assign stream_first[s]   = count == 4'd0 ? range.first : 2'd0;
      assign stream_last[s]    = count == range.words - 4'd1 ? range.last : 2'd3;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          ahead <= 1'b1;
          count <= 4'd0;
        end else if (pass_start) begin
          ahead <= 1'b0;
          count <= ahead ? count + 4'(stream_issue[s]) : 4'd0;
        end else if (!ahead && done && next_exists) begin
          ahead <= 1'b1;
          count <= 4'd0;
        end else if (stream_issue[s]) begin
          count <= count + 4'd1;
        end
      end
    end else begin : g_none
      assign stream_behind[s]  = 1'b0;
      assign stream_want[s]    = 1'b0;
      assign stream_address[s] = 9'd0;
      assign stream_first[s]   = 2'd0;
      assign stream_last[s]    = 2'd0;
    end
  end

  // preload reads: the next pass, window A's lanes then window B's
  logic       preload_second;
  logic [3:0] preload_count;
  segment_t   preload_range;
  logic       preload_range_done;
  logic       preload_want;
  logic [6:0] preload_word;

  assign preload_range      = preload_second ? next_plan.preload_b : next_plan.preload_a;
  assign preload_range_done = preload_count >= preload_range.words;
  assign preload_want       = !preload_range_done && next_exists && preload_can_issue;
  assign preload_word       = next_pass_base + 7'(preload_range.word) + 7'(preload_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preload_second <= 1'b0;
      preload_count  <= 4'd0;
    end else if (pass_start) begin
      preload_second <= 1'b0;
      preload_count  <= 4'd0;
    end else if (!preload_second && preload_range_done) begin
      preload_second <= 1'b1;
      preload_count  <= 4'd0;
    end else if (preload_issue) begin
      preload_count <= preload_count + 4'd1;
    end
  end

  // reference reads: the next kernel
  logic [3:0] reference_count;
  logic [6:0] reference_word;

  assign reference_word  = {next_base[4:0] + 5'd1, 2'b00} + 7'(reference_count);
  assign reference_issue = next_valid && reference_count != 4'd8 && reference_can_issue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference_count <= 4'd0;
    end else if (kernel_advance) begin
      reference_count <= 4'd0;
    end else if (reference_issue) begin
      reference_count <= reference_count + 4'd1;
    end
  end

  assign reference_read    = reference_issue;
  assign reference_address = {2'b00, reference_word};

  // search SRAM arbitration, streams first
  assign stream_issue[0] = stream_want[0];
  assign stream_issue[1] = stream_want[1] && !stream_want[0];
  assign preload_issue   = preload_want && !stream_want[0] && !stream_want[1];
  assign search_read     = stream_want[0] || stream_want[1] || preload_want;

  always_comb begin
    if (stream_want[0]) begin
      search_address = stream_address[0];
    end else if (stream_want[1]) begin
      search_address = stream_address[1];
    end else begin
      search_address = {preload_range.slot - 2'd1, preload_word};
    end
  end

  // read tags, aligned with the registered read data
  logic [1:0] read_queue_1;
  logic [1:0] read_first_1;
  logic [1:0] read_last_1;

  always_ff @(posedge clk) begin
    if (stream_want[0]) begin
      read_queue_1 <= 2'd0;
      read_first_1 <= stream_first[0];
      read_last_1  <= stream_last[0];
    end else if (stream_want[1]) begin
      read_queue_1 <= 2'd1;
      read_first_1 <= stream_first[1];
      read_last_1  <= stream_last[1];
    end else begin
      read_queue_1 <= 2'd2;
      read_first_1 <= preload_count == 4'd0 ? preload_range.first : 2'd0;
      read_last_1  <= preload_count == preload_range.words - 4'd1 ? preload_range.last : 2'd3;
    end
    return_queue <= read_queue_1;
    return_first <= read_first_1;
    return_last  <= read_last_1;
  end

  assign reference_push = reference_data_valid;

  // front of the lanes
  assign preload_full  = preload_filled == LANE_COUNT;
  assign pass_end      = step == 5'd31;
  assign loading_now   = step == 5'd0 ? last_pass && !reference_fresh && reference_sample_valid : reference_loading;
  assign samples_ready = pass_end ? holds_free
                                  : stream_sample_valid[0] && (!current_plan.straddle || stream_sample_valid[1]);
  assign compute_step  = running && samples_ready && (!loading_now || reference_sample_valid);
  assign start_ready   = preload_full && (!last_pass || reference_fresh || (running && loading_now));
  assign idle_start    = !running && start_ready;
  assign pass_start    = (compute_step && pass_end && start_ready) || idle_start;
  assign prime_step    = !running && last_pass && !reference_fresh && reference_sample_valid;

  assign kernel_advance  = pass_start && last_pass;
  assign stream_take[0]  = compute_step && !pass_end;
  assign stream_take[1]  = compute_step && !pass_end && current_plan.straddle;
  assign preload_take    = preload_sample_valid && !preload_full;
  assign reference_take  = (compute_step && loading_now) || prime_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running           <= 1'b0;
      step              <= 5'd0;
      pass              <= LAST_PASS;
      reference_loading <= 1'b0;
      reference_fresh   <= 1'b0;
      reference_loaded  <= 5'd0;
      preload_filled    <= 4'd0;
    end else begin
      if (compute_step) begin
        step              <= step + 5'd1;
        reference_loading <= loading_now && !pass_end;
        if (pass_end && !start_ready) begin
          running <= 1'b0;
        end
      end else if (idle_start) begin
        running <= 1'b1;
        step    <= 5'd0;
      end

      if (pass_start) begin
        pass <= next_pass;
      end

      if (reference_take) begin
        reference_loaded <= reference_loaded + 5'd1;
      end

      if (kernel_advance) begin
        reference_fresh <= 1'b0;
      end else if (reference_take && reference_loaded == 5'd31) begin
        reference_fresh <= 1'b1;
      end

      if (pass_start) begin
        preload_filled <= 4'd0;
      end else if (preload_take) begin
        preload_filled <= preload_filled + 4'd1;
      end
    end
  end

  // preload row
  logic               preload_clk;
  logic signed [11:0] preload_row [LANES];

  ste_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (preload_take),
    .test_enable (test_enable),
    .gated_clk   (preload_clk)
  );

  always_ff @(posedge preload_clk) begin
    for (int i = 0; i < LANES - 1; i++) begin
      preload_row[i] <= preload_row[i + 1];
    end
    preload_row[LANES - 1] <= preload_sample;
  end

  // window row
  logic               window_clk;
  logic               window_load;
  logic signed [11:0] window_row [LANES];
  logic signed [11:0] window_next [LANES];

  assign window_load = !running || pass_end;

  for (genvar i = 0; i < LANES; i++) begin : g_window
    logic signed [11:0] shifted;

    if (i == LANES - 1) begin : g_tail
      assign shifted = current_plan.straddle ? stream_sample[1] : stream_sample[0];
    end else begin : g_body
      assign shifted = current_plan.straddle && current_plan.split == 4'(i + 1) ? stream_sample[0]
                                                                               : window_row[i + 1];
    end

    assign window_next[i]     = window_load ? preload_row[i] : shifted;
    assign window[i*12 +: 12] = window_row[i];
  end

  ste_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (compute_step || idle_start),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_row <= window_next;
  end

  // reference register
  ste_reference u_reference (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .rotate        (compute_step || prime_step),
    .load          (reference_take),
    .load_first    (reference_loaded == 5'd0),
    .load_last     (reference_loaded == 5'd31),
    .sample_in     (reference_sample),
    .reference     (reference),
    .energy_shift  (energy_shift),
    .energy_scaled (energy_scaled)
  );

  // lane controls
  assign compute_valid = compute_step;
  assign compute_first = step == 5'd0;
  assign compute_last  = pass_end;
  assign compute_lags  = current_plan.lags;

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
      assert (!(pass_start && stream_behind[0]));
      assert (!(pass_start && stream_behind[1]));
      assert (!(pass_start && preload_sample_valid));
      assert (!(kernel_advance && reference_sample_valid && !reference_take));
      assert (!(preload_full && !next_exists));
    end
  end

endmodule
