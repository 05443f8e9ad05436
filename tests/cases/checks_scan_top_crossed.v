module checks_scan_top (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire low;
 wire high;
 wire top_flop_out;

 TIELOx1_ASAP7_75t_R u_low (.L(low));
 TIEHIx1_ASAP7_75t_R u_high (.H(high));
 checks_part u_part0 (.clk(clk), .ctl_bank_id({low, low}), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}), .scan_out({scan_out[1], scan_out[0]}));
 checks_part u_part1 (.clk(clk), .ctl_bank_id({low, high}), .scan_en(scan_en), .scan_in({scan_in[2], scan_in[3]}), .scan_out({scan_out[3], scan_out[2]}));
 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(top_flop_out));
 assign scan_out[4] = top_flop_out;
endmodule
