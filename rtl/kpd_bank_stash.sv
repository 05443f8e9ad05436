module kpd_bank_stash
  import kpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   active,
  input  logic                   clear,
  input  logic [BUCKET_BITS-1:0] search_bucket,
  input  logic [TAG_BITS-1:0]    search_tag,
  output logic [STASH_SLOTS-1:0] search_hit,
  output logic [ID_BITS-1:0]     search_path_id,
  output logic [7:0]             search_types,
  output logic [6:0]             search_conflicts,
  output logic [STASH_SLOTS-1:0] free_slot,
  output logic                   free_any,
  input  logic [STASH_SLOTS-1:0] write_slot,
  input  logic [BUCKET_BITS-1:0] write_bucket,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic [ID_BITS-1:0]     write_path_id,
  input  logic [7:0]             write_types,
  input  logic [6:0]             write_conflicts
);

  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [TAG_BITS-1:0]    tag;
    logic [ID_BITS-1:0]     path_id;
    logic [7:0]             types;
    logic [6:0]             conflicts;
  } slot_t;

  logic [STASH_SLOTS-1:0] slot_valid;
  slot_t                  slot [STASH_SLOTS];
  logic                   stash_clk;

  // slots change only at a decision or a sweep
  kpd_clock_gate u_stash_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (stash_clk)
  );

  // slots
  for (genvar s = 0; s < STASH_SLOTS; s++) begin : g_slot
    logic  slot_clk;
    logic  valid;
    slot_t stored;

    kpd_clock_gate u_gate (
      .clk         (stash_clk),
      .enable      (write_slot[s] | clear | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset || clear) begin
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
      end
      stored <= {write_bucket, write_tag, write_path_id, write_types, write_conflicts};
    end

    assign slot_valid[s] = valid;
    assign slot[s] = stored;
  end

  // search
  always_comb begin
    search_path_id = '0;
    search_types = '0;
    search_conflicts = '0;
    for (int s = 0; s < STASH_SLOTS; s++) begin
      search_hit[s] = slot_valid[s] && slot[s].bucket == search_bucket && slot[s].tag == search_tag;
      if (search_hit[s]) begin
        search_path_id = search_path_id | slot[s].path_id;
        search_types = search_types | slot[s].types;
        search_conflicts = search_conflicts | slot[s].conflicts;
      end
    end
  end

  // lowest free slot
  assign free_slot = ~slot_valid & (slot_valid + STASH_SLOTS'(1));
  assign free_any = !(&slot_valid);

endmodule
