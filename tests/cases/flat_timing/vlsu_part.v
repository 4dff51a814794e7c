module vlsu_part (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire held;
  wire buffered;

  sg13g2_dfrbpq_1 in_reg (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(held));
  sg13g2_buf_1 u_buf (.A(held), .X(buffered));
  sg13g2_dfrbpq_1 out_reg (.CLK(clk), .D(buffered), .RESET_B(rst_n), .Q(y));
endmodule
