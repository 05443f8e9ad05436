module checks_scan (clk, d, scan_en, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire gated_clk;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b0_buffered;
 wire b1;
 wire spare_gclk;
 wire spare_low;
 wire spare_q0;
 wire spare_q1;

 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(enable));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(d), .SE(enable), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(enable), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(gated_clk), .D(a0), .SE(enable), .SI(a0), .QN(a1));
 SDFHx2_ASAP7_75t_SL \a[2]$_DFF_P_  (.CLK(clk), .D(a1), .SE(enable), .SI(a1), .QN(a2));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(gated_clk), .D(d), .SE(enable), .SI(scan_in[1]), .QN(b0));
 BUFx2_ASAP7_75t_R hold_buffer (.A(spare_q0), .Y(b0_buffered));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(clk), .D(b0_buffered), .SE(enable), .SI(b0_buffered), .QN(b1));
 ICGx1_ASAP7_75t_R eco_spare_g00_icg (.CLK(clk), .ENA(enable), .SE(enable), .GCLK(spare_gclk));
 SDFHx1_ASAP7_75t_R eco_spare_g00_sdf0 (.CLK(spare_gclk), .D(spare_q0), .SE(enable), .SI(b0), .QN(spare_q0));
 SDFHx1_ASAP7_75t_R eco_spare_g00_sdf1 (.CLK(spare_gclk), .D(spare_q1), .SE(enable), .SI(spare_q1), .QN(spare_q1));
 TIELOx1_ASAP7_75t_R eco_spare_g00_tielo (.L(spare_low));
 NAND2x1_ASAP7_75t_R eco_spare_g00_nand0 (.A(spare_low), .B(spare_low));
 assign scan_out[0] = a2;
 assign scan_out[1] = b1;
endmodule
