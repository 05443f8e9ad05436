module kpd_apb_core (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 request,
  input  logic                 request_counter,
  input  logic                 request_write,
  input  logic                 request_clear,
  input  logic [4:0]           request_index,
  output logic                 acknowledge,
  output logic [31:0]          snapshot,
  output logic [4:0]           counter_index,
  input  logic [31:0]          counter_value,
  input  logic                 slot_free,
  output logic                 clear_take
);

  logic                 request_sync;
  logic                 armed;
  logic                 taken;
  logic                 take;
  logic                 perform;
  logic                 command_counter;
  logic                 command_write;
  logic                 command_clear;
  logic                 command_clk;
  logic                 snapshot_clk;

  // the synchronizer is not reset, so that after a core reset it shows the
  // real level of the request and a request left high is not taken as new
  kpd_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = armed & request_sync;
  assign perform = taken & request_sync & !acknowledge & (!(command_write & command_clear) | slot_free);

  // four-phase handshake; a request withdrawn before its acknowledge is dropped
  always_ff @(posedge clk) begin
    if (reset || !request_sync) begin
      armed <= !reset;
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= 1'b0;
      taken <= taken | take;
      acknowledge <= acknowledge | perform;
    end
  end

  // request fields, captured once the synchronized request is seen
  kpd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_counter <= request_counter;
    command_write <= request_write;
    command_clear <= request_clear;
    counter_index <= request_index;
  end

  // the snapshot is not reset and changes only for a new request, so it
  // stays stable until the APB side has captured it
  kpd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (perform & !command_write),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= command_counter ? counter_value : 32'd0;
  end

  assign clear_take = perform & command_write & command_clear;

endmodule
