// Estimator back end: volume store, fusion, peak search, fit, strain, results
//
// The four partitions' log-likelihood words go into the skew banks, and the
// scheduler fuses one kernel at a time with its neighbours. Each fused kernel
// passes through the peak search, the fit divider and the strain sum and
// leaves as two result words. Jobs are started in an order that finishes every
// frame before the next, and the last job of a frame carries FRAME_END.
module ste_estimator (
  input  logic          clk_core,
  input  logic          reset_n,
  input  logic          test_enable,

  // frame descriptors
  input  logic          frame_valid,
  output logic          frame_ready,
  input  logic [4:0]    frame_groups_m1,
  input  logic [6:0]    frame_kernels_m1,
  input  logic [1:0]    frame_axial,
  input  logic [1:0]    frame_lateral,

  // partitions
  input  logic [3:0]    llr_valid,
  output logic [3:0]    llr_ready,
  input  logic [255:0]  llr_data,
  input  logic [3:0]    llr_last,

  // results
  output logic          res_valid,
  input  logic          res_ready,
  output logic [31:0]   res_data,
  output logic          res_last,

  // status
  output logic          frame_done,
  output logic          result_sent
);

  // Descriptor queue, head in entry 0
  logic [1:0]  frame_held;
  logic [15:0] frame_entry [2];
  logic [15:0] frame_incoming;
  logic        frame_push;
  logic        frame_pop;
  logic        frame_clock;

  logic [1:0]  frame_held_next;

  assign frame_push = frame_valid && frame_ready;
  assign frame_incoming = {frame_lateral, frame_axial, frame_kernels_m1, frame_groups_m1};

  always_comb begin
    frame_held_next = frame_held;
    if (frame_push && !frame_pop) begin
      frame_held_next = {frame_held[0], 1'b1};
    end else if (frame_pop && !frame_push) begin
      frame_held_next = {1'b0, frame_held[1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      frame_held <= 2'b00;
      frame_ready <= 1'b0;
    end else begin
      frame_held <= frame_held_next;
      frame_ready <= !frame_held_next[1];
    end
  end

  ste_clock_gate u_frame_gate (
    .clk         (clk_core),
    .enable      (frame_push || frame_pop),
    .test_enable (test_enable),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (frame_pop) begin
      frame_entry[0] <= frame_held[1] ? frame_entry[1] : frame_incoming;
    end else if (!frame_held[0]) begin
      frame_entry[0] <= frame_incoming;
    end
    if (frame_push) begin
      frame_entry[1] <= frame_incoming;
    end
  end

  // Scheduler
  logic [3:0] vector_written;
  logic [3:0] vector_accept;
  logic [7:0] read_select;
  logic [8:0] read_address;
  logic       copy_line2;
  logic       copy_line3;
  logic       copy_parity;
  logic [8:0] copy_address;
  logic       term_active;
  logic [2:0] term_weight;
  logic       term_first;
  logic       term_final;
  logic [2:0] term_word;
  logic [6:0] job_line;
  logic [6:0] job_kernel;
  logic [2:0] job_kind;
  logic       job_frame_end;
  logic       result_taken;

  ste_fusion_scheduler u_scheduler (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .frame_present    (frame_held[0]),
    .frame_groups_m1  (frame_entry[0][4:0]),
    .frame_kernels_m1 (frame_entry[0][11:5]),
    .frame_axial      (frame_entry[0][13:12]),
    .frame_lateral    (frame_entry[0][15:14]),
    .frame_pop        (frame_pop),
    .vector_written   (vector_written),
    .vector_accept    (vector_accept),
    .read_select      (read_select),
    .read_address     (read_address),
    .copy_line2       (copy_line2),
    .copy_line3       (copy_line3),
    .copy_parity      (copy_parity),
    .copy_address     (copy_address),
    .term_active      (term_active),
    .term_weight      (term_weight),
    .term_first       (term_first),
    .term_final       (term_final),
    .term_word        (term_word),
    .job_line         (job_line),
    .job_kernel       (job_kernel),
    .job_kind         (job_kind),
    .job_frame_end    (job_frame_end),
    .result_taken     (result_taken)
  );

  // Volume store
  logic [63:0] read_data;

  ste_volume_store u_store (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .vector_accept  (vector_accept),
    .vector_written (vector_written),
    .read_select    (read_select),
    .read_address   (read_address),
    .copy_line2     (copy_line2),
    .copy_line3     (copy_line3),
    .copy_parity    (copy_parity),
    .copy_address   (copy_address),
    .read_data      (read_data)
  );

  // Fusion
  logic        word_valid;
  logic [2:0]  word_index;
  logic [95:0] word_scores;

  ste_fusion u_fusion (
    .clk_core    (clk_core),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .term_active (term_active),
    .term_weight (term_weight),
    .term_first  (term_first),
    .term_final  (term_final),
    .term_word   (term_word),
    .read_data   (read_data),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_scores (word_scores)
  );

  // Peak search
  logic        peak_valid;
  logic [11:0] peak_score;
  logic [5:0]  peak_lag;
  logic [11:0] peak_minus;
  logic [11:0] peak_plus;
  logic [6:0]  peak_line;
  logic [6:0]  peak_kernel;
  logic [2:0]  peak_kind;
  logic        peak_frame_end;

  ste_peak_search u_peak (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_scores    (word_scores),
    .job_line       (job_line),
    .job_kernel     (job_kernel),
    .job_kind       (job_kind),
    .job_frame_end  (job_frame_end),
    .peak_valid     (peak_valid),
    .peak_score     (peak_score),
    .peak_lag       (peak_lag),
    .peak_minus     (peak_minus),
    .peak_plus      (peak_plus),
    .peak_line      (peak_line),
    .peak_kernel    (peak_kernel),
    .peak_kind      (peak_kind),
    .peak_frame_end (peak_frame_end)
  );

  // Subsample fit
  logic        displacement_valid;
  logic [12:0] displacement;
  logic [1:0]  lateral;
  logic        edge_lag;

  ste_fit_divider u_divider (
    .clk_core           (clk_core),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .start              (peak_valid),
    .score              (peak_score),
    .minus              (peak_minus),
    .plus               (peak_plus),
    .lag                (peak_lag),
    .displacement_valid (displacement_valid),
    .displacement       (displacement),
    .lateral            (lateral),
    .edge_lag           (edge_lag)
  );

  // Strain
  logic        strain_valid;
  logic        strain_flag;
  logic [15:0] strain;

  ste_strain u_strain (
    .clk_core           (clk_core),
    .reset_n            (reset_n),
    .test_enable        (test_enable),
    .start              (peak_valid),
    .kind               (peak_kind),
    .kernel             (peak_kernel),
    .displacement_valid (displacement_valid),
    .displacement       (displacement),
    .strain_valid       (strain_valid),
    .strain_flag        (strain_flag),
    .strain             (strain)
  );

  // Fields held until the result words are built
  logic        result_clock;
  logic [6:0]  result_line;
  logic [6:0]  result_kernel;
  logic        result_frame_end;
  logic [11:0] result_score;
  logic [31:0] first_word;
  logic [31:0] second_word;

  ste_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (peak_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_line <= peak_line;
    result_kernel <= peak_kernel;
    result_frame_end <= peak_frame_end;
    result_score <= peak_score;
  end

  assign first_word = {result_line, result_kernel, lateral, strain_flag, edge_lag, result_frame_end, 1'b0, result_score};
  assign second_word = {{3{displacement[12]}}, displacement, strain};

  ste_result_stream u_results (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .push           (strain_valid),
    .push_first     (first_word),
    .push_second    (second_word),
    .push_frame_end (result_frame_end),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .result_taken   (result_taken),
    .frame_done     (frame_done),
    .result_sent    (result_sent)
  );

endmodule
