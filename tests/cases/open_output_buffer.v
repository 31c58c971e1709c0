module open_output_case (a, y);
  input a;
  output y;
  sg13g2_buf_1 spare_00_buf_0 (.A(a));
  sg13g2_buf_1 load_slew17 (.A(a));
  sg13g2_inv_1 drive (.A(a), .Y(y));
endmodule
