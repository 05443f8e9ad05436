package kpd_pkg;

  // token kinds
  localparam logic [1:0] KIND_RESERVED = 2'b00;
  localparam logic [1:0] KIND_KEY      = 2'b01;
  localparam logic [1:0] KIND_CLOSE    = 2'b10;
  localparam logic [1:0] KIND_VALUE    = 2'b11;

  // sizes
  localparam int LANES        = 4;
  localparam int BANKS        = 4;
  localparam int CLASSES      = 4;
  localparam int HASH_BITS    = 46;
  localparam int TAG_BITS     = 37;
  localparam int BUCKET_BITS  = 7;
  localparam int ID_BITS      = 11;
  localparam int ROW_BITS     = 24;
  localparam int VALUE_BITS   = 64;
  localparam int TYPE_BITS    = 3;
  localparam int STACK_DEPTH  = 32;
  localparam int EXCESS_BITS  = 16;
  localparam int WAYS         = 4;
  localparam int STASH_SLOTS  = 16;
  localparam int LANDING_DEPTH = 4;
  localparam int SWEEP_CYCLES = 128;
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS  = 4;
  localparam int SCAN_CHAINS  = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // request slot: too-deep, value, row, type, bucket, tag
  localparam int REQ_BITS = 1 + VALUE_BITS + ROW_BITS + TYPE_BITS + BUCKET_BITS + TAG_BITS;

  // result word without the four zero bits of the output
  localparam int RESULT_BITS = 108;
  localparam int OUT_BITS    = 112;

  typedef struct packed {
    logic                   too_deep;
    logic [VALUE_BITS-1:0]  value;
    logic [ROW_BITS-1:0]    row;
    logic [TYPE_BITS-1:0]   vtype;
    logic [BUCKET_BITS-1:0] bucket;
    logic [TAG_BITS-1:0]    tag;
  } request_t;

  typedef struct packed {
    logic                   too_deep;
    logic                   table_full;
    logic                   conflict;
    logic                   new_path;
    logic [1:0]             lane;
    logic [TYPE_BITS-1:0]   vtype;
    logic [ID_BITS-1:0]     path_id;
    logic [ROW_BITS-1:0]    row;
    logic [VALUE_BITS-1:0]  value;
  } result_t;

  typedef struct packed {
    logic                   valid;
    logic [TAG_BITS-1:0]    tag;
    logic [ID_BITS-1:0]     path_id;
    logic [7:0]             types_seen;
    logic [6:0]             conflicts;
  } entry_t;

endpackage
