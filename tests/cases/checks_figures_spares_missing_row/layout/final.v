module checks_power (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input d;
 output q;

 wire clk_root;
 wire clk_leaf;
 wire clk_spare;
 wire gated_clk;
 wire spare_gclk;
 wire spare_low;
 wire spare_q0;

 BUFx4_ASAP7_75t_R root_buf (.A(clk), .Y(clk_leaf));
 BUFx2_ASAP7_75t_R spare_buf (.A(clk_leaf), .Y(clk_spare));
 ICGx1_ASAP7_75t_R rtl_icg (.CLK(clk_leaf), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R flop (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(d), .QN(q));
 ICGx1_ASAP7_75t_R eco_spare_g00_icg (.CLK(clk_leaf), .ENA(scan_en), .SE(scan_en), .GCLK(spare_gclk));
 ICGx1_ASAP7_75t_R eco_spare_g01_icg (.CLK(clk_spare), .ENA(scan_en), .SE(scan_en));
 SDFHx1_ASAP7_75t_R eco_spare_g00_sdf0 (.CLK(spare_gclk), .D(spare_q0), .SE(scan_en), .SI(spare_q0), .QN(spare_q0));
 TIELOx1_ASAP7_75t_R eco_spare_g00_tielo (.L(spare_low));
 NAND2x1_ASAP7_75t_R eco_spare_g00_nand0 (.A(spare_low), .B(spare_low));
endmodule
