module kpd_apb_regs
  import kpd_pkg::*;
(
  input  logic                 pclk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 request,
  output logic                 request_counter,
  output logic                 request_write,
  output logic                 request_clear,
  output logic [4:0]           request_index,
  output logic [HASH_BITS-1:0] request_seed,
  input  logic                 acknowledge,
  input  logic [31:0]          snapshot,
  input  logic                 core_in_reset,
  input  logic                 core_clear_busy,
  output logic [HASH_BITS-1:0] seed
);

  localparam logic [11:0] ADDRESS_CTRL      = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h004;
  localparam logic [11:0] ADDRESS_SEED_LOW  = 12'h008;
  localparam logic [11:0] ADDRESS_SEED_HIGH = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTERS  = 12'h100;
  localparam int          COUNTERS          = 20;

  logic                 acknowledge_sync;
  logic                 core_reset_sync;
  logic                 clear_busy_sync;
  logic                 busy;
  logic                 core_pending;
  logic                 armed;
  logic                 clear_written;
  logic                 clear_seen_busy;
  logic                 select_ctrl;
  logic                 select_status;
  logic                 select_seed_low;
  logic                 select_seed_high;
  logic                 select_counter;
  logic                 core_access;
  logic                 decode_error;
  logic                 start;
  logic                 start_core;
  logic                 raise;
  logic                 finish_core;
  logic                 abort_core;
  logic                 respond;
  logic                 response_error;
  logic [31:0]          response_data;
  logic [31:0]          local_data;
  logic [31:0]          status;
  logic [31:0]          seed_low;
  logic [13:0]          seed_high;
  logic [11:0]          counter_offset;
  logic                 seed_low_clk;
  logic                 seed_high_clk;
  logic                 request_clk;
  logic                 response_clk;

  // core-side signals; these synchronizers are not reset, so that after an
  // APB reset they show the real level and a stale acknowledge is not taken
  kpd_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  kpd_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  kpd_sync u_clear_busy_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_clear_busy),
    .sync_out (clear_busy_sync)
  );

  // address decode
  assign counter_offset = apb_paddr - ADDRESS_COUNTERS;
  assign select_ctrl = apb_paddr == ADDRESS_CTRL;
  assign select_status = apb_paddr == ADDRESS_STATUS;
  assign select_seed_low = apb_paddr == ADDRESS_SEED_LOW;
  assign select_seed_high = apb_paddr == ADDRESS_SEED_HIGH;
  assign select_counter = counter_offset[1:0] == 2'b00 && counter_offset < 12'(4 * COUNTERS);

  assign core_access = select_ctrl | (select_counter & !apb_pwrite);
  assign decode_error = !(select_ctrl | select_status | select_seed_low | select_seed_high | select_counter) |
                        (apb_pwrite & (select_status | select_counter));

  assign status = {30'b0, core_reset_sync, clear_written | clear_busy_sync};

  always_comb begin
    local_data = '0;
    if (!apb_pwrite) begin
      if (select_status) begin
        local_data = status;
      end
      if (select_seed_low) begin
        local_data = seed_low;
      end
      if (select_seed_high) begin
        local_data = {18'b0, seed_high};
      end
    end
  end

  // transfer steps
  assign start = apb_psel & !busy;
  assign start_core = start & core_access & !core_reset_sync;
  assign raise = core_pending & !request & armed & !core_reset_sync;
  assign finish_core = core_pending & request & acknowledge_sync & !core_reset_sync;
  assign abort_core = core_pending & core_reset_sync;

  assign respond = (start & !start_core) | finish_core | abort_core;
  assign response_error = start ? (decode_error | core_access) : abort_core;
  assign response_data = start ? local_data : (finish_core & !request_write ? snapshot : 32'd0);

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
      core_pending <= 1'b0;
      request <= 1'b0;
      armed <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      busy <= (busy & !(apb_pready & apb_psel & apb_penable)) | start;
      core_pending <= (core_pending & !finish_core & !abort_core) | start_core;
      request <= (request & !finish_core & !abort_core) | raise;
      armed <= !raise & (armed | (!request & !acknowledge_sync));
      apb_pready <= (apb_pready & !(apb_psel & apb_penable)) | respond;
    end
  end

  // read data and error of the answer
  kpd_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= response_data;
      apb_pslverr <= response_error;
    end
  end

  // request fields, held until the next request; not reset, because the
  // core may still sample them after an APB reset
  kpd_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_counter <= select_counter;
    request_write <= apb_pwrite;
    request_clear <= apb_pwdata[0];
    request_index <= counter_offset[6:2];
    request_seed <= {seed_high, seed_low};
  end

  // clear status: set by a completed clear write and kept until the core has
  // been seen busy and then idle
  always_ff @(posedge pclk) begin
    if (reset) begin
      clear_written <= 1'b0;
      clear_seen_busy <= 1'b0;
    end else if (finish_core && request_write && request_clear) begin
      clear_written <= 1'b1;
      clear_seen_busy <= 1'b0;
    end else if (clear_seen_busy && !clear_busy_sync) begin
      clear_written <= 1'b0;
      clear_seen_busy <= 1'b0;
    end else begin
      clear_seen_busy <= clear_seen_busy | (clear_written & clear_busy_sync);
    end
  end

  // seed registers
  kpd_clock_gate u_seed_low_gate (
    .clk         (pclk),
    .enable      ((start & apb_pwrite & select_seed_low) | reset),
    .test_enable (scan_en),
    .gated_clk   (seed_low_clk)
  );

  always_ff @(posedge seed_low_clk) begin
    seed_low <= reset ? 32'd0 : apb_pwdata;
  end

  kpd_clock_gate u_seed_high_gate (
    .clk         (pclk),
    .enable      ((start & apb_pwrite & select_seed_high) | reset),
    .test_enable (scan_en),
    .gated_clk   (seed_high_clk)
  );

  always_ff @(posedge seed_high_clk) begin
    seed_high <= reset ? 14'd0 : apb_pwdata[13:0];
  end

  assign seed = {seed_high, seed_low};

endmodule
