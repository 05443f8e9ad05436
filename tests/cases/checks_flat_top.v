module kpd_top (clk, a, y);
 input clk;
 input a;
 output [3:0] y;

 wire [3:0] m;

 kpd_bank u_bank0 (.clk(clk), .a(a), .y(m[0]));
 kpd_bank u_bank1 (.clk(clk), .a(a), .y(m[1]));
 kpd_bank u_bank2 (.clk(clk), .a(a), .y(m[2]));
 kpd_bank u_bank3 (.clk(clk), .a(a), .y(m[3]));
 BUFx2_ASAP7_75t_R u_out0 (.A(m[0]), .Y(y[0]));
 BUFx2_ASAP7_75t_R u_out1 (.A(m[1]), .Y(y[1]));
 BUFx2_ASAP7_75t_R u_out2 (.A(m[2]), .Y(y[2]));
 BUFx2_ASAP7_75t_R u_out3 (.A(m[3]), .Y(y[3]));
endmodule
