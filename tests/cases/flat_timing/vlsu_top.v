module vlsu_top (clk, rst_n, din, dout0, dout1);
  input clk;
  input rst_n;
  input din;
  output dout0;
  output dout1;
  wire launch;
  wire part_y0;
  wire part_y1;

  sg13g2_dfrbpq_1 launch_reg (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(launch));
  vlsu_part u_part0 (.clk(clk), .rst_n(rst_n), .a(launch), .y(part_y0));
  vlsu_part u_part1 (.clk(clk), .rst_n(rst_n), .a(launch), .y(part_y1));
  sg13g2_dfrbpq_1 capture_reg0 (.CLK(clk), .D(part_y0), .RESET_B(rst_n), .Q(dout0));
  sg13g2_dfrbpq_1 capture_reg1 (.CLK(clk), .D(part_y1), .RESET_B(rst_n), .Q(dout1));
endmodule
