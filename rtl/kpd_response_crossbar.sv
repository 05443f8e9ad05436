module kpd_response_crossbar
  import kpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic [BANKS-1:0]                    head_valid,
  input  logic [BANKS-1:0][RESULT_BITS-1:0]   head_data,
  output logic [BANKS-1:0]                    take,
  output logic [BANKS-1:0]                    rsp_credit,
  output logic [CLASSES-1:0]                  out_valid,
  input  logic [CLASSES-1:0]                  out_ready,
  output logic [CLASSES-1:0][RESULT_BITS-1:0] out_data
);

  logic [CLASSES-1:0][1:0]       pointer;
  logic [CLASSES-1:0][BANKS-1:0] candidate;
  logic [CLASSES-1:0][BANKS-1:0] chosen;
  logic [CLASSES-1:0][1:0]       chosen_bank;

  // the class of a result is its value type without bit 0
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int source = 0; source < BANKS; source++) begin
        candidate[class_index][source] = head_valid[source] & (head_data[source][101:100] == 2'(class_index));
      end
    end
  end

  // round robin among banks, per class
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      chosen[class_index] = '0;
      chosen_bank[class_index] = pointer[class_index];
      for (int offset = BANKS - 1; offset >= 0; offset--) begin
        if (candidate[class_index][2'(pointer[class_index] + 2'(offset))]) begin
          chosen[class_index] = '0;
          chosen[class_index][2'(pointer[class_index] + 2'(offset))] = 1'b1;
          chosen_bank[class_index] = 2'(pointer[class_index] + 2'(offset));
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

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      rsp_credit <= '0;
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (out_valid[class_index] && out_ready[class_index]) begin
          pointer[class_index] <= chosen_bank[class_index] + 2'd1;
        end
      end
      rsp_credit <= take;
    end
  end

endmodule
