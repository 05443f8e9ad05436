module kpd_tb_macro_watch #(
  parameter int KIND = 0
) (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);
  import kpd_tb_pkg::*;

  int unit = -1;
  int way = -1;

  // the macro's place comes from its own path, which names the bank, way or
  // lane in the RTL and in the flattened netlists alike
  initial begin
    string path;
    path = $sformatf("%m");
    unit = scope_index(path, KIND == WAY_MACRO ? "u_bank" : "g_lane");
    way = KIND == WAY_MACRO ? scope_index(path, "g_way") : 0;
    if (unit < 0 || way < 0)
      watch_faults.push_back($sformatf("no bank, way or lane in the path %s", path));
    macro_watchers[KIND]++;
  end

  // the enable is read at the clock's own edge, as the macro reads it, and so
  // stands as it was before the edge
  always @(posedge rclk)
    macro_clock_edge(KIND, unit, way, READ_PIN, ren_in);

  always @(posedge wclk)
    macro_clock_edge(KIND, unit, way, WRITE_PIN, wen_in);
endmodule

module kpd_tb_bank_watch (
  input logic       clk,
  input logic       ctl_clear,
  input logic       ctl_busy,
  input logic       req_credit,
  input logic [3:0] req_valid
);
  import kpd_tb_pkg::*;

  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = scope_index(path, "u_bank");
    if (bank < 0)
      watch_faults.push_back($sformatf("no bank in the path %s", path));
    credit_watchers++;
  end

  always @(posedge clk)
    bank_port_cycle(bank, ctl_clear, ctl_busy, req_credit, |req_valid);
endmodule

bind fakeregfile_128x64 kpd_tb_macro_watch #(.KIND(kpd_tb_pkg::WAY_MACRO)) u_watch (
  .rclk   (rclk),
  .wclk   (wclk),
  .ren_in (ren_in),
  .wen_in (wen_in)
);

bind fakeregfile_32x46 kpd_tb_macro_watch #(.KIND(kpd_tb_pkg::STACK_MACRO)) u_watch (
  .rclk   (rclk),
  .wclk   (wclk),
  .ren_in (ren_in),
  .wen_in (wen_in)
);

bind kpd_bank kpd_tb_bank_watch u_watch (
  .clk        (clk),
  .ctl_clear  (ctl_clear),
  .ctl_busy   (ctl_busy),
  .req_credit (req_credit),
  .req_valid  (req_valid)
);
