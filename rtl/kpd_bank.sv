module kpd_bank
  import kpd_pkg::*;
#(
  parameter int QUEUE_DEPTH = 14
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  ctl_bank_id,
  input  logic                        ctl_clear,
  output logic                        ctl_busy,
  input  logic [LANES-1:0]            req_valid,
  input  logic [LANES*REQ_BITS-1:0]   req_data,
  output logic                        req_credit,
  output logic                        rsp_valid,
  output logic [RESULT_BITS-1:0]      rsp_data,
  input  logic                        rsp_credit,
  output logic                        evt_insert,
  output logic                        evt_conflict,
  output logic                        evt_full,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  // one entry for each lookup in flight (popped, read, decided)
  localparam int RESPONSE_DEPTH = 3;

  logic                   reset;
  logic [1:0]             bank_id;
  logic                   clear;
  logic                   credit_in;

  logic                   head_valid;
  request_t               head_request;
  logic [1:0]             head_lane;
  logic                   pop;

  logic                   run;
  logic                   sweep;
  logic                   sweep_start;
  logic [BUCKET_BITS-1:0] sweep_bucket;
  logic                   credit_return;

  logic                   read_valid;
  logic                   result_valid;
  result_t                result;
  logic                   room;

  // partition edge inputs
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    bank_id <= ctl_bank_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      clear <= ctl_clear;
      credit_in <= rsp_credit;
    end
  end

  // conflict queue
  kpd_bank_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (sweep),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_request (head_request),
    .head_lane    (head_lane)
  );

  assign pop = head_valid && run && room;

  // lookup pipeline
  kpd_bank_lookup u_lookup (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .bank_id      (bank_id),
    .queued       (head_valid),
    .pop          (pop),
    .head_request (head_request),
    .head_lane    (head_lane),
    .sweep        (sweep),
    .sweep_start  (sweep_start),
    .sweep_bucket (sweep_bucket),
    .read_valid   (read_valid),
    .result_valid (result_valid),
    .result       (result)
  );

  // clear sequencer
  kpd_bank_clear #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_clear (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clear          (clear),
    .pipeline_empty (!read_valid && !result_valid),
    .run            (run),
    .sweep          (sweep),
    .sweep_start    (sweep_start),
    .sweep_bucket   (sweep_bucket),
    .credit_return  (credit_return),
    .busy           (ctl_busy)
  );

  // response buffer
  kpd_bank_response #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .credit_in    (credit_in),
    .read_valid   (read_valid),
    .result_valid (result_valid),
    .result       (result),
    .room         (room),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

  // partition edge outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
      evt_insert <= 1'b0;
      evt_conflict <= 1'b0;
      evt_full <= 1'b0;
    end else begin
      req_credit <= pop || credit_return;
      evt_insert <= result_valid && result.new_path;
      evt_conflict <= result_valid && result.conflict;
      evt_full <= result_valid && result.table_full;
    end
  end

  // chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
