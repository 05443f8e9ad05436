module checks_part (clk, ctl_bank_id, scan_en, scan_in, scan_out);
 input clk;
 input [1:0] ctl_bank_id;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
endmodule
