// Case files from the reference model

localparam int MaxFrames = 32;
localparam int RfDepth = 1 << 18;
localparam int ResultDepth = 1 << 16;

// An all-ones word marks space that no file filled: tag 15 is never sent,
// and bit 12 of a result's word 0 is always 0.
localparam logic [69:0] RfEmpty = '1;
localparam logic [63:0] ResultEmpty = '1;
localparam logic [31:0] ConfigEmpty = '1;

logic [69:0] rf_memory [RfDepth];
logic [63:0] result_memory [ResultDepth];
logic [31:0] config_memory [2 * MaxFrames + 2];

string case_directory = "tests/cases";
int frame_total = 0;
int rf_used = 0;
int results_used = 0;

string       frame_case [MaxFrames];
int          frame_groups [MaxFrames];
int          frame_kernels [MaxFrames];
int          frame_beats [MaxFrames];
int          frame_results [MaxFrames];
int          frame_rf_base [MaxFrames];
int          frame_result_base [MaxFrames];
logic [31:0] frame_register [MaxFrames];
logic [31:0] weights_register [MaxFrames];

task automatic load_case(input string name, output int first_frame);
  string prefix;
  int frames;
  int bad;
  int rf_start;
  int result_start;
  int rf_count;
  int result_count;
  int groups;
  int kernels;
  int position;
  logic [69:0] beat;
  logic [31:0] word0;

  prefix = {case_directory, "/", name};
  first_frame = frame_total;

  // configuration
  for (int i = 0; i < 2 * MaxFrames + 2; i++)
    config_memory[i] = ConfigEmpty;
  $readmemh({prefix, ".cfg.hex"}, config_memory);
  frames = int'(config_memory[0]);
  if (config_memory[0] == ConfigEmpty || frames < 1 || frames > MaxFrames - frame_total) begin
    fail($sformatf("%s.cfg.hex: missing or bad frame count %h", prefix, config_memory[0]));
    return;
  end
  if (config_memory[2 * frames] == ConfigEmpty || config_memory[2 * frames + 1] != ConfigEmpty)
    fail($sformatf("%s.cfg.hex: length does not match %0d frames", prefix, frames));

  rf_start = rf_used;
  result_start = results_used;
  rf_count = 0;
  result_count = 0;
  for (int f = 0; f < frames; f++) begin
    int frame = frame_total + f;
    frame_case[frame] = name;
    frame_register[frame] = config_memory[1 + 2 * f];
    weights_register[frame] = config_memory[2 + 2 * f];
    groups = int'(frame_register[frame][4:0]) + 1;
    kernels = int'(frame_register[frame][14:8]) + 1;
    if ((frame_register[frame] & ~32'h00007F1F) != 0 || kernels < 8)
      fail($sformatf("%s.cfg.hex: bad FRAME value %h", prefix, frame_register[frame]));
    if ((weights_register[frame] & ~32'h00000303) != 0)
      fail($sformatf("%s.cfg.hex: bad WEIGHTS value %h", prefix, weights_register[frame]));
    frame_groups[frame] = groups;
    frame_kernels[frame] = kernels;
    frame_beats[frame] = 40 * groups * (kernels + 3);
    frame_results[frame] = 4 * groups * kernels;
    frame_rf_base[frame] = rf_start + rf_count;
    frame_result_base[frame] = result_start + result_count;
    rf_count += frame_beats[frame];
    result_count += frame_results[frame];
  end
  if (rf_start + rf_count + 1 > RfDepth || result_start + result_count + 1 > ResultDepth) begin
    fail($sformatf("%s: frames too large for the bench's memories", prefix));
    return;
  end

  // RF beats
  for (int i = rf_start; i <= rf_start + rf_count; i++)
    rf_memory[i] = RfEmpty;
  $readmemh({prefix, ".rf.hex"}, rf_memory, rf_start);
  if (rf_memory[rf_start + rf_count] != RfEmpty)
    fail($sformatf("%s.rf.hex: longer than %0d beats", prefix, rf_count));
  bad = 0;
  for (int f = frame_total; f < frame_total + frames; f++) begin
    for (int n = 0; n < frame_beats[f]; n++) begin
      beat = rf_memory[frame_rf_base[f] + n];
      if (beat[67:64] != 4'((n % 40) / 4) || beat[68] != (n == 0) || beat[69] != (n == frame_beats[f] - 1)) begin
        if (bad < 3)
          fail($sformatf("%s.rf.hex: frame %0d beat %0d has tag %0d first %b last %b, or is missing",
                         prefix, f - frame_total, n, beat[67:64], beat[68], beat[69]));
        bad++;
      end
    end
  end

  // expected results
  for (int i = result_start; i <= result_start + result_count; i++)
    result_memory[i] = ResultEmpty;
  $readmemh({prefix, ".res.hex"}, result_memory, result_start);
  if (result_memory[result_start + result_count] != ResultEmpty)
    fail($sformatf("%s.res.hex: longer than %0d results", prefix, result_count));
  bad = 0;
  for (int f = frame_total; f < frame_total + frames; f++) begin
    for (int n = 0; n < frame_results[f]; n++) begin
      word0 = result_memory[frame_result_base[f] + n][63:32];
      position = (int'(word0[31:25]) * frame_kernels[f]) + int'(word0[24:18]);
      if (position != n || word0[13] || word0[12]) begin
        if (bad < 3)
          fail($sformatf("%s.res.hex: frame %0d result %0d has word 0 %h, or is missing",
                         prefix, f - frame_total, n, word0));
        bad++;
      end
    end
  end

  frame_total += frames;
  rf_used += rf_count;
  results_used += result_count;
  $display("case %s: %0d frames, %0d beats, %0d results", name, frames, rf_count, result_count);
endtask
