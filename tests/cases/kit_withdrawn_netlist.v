module kit_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;
  wire d_inverted;

  sg13g2_buf_1 input_buffer (.A(d), .X(d_buffered));
  sg13g2_inv_2 data_inverter (.A(d_buffered), .Y(d_inverted));
  sg13g2_dfrbpq_1 data_reg (.CLK(clk), .D(d_inverted), .RESET_B(1'b1), .Q(q));
endmodule
