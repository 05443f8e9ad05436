module kpd_top
  import kpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   tok0_tvalid,
  output logic                   tok0_tready,
  input  logic [127:0]           tok0_tdata,
  input  logic                   tok1_tvalid,
  output logic                   tok1_tready,
  input  logic [127:0]           tok1_tdata,
  input  logic                   tok2_tvalid,
  output logic                   tok2_tready,
  input  logic [127:0]           tok2_tdata,
  input  logic                   tok3_tvalid,
  output logic                   tok3_tready,
  input  logic [127:0]           tok3_tdata,

  output logic                   col0_tvalid,
  input  logic                   col0_tready,
  output logic [OUT_BITS-1:0]    col0_tdata,
  output logic                   col1_tvalid,
  input  logic                   col1_tready,
  output logic [OUT_BITS-1:0]    col1_tdata,
  output logic                   col2_tvalid,
  input  logic                   col2_tready,
  output logic [OUT_BITS-1:0]    col2_tdata,
  output logic                   col3_tvalid,
  input  logic                   col3_tready,
  output logic [OUT_BITS-1:0]    col3_tdata,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                core_reset_sync_n;
  logic                                core_reset;
  logic [BANKS-1:0]                    bank_reset_n;
  logic                                apb_reset_sync_n;
  logic                                apb_reset;

  logic [LANES-1:0]                    tok_tvalid;
  logic [LANES-1:0]                    tok_tready;
  logic [LANES-1:0][127:0]             tok_tdata;
  logic [CLASSES-1:0]                  col_tvalid;
  logic [CLASSES-1:0]                  col_tready;
  logic [CLASSES-1:0][RESULT_BITS-1:0] col_tdata;

  logic [LANES-1:0]                    want;
  logic [LANES-1:0]                    grant;
  logic [LANES-1:0][1:0]               lane_bank;
  request_t [LANES-1:0]                lane_request;
  logic [LANES-1:0]                    lane_at_root;
  logic [LANES-1:0]                    lane_stall;
  logic [LANES-1:0]                    lane_format_error;

  logic [BANKS-1:0][LANES-1:0]         req_valid;
  request_t [LANES-1:0]                req_data;
  logic [BANKS-1:0]                    req_credit;
  logic [BANKS-1:0]                    rsp_valid;
  logic [BANKS-1:0][RESULT_BITS-1:0]   rsp_data;
  logic [BANKS-1:0]                    rsp_credit;
  logic [BANKS-1:0]                    evt_insert;
  logic [BANKS-1:0]                    evt_conflict;
  logic [BANKS-1:0]                    evt_full;
  logic [BANKS-1:0]                    ctl_clear;
  logic [BANKS-1:0]                    ctl_busy;
  logic [BANKS-1:0]                    bank_idle;
  logic                                credit_arriving;

  logic [BANKS-1:0]                    head_valid;
  logic [BANKS-1:0][1:0]               head_class;
  logic [BANKS-1:0][RESULT_BITS-1:0]   head_data;
  logic [BANKS-1:0]                    take;
  logic [CLASSES-1:0]                  result_valid;
  logic [CLASSES-1:0]                  result_ready;
  logic [CLASSES-1:0][RESULT_BITS-1:0] result_data;

  logic                                sweep_start;
  logic                                stop_request;
  logic                                allow_next;
  logic [HASH_BITS-1:0]                active_seed;
  logic                                seed_loaded;
  logic                                clear_busy;
  logic                                slot_free;
  logic                                clear_take;
  logic [HASH_BITS-1:0]                register_seed;

  logic                                request;
  logic                                request_counter;
  logic                                request_write;
  logic                                request_clear;
  logic [4:0]                          request_index;
  logic [HASH_BITS-1:0]                request_seed;
  logic                                acknowledge;
  logic [31:0]                         snapshot;
  logic [4:0]                          counter_index;
  logic [31:0]                         counter_value;

  // core reset: synchronizer, then one flop for the top and one per bank
  kpd_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset <= !core_reset_sync_n;
    bank_reset_n <= {BANKS{core_reset_sync_n}};
  end

  // APB reset
  kpd_sync u_apb_reset_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (apb_reset_sync_n)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= !apb_reset_sync_n;
  end

  // stream ports
  assign tok_tvalid = {tok3_tvalid, tok2_tvalid, tok1_tvalid, tok0_tvalid};
  assign tok_tdata = {tok3_tdata, tok2_tdata, tok1_tdata, tok0_tdata};
  assign tok0_tready = tok_tready[0];
  assign tok1_tready = tok_tready[1];
  assign tok2_tready = tok_tready[2];
  assign tok3_tready = tok_tready[3];

  assign col_tready = {col3_tready, col2_tready, col1_tready, col0_tready};
  assign col0_tvalid = col_tvalid[0];
  assign col1_tvalid = col_tvalid[1];
  assign col2_tvalid = col_tvalid[2];
  assign col3_tvalid = col_tvalid[3];
  assign col0_tdata = {4'b0, col_tdata[0]};
  assign col1_tdata = {4'b0, col_tdata[1]};
  assign col2_tdata = {4'b0, col_tdata[2]};
  assign col3_tdata = {4'b0, col_tdata[3]};

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kpd_lane u_lane (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .tok_tvalid   (tok_tvalid[lane]),
      .tok_tready   (tok_tready[lane]),
      .tok_tdata    (tok_tdata[lane]),
      .allow_next   (allow_next),
      .stop_request (stop_request),
      .active_seed  (active_seed),
      .seed_loaded  (seed_loaded),
      .grant        (grant[lane]),
      .want         (want[lane]),
      .bank         (lane_bank[lane]),
      .request      (lane_request[lane]),
      .at_root      (lane_at_root[lane]),
      .stall        (lane_stall[lane]),
      .format_error (lane_format_error[lane])
    );
  end

  // admission and request bus
  kpd_admission u_admission (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .want            (want),
    .bank            (lane_bank),
    .request         (lane_request),
    .grant           (grant),
    .zero_credits    (sweep_start),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .bank_idle       (bank_idle),
    .credit_arriving (credit_arriving)
  );

  // bank partitions
  kpd_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_reset_n[0]),
    .ctl_bank_id  (2'd0),
    .ctl_clear    (ctl_clear[0]),
    .ctl_busy     (ctl_busy[0]),
    .req_valid    (req_valid[0]),
    .req_data     (req_data),
    .req_credit   (req_credit[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_data     (rsp_data[0]),
    .rsp_credit   (rsp_credit[0]),
    .evt_insert   (evt_insert[0]),
    .evt_conflict (evt_conflict[0]),
    .evt_full     (evt_full[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  kpd_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_reset_n[1]),
    .ctl_bank_id  (2'd1),
    .ctl_clear    (ctl_clear[1]),
    .ctl_busy     (ctl_busy[1]),
    .req_valid    (req_valid[1]),
    .req_data     (req_data),
    .req_credit   (req_credit[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_data     (rsp_data[1]),
    .rsp_credit   (rsp_credit[1]),
    .evt_insert   (evt_insert[1]),
    .evt_conflict (evt_conflict[1]),
    .evt_full     (evt_full[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  kpd_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_reset_n[2]),
    .ctl_bank_id  (2'd2),
    .ctl_clear    (ctl_clear[2]),
    .ctl_busy     (ctl_busy[2]),
    .req_valid    (req_valid[2]),
    .req_data     (req_data),
    .req_credit   (req_credit[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_data     (rsp_data[2]),
    .rsp_credit   (rsp_credit[2]),
    .evt_insert   (evt_insert[2]),
    .evt_conflict (evt_conflict[2]),
    .evt_full     (evt_full[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  kpd_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_reset_n[3]),
    .ctl_bank_id  (2'd3),
    .ctl_clear    (ctl_clear[3]),
    .ctl_busy     (ctl_busy[3]),
    .req_valid    (req_valid[3]),
    .req_data     (req_data),
    .req_credit   (req_credit[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_data     (rsp_data[3]),
    .rsp_credit   (rsp_credit[3]),
    .evt_insert   (evt_insert[3]),
    .evt_conflict (evt_conflict[3]),
    .evt_full     (evt_full[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS];

  // landing buffers
  for (genvar source = 0; source < BANKS; source++) begin : g_landing
    kpd_landing_buffer u_landing (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .rsp_valid  (rsp_valid[source]),
      .rsp_data   (rsp_data[source]),
      .take       (take[source]),
      .head_valid (head_valid[source]),
      .head_class (head_class[source]),
      .head_data  (head_data[source])
    );
  end

  // response crossbar
  kpd_response_crossbar u_response_crossbar (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_class (head_class),
    .head_data  (head_data),
    .take       (take),
    .rsp_credit (rsp_credit),
    .out_valid  (result_valid),
    .out_ready  (result_ready),
    .out_data   (result_data)
  );

  // output buffers
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_output
    kpd_stream_buffer #(
      .WIDTH (RESULT_BITS)
    ) u_output (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .allow_next (1'b1),
      .in_valid   (result_valid[class_index]),
      .in_ready   (result_ready[class_index]),
      .in_data    (result_data[class_index]),
      .out_valid  (col_tvalid[class_index]),
      .out_ready  (col_tready[class_index]),
      .out_data   (col_tdata[class_index])
    );
  end

  // clear sequence and active seed
  kpd_clear_control u_clear_control (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .clear_take      (clear_take),
    .clear_seed      (request_seed),
    .slot_free       (slot_free),
    .register_seed   (register_seed),
    .lane_at_root    (lane_at_root),
    .bank_idle       (bank_idle),
    .landing_empty   (!(|head_valid)),
    .output_valid    (col_tvalid),
    .credit_arriving (credit_arriving),
    .ctl_busy        (ctl_busy),
    .ctl_clear       (ctl_clear),
    .sweep_start     (sweep_start),
    .stop_request    (stop_request),
    .allow_next      (allow_next),
    .active_seed     (active_seed),
    .seed_loaded     (seed_loaded),
    .clear_busy      (clear_busy)
  );

  // counters
  kpd_counters #(
    .COUNT (5 * 4)
  ) u_counters (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .event_pulse ({lane_format_error, lane_stall, evt_full, evt_conflict, evt_insert}),
    .read_index  (counter_index),
    .read_value  (counter_value)
  );

  // register access, core side
  kpd_apb_core u_apb_core (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .request         (request),
    .request_counter (request_counter),
    .request_write   (request_write),
    .request_clear   (request_clear),
    .request_index   (request_index),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .counter_index   (counter_index),
    .counter_value   (counter_value),
    .slot_free       (slot_free),
    .clear_take      (clear_take)
  );

  // register access, APB side
  kpd_apb_regs u_apb_regs (
    .pclk            (pclk),
    .reset           (apb_reset),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_counter (request_counter),
    .request_write   (request_write),
    .request_clear   (request_clear),
    .request_index   (request_index),
    .request_seed    (request_seed),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .core_in_reset   (core_reset),
    .core_clear_busy (clear_busy),
    .seed            (register_seed)
  );

endmodule
