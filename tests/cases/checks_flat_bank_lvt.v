module kpd_bank (clk, a, y);
 input clk;
 input a;
 output y;

 INVx1_ASAP7_75t_L u_inverter (.A(a), .Y(y));
endmodule
