module case_top (clk, pclk, d, enable, q);
 input clk;
 input pclk;
 input d;
 input enable;
 output q;

 wire clk_root;
 wire part_clk;
 wire gated_clk;
 wire a;
 wire b;
 wire x;
 wire y;
 wire e;

 BUFx8_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
 BUFx8_ASAP7_75t_R clkbuf_part (.A(clk_root), .Y(part_clk));
 ICGx1_ASAP7_75t_R \u_top_gate.u_icg  (.CLK(clk_root), .ENA(enable), .SE(enable), .GCLK(gated_clk));
 case_part u_part0 (.clk(part_clk), .d(d), .enable(enable), .q(x));
 case_part u_part1 (.clk(part_clk), .d(x), .enable(enable), .q(y));
 DFFHQNx1_ASAP7_75t_R \a$_DFF_P_  (.CLK(gated_clk), .D(y), .QN(a));
 DFFHQNx1_ASAP7_75t_R \b$_DFF_P_  (.CLK(gated_clk), .D(a), .QN(b));
 DFFHQNx1_ASAP7_75t_R \e$_DFF_P_  (.CLK(gated_clk), .D(b), .QN(e));
 DFFHQNx1_ASAP7_75t_R \p$_DFF_P_  (.CLK(pclk), .D(b), .QN(q));
endmodule
