module case_part (clk, d, enable, q);
 input clk;
 input d;
 input enable;
 output q;

 wire clk_root;
 wire clk_leaf;
 wire gated_clk;
 wire d_buffered;
 wire a;
 wire b;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
 BUFx4_ASAP7_75t_R clkbuf_1_clk (.A(clk_root), .Y(clk_leaf));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_leaf), .ENA(enable), .SE(enable), .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d_buffered));
 DFFHQNx1_ASAP7_75t_R \a$_DFF_P_  (.CLK(gated_clk), .D(d_buffered), .QN(a));
 DFFHQNx1_ASAP7_75t_R \b$_DFF_P_  (.CLK(gated_clk), .D(a), .QN(b));
 DFFHQNx1_ASAP7_75t_R \c$_DFF_P_  (.CLK(gated_clk), .D(b), .QN(q));
endmodule
