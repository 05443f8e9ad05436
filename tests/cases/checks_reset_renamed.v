module checks_reset (clk, rst_n, scan_en, start, busy);
 input clk;
 input rst_n;
 input scan_en;
 input start;
 output busy;

 wire gated_clk;

 ICGx1_ASAP7_75t_R \u_count_gate.u_icg  (.CLK(clk), .ENA(start), .SE(scan_en), .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R \tally[0]$_DFF_P_  (.CLK(gated_clk), .D(start), .QN(busy));
endmodule
