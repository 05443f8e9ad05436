module kpd_top (clk, a, y);
 input clk;
 input a;
 output [3:0] y;

 wire [3:0] m;

 kpd_bank u_bank0 (.clk(clk), .a(a), .y(m[0]));
 BUFx2_ASAP7_75t_R u_out0 (.A(m[0]), .Y(y[0]));
endmodule
