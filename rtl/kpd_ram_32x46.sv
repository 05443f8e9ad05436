module kpd_ram_32x46 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clk;
  logic write_clk;

  // the macro charges every edge of each clock pin, accessed or not, so each
  // pin is clocked only in the cycles of its own access
  kpd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  kpd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
