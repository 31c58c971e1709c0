// Log-likelihood of u = 256 - p by Mitchell's approximation
module ste_llr_map (
  input  logic [8:0] u,
  output logic [7:0] llr
);

  logic [3:0]  exponent;
  logic [8:0]  mantissa;
  logic [4:0]  fraction;
  logic [8:0]  value;

  always_comb begin
    exponent = 4'd0;
    for (int b = 1; b < 9; b++) begin
      if (u[b]) begin
        exponent = 4'(b);
      end
    end
  end

  assign mantissa = u & ~(9'd1 << exponent);
  assign fraction = 5'({mantissa, 5'd0} >> exponent);
  assign value    = {(4'd8 - exponent), 5'd0} - {4'd0, fraction};
  assign llr      = value[8] ? 8'd255 : value[7:0];

endmodule
