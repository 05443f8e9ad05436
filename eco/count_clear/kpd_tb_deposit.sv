// Deposit watcher of the counter-clear bench: it sets the twenty counters
// of the patched RTL near saturation at the start of a COUNT_CLEAR access,
// which no port can do, since a counter needs 2^32 events to saturate.
// It is bound into kpd_counters and compiled only by
// make eco-count-clear-sim-deposit, never into sign-off's bench, because the
// flattened mutant model has no counter instance names. Runs +deposit:
//
//   count_clear          FFFF_FFFE and FFFF_FFFF (even and odd counters) at
//                        the first COUNT_CLEAR, written while every lane is
//                        idle; the bench then checks that all twenty read 0.
//   count_clear_traffic  FFFF_FFFE at the first COUNT_CLEAR under sustained
//                        traffic; up to the clear cycle each count must be
//                        FFFF_FFFE plus its events, held at FFFF_FFFF, and the
//                        bench then checks each count against its bounds.
//
// The deposit is a force and a release around one clock edge; the count
// keeps the forced value until its own next assignment. The watcher checks
// it read back, and reports through the bench's watcher faults. The make
// target fails a run whose log shows no clear cycle after a deposit.
module kpd_tb_deposit #(
  parameter int COUNT = 20
) (
  input logic             clk,
  input logic             count_clear,
  input logic [COUNT-1:0] event_seen
);
  import kpd_tb_pkg::*;

  string test_name;
  bit enabled = 1'b0;
  bit traffic;
  logic [31:0] deposit_value [COUNT];
  event deposit_go;
  event release_go;
  bit counting = 1'b0;
  longint events [COUNT];

  function automatic logic [31:0] count_of(int index);
    case (index)
      0: return kpd_tb.dut.u_counters.g_counter[0].count;
      1: return kpd_tb.dut.u_counters.g_counter[1].count;
      2: return kpd_tb.dut.u_counters.g_counter[2].count;
      3: return kpd_tb.dut.u_counters.g_counter[3].count;
      4: return kpd_tb.dut.u_counters.g_counter[4].count;
      5: return kpd_tb.dut.u_counters.g_counter[5].count;
      6: return kpd_tb.dut.u_counters.g_counter[6].count;
      7: return kpd_tb.dut.u_counters.g_counter[7].count;
      8: return kpd_tb.dut.u_counters.g_counter[8].count;
      9: return kpd_tb.dut.u_counters.g_counter[9].count;
      10: return kpd_tb.dut.u_counters.g_counter[10].count;
      11: return kpd_tb.dut.u_counters.g_counter[11].count;
      12: return kpd_tb.dut.u_counters.g_counter[12].count;
      13: return kpd_tb.dut.u_counters.g_counter[13].count;
      14: return kpd_tb.dut.u_counters.g_counter[14].count;
      15: return kpd_tb.dut.u_counters.g_counter[15].count;
      16: return kpd_tb.dut.u_counters.g_counter[16].count;
      17: return kpd_tb.dut.u_counters.g_counter[17].count;
      18: return kpd_tb.dut.u_counters.g_counter[18].count;
      19: return kpd_tb.dut.u_counters.g_counter[19].count;
      default: return 'x;
    endcase
  endfunction

  for (genvar index = 0; index < COUNT; index++) begin : g_deposit
    always @(deposit_go) force kpd_tb.dut.u_counters.g_counter[index].count = deposit_value[index];
    always @(release_go) release kpd_tb.dut.u_counters.g_counter[index].count;
  end

  initial begin
    if ($test$plusargs("deposit")) begin
      void'($value$plusargs("test=%s", test_name));
      if (COUNT != 20)
        watch_faults.push_back($sformatf("deposit watcher: %0d counters, not 20", COUNT));
      else if (test_name == "count_clear" || test_name == "count_clear_traffic") begin
        enabled = 1'b1;
        traffic = test_name == "count_clear_traffic";
      end else
        watch_faults.push_back($sformatf("deposit watcher: no deposit is planned for the run %s", test_name));
    end
  end

  // the first COUNT_CLEAR write of the run, as it starts at the ports
  initial begin
    wait (enabled);
    forever begin
      @(posedge kpd_tb.dut.apb_psel);
      if (kpd_tb.dut.apb_pwrite && kpd_tb.dut.apb_paddr == ADDR_CTRL && kpd_tb.dut.apb_pwdata[1:0] == 2'b10)
        break;
    end
    for (int index = 0; index < COUNT; index++)
      deposit_value[index] = traffic ? 32'hFFFF_FFFE : (index % 2 == 0 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
    @(negedge clk);
    if (count_clear)
      watch_faults.push_back("deposit watcher: the counter clear came before the deposit");
    -> deposit_go;
    @(posedge clk);
    #(0.1);
    -> release_go;
    #(0.1);
    for (int index = 0; index < COUNT; index++) begin
      events[index] = 0;
      if (count_of(index) !== deposit_value[index])
        watch_faults.push_back($sformatf("deposit watcher: counter %0d reads %h after its deposit of %h", index,
                                         count_of(index), deposit_value[index]));
    end
    counting = 1'b1;
    $display("deposit watcher: counters set near saturation at %.1f ns", $realtime);
  end

  // up to the clear cycle, each count is its deposit plus its events, held at
  // FFFF_FFFF; a count's gate opens on event_seen, read before the edge
  always @(posedge clk) begin
    if (counting) begin
      if (count_clear) begin
        automatic int saturated = 0;
        automatic longint expected;
        counting = 1'b0;
        for (int index = 0; index < COUNT; index++) begin
          expected = longint'(deposit_value[index]) + events[index];
          if (expected > 64'hFFFF_FFFF)
            expected = 64'hFFFF_FFFF;
          if (longint'(count_of(index)) != expected)
            watch_faults.push_back($sformatf("deposit watcher: counter %0d reads %h in the clear cycle, after %0d events from %h, not %h",
                                             index, count_of(index), events[index], deposit_value[index], 32'(expected)));
          if (longint'(deposit_value[index]) + events[index] > 64'hFFFF_FFFF)
            saturated++;
        end
        if (traffic && saturated == 0)
          watch_faults.push_back("deposit watcher: no counter had events past FFFF_FFFF before the clear");
        $display("deposit watcher: clear cycle at %.1f ns, %0d counters held at FFFF_FFFF past saturation", $realtime,
                 saturated);
      end else begin
        for (int index = 0; index < COUNT; index++)
          events[index] += longint'(event_seen[index]);
      end
    end
  end
endmodule

bind kpd_counters kpd_tb_deposit #(.COUNT(COUNT)) u_deposit (
  .clk         (clk),
  .count_clear (count_clear),
  .event_seen  (event_seen)
);
