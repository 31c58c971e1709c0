// Reset re-timing stage with a scan bypass
module ste_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  // No asynchronous clear: assertion and release both land on an edge of clk,
  // so the registers behind this stage see an ordinary timed path.
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_in_n};
  end

  // In scan shift the reset tree follows the port, so that no chain flop
  // can reset its own neighbours.
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
