// One register stage of the RF pass-through bus
module ste_bus_stage #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!reset_n)
      data_out <= '0;
    else
      data_out <= data_in;
  end

endmodule
