package kpd_tb_pkg;

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int CLASSES = 4;
  localparam int WAYS = 4;
  localparam int BUCKETS = 128;
  localparam int STASH_SLOTS = 16;
  localparam int IDS_PER_BANK = 512;
  localparam int STACK_LEVELS = 32;
  localparam int EXCESS_LIMIT = 65535;
  localparam int SWEEP_CYCLES = 128;

  // token kinds
  localparam logic [1:0] KIND_RESERVED = 2'b00;
  localparam logic [1:0] KIND_KEY = 2'b01;
  localparam logic [1:0] KIND_CLOSE = 2'b10;
  localparam logic [1:0] KIND_VALUE = 2'b11;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_SEED_LO = 12'h008;
  localparam logic [11:0] ADDR_SEED_HI = 12'h00C;
  localparam logic [11:0] ADDR_INSERT = 12'h100;
  localparam logic [11:0] ADDR_CONFLICT = 12'h110;
  localparam logic [11:0] ADDR_FULL = 12'h120;
  localparam logic [11:0] ADDR_STALL = 12'h130;
  localparam logic [11:0] ADDR_FORMAT = 12'h140;

  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    case (nibble)
      4'h0: return 4'hC;
      4'h1: return 4'h5;
      4'h2: return 4'h6;
      4'h3: return 4'hB;
      4'h4: return 4'h9;
      4'h5: return 4'h0;
      4'h6: return 4'hA;
      4'h7: return 4'hD;
      4'h8: return 4'h3;
      4'h9: return 4'hE;
      4'hA: return 4'hF;
      4'hB: return 4'h8;
      4'hC: return 4'h4;
      4'hD: return 4'h7;
      4'hE: return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  function automatic logic [45:0] rotate_left(input logic [45:0] word, input int amount);
    return (word << amount) | (word >> (46 - amount));
  endfunction

  function automatic logic [45:0] fold(input logic [45:0] hash, input logic [63:0] key);
    logic [45:0] folded_key;
    logic [45:0] mixed;
    logic [45:0] rotated;
    logic [45:0] substituted;

    folded_key = key[45:0] ^ {28'b0, key[63:46]};
    mixed = hash ^ folded_key;
    rotated = rotate_left(mixed, 7) ^ rotate_left(mixed, 23);

    substituted = '0;
    for (int i = 0; i < 11; i++)
      substituted[4*i +: 4] = substitute(rotated[4*i +: 4]);

    return {rotated[45:44] ^ substituted[3:2] ^ substituted[27:26], substituted[43:0]};
  endfunction

  function automatic logic [1:0] bank_of(input logic [45:0] hash);
    return hash[45:44];
  endfunction

  function automatic logic [6:0] bucket_of(input logic [45:0] hash);
    return hash[43:37];
  endfunction

  // token words, with filler in the bits that the lane must ignore
  function automatic logic [127:0] key_token(input logic [63:0] key, input logic [61:0] filler);
    return {KIND_KEY, filler, key};
  endfunction

  function automatic logic [127:0] close_token(input logic [125:0] filler);
    return {KIND_CLOSE, filler};
  endfunction

  function automatic logic [127:0] value_token(input logic [2:0] value_type, input logic [23:0] row,
                                               input logic [63:0] value, input logic [34:0] filler);
    return {KIND_VALUE, value_type, filler, row, value};
  endfunction

  function automatic logic [127:0] reserved_token(input logic [125:0] filler);
    return {KIND_RESERVED, filler};
  endfunction

endpackage
