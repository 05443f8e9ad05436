module kpd_response_crossbar
  import kpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [BANKS-1:0]                    head_valid,
  input  logic [BANKS-1:0][1:0]               head_class,
  input  logic [BANKS-1:0][RESULT_BITS-1:0]   head_data,
  output logic [BANKS-1:0]                    take,
  output logic [BANKS-1:0]                    rsp_credit,
  output logic [CLASSES-1:0]                  out_valid,
  input  logic [CLASSES-1:0]                  out_ready,
  output logic [CLASSES-1:0][RESULT_BITS-1:0] out_data
);

  logic [CLASSES-1:0][BANKS-1:0] candidate;
  logic [CLASSES-1:0][BANKS-1:0] upper;
  logic [CLASSES-1:0][BANKS-1:0] upper_candidate;
  logic [CLASSES-1:0][BANKS-1:0] chosen;
  logic [CLASSES-1:0][BANKS-1:0] upper_next;
  logic                          arbiter_clk;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int source = 0; source < BANKS; source++) begin
        candidate[class_index][source] = head_valid[source] & (head_class[source] == 2'(class_index));
      end
    end
  end

  // round robin per class: banks above the last one served go first, then
  // the lowest candidate; upper marks the banks above the last one served
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      upper_candidate[class_index] = candidate[class_index] & upper[class_index];
      if (upper_candidate[class_index] != '0) begin
        chosen[class_index] = upper_candidate[class_index] & (~upper_candidate[class_index] + BANKS'(1));
      end else begin
        chosen[class_index] = candidate[class_index] & (~candidate[class_index] + BANKS'(1));
      end
      for (int source = 0; source < BANKS; source++) begin
        upper_next[class_index][source] = 1'b0;
        for (int below = 0; below < source; below++) begin
          upper_next[class_index][source] = upper_next[class_index][source] | chosen[class_index][below];
        end
      end
      out_valid[class_index] = |candidate[class_index];
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      out_data[class_index] = '0;
      for (int source = 0; source < BANKS; source++) begin
        if (chosen[class_index][source]) begin
          out_data[class_index] = out_data[class_index] | head_data[source];
        end
      end
    end
  end

  always_comb begin
    take = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (out_ready[class_index]) begin
        take = take | chosen[class_index];
      end
    end
  end

  // arbiter state, clocked while a landing buffer holds a result
  kpd_clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      ((|head_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      upper <= '0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (out_valid[class_index] && out_ready[class_index]) begin
          upper[class_index] <= upper_next[class_index];
        end
      end
    end
  end

  // credit register at the partition edge
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_credit <= '0;
    end else begin
      rsp_credit <= take;
    end
  end

endmodule
