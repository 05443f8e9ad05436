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

  // macro clock pins and partition credits, fed by the watchers bound into
  // the macro models and into each bank

  localparam int STACK_MACRO = 0;
  localparam int WAY_MACRO = 1;
  localparam int READ_PIN = 0;
  localparam int WRITE_PIN = 1;

  // rst_n as sampled at each rising clk edge, newest in bit 0. The lanes'
  // wrappers take it through the two-stage synchronizer and the core_reset
  // flop, three edges, and the banks' wrappers through the synchronizer,
  // bank_reset_n and the bank's own reset flop, four edges.
  logic [3:0] reset_history = '0;
  int reset_samples = 0;

  int macro_watchers [2] = '{0, 0};
  longint macro_edges [2][2] = '{'{0, 0}, '{0, 0}};
  longint stack_edges [LANES][2];
  longint way_edges [BANKS][WAYS][2];
  longint way_reads [BANKS][WAYS];
  int bad_edges [BANKS * WAYS + LANES][2];
  string watch_faults [$];

  int credit_watchers = 0;
  bit credit_open [BANKS];
  bit credit_busy_seen [BANKS];
  bit credit_returned [BANKS];
  int credit_pulses [BANKS];
  string credit_cause [BANKS];
  int credit_windows = 0;

  // the bank's QUEUE_DEPTH, which the bench cannot read from the design
  int queue_depth = 14;

  // the wrapper's reset as it stands before the coming edge, once rst_n has
  // been sampled often enough to know it
  function automatic bit wrapper_reset_known(int kind);
    return reset_samples >= (kind == WAY_MACRO ? 4 : 3);
  endfunction

  function automatic bit wrapper_reset(int kind);
    return kind == WAY_MACRO ? reset_history[3] : reset_history[2];
  endfunction

  function automatic string macro_name(int kind, int unit, int way);
    return kind == WAY_MACRO ? $sformatf("bank %0d way %0d", unit, way) : $sformatf("lane %0d stack", unit);
  endfunction

  // the digit that follows a scope name in %m, in RTL (g_way[2]) and in a
  // flattened netlist (\u_lookup.g_way[2].u_ram.u_macro), or -1
  function automatic int scope_index(string path, string scope);
    for (int i = 0; i + scope.len() <= path.len(); i++)
      if (path.substr(i, i + scope.len() - 1) == scope)
        for (int j = i + scope.len(); j < path.len() && j < i + scope.len() + 8; j++)
          if (path[j] >= "0" && path[j] <= "9")
            return int'(path[j] - "0");
    return -1;
  endfunction

  function automatic string pin_name(int pin);
    if (pin == READ_PIN)
      return "read";
    return "write";
  endfunction

  function automatic void clear_macro_counts();
    for (int lane = 0; lane < LANES; lane++)
      stack_edges[lane] = '{0, 0};
    for (int bank = 0; bank < BANKS; bank++)
      for (int way = 0; way < WAYS; way++) begin
        way_edges[bank][way] = '{0, 0};
        way_reads[bank][way] = 0;
      end
    foreach (bad_edges[i])
      bad_edges[i] = '{0, 0};
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_open[bank] = 1'b0;
      credit_busy_seen[bank] = 1'b0;
      credit_returned[bank] = 1'b0;
      credit_pulses[bank] = 0;
      credit_cause[bank] = "";
    end
  endfunction

  // a rising edge at a macro clock pin, with the pin's enable as it stood
  // before the edge
  function automatic void macro_clock_edge(int kind, int unit, int way, int pin, logic enable);
    bit reset;
    int slot;

    if (unit < 0 || way < 0 || !wrapper_reset_known(kind))
      return;
    reset = wrapper_reset(kind);
    macro_edges[kind][pin]++;
    if (kind == WAY_MACRO) begin
      way_edges[unit][way][pin]++;
      if (pin == READ_PIN && enable === 1'b1 && !reset)
        way_reads[unit][way]++;
    end else begin
      stack_edges[unit][pin]++;
    end
    if (enable === 1'b1 || reset)
      return;

    // the first bad edge of each pin is reported, the rest only counted
    slot = kind == WAY_MACRO ? unit * WAYS + way : BANKS * WAYS + unit;
    bad_edges[slot][pin]++;
    if (bad_edges[slot][pin] == 1)
      watch_faults.push_back($sformatf("%s %s clock rose at %.1f ns without %s or the core reset", macro_name(kind, unit, way),
                                       pin_name(pin), $realtime, pin == READ_PIN ? "ren_in" : "wen_in"));
  endfunction

  function automatic void judge_credits(int bank);
    if (credit_pulses[bank] != queue_depth)
      watch_faults.push_back($sformatf("bank %0d returned %0d credits after its %s, not %0d", bank, credit_pulses[bank],
                                       credit_cause[bank], queue_depth));
    credit_windows++;
    credit_open[bank] = 1'b0;
  endfunction

  function automatic void open_credits(int bank, string cause);
    credit_open[bank] = 1'b1;
    credit_busy_seen[bank] = 1'b0;
    credit_returned[bank] = 1'b0;
    credit_pulses[bank] = 0;
    credit_cause[bank] = cause;
  endfunction

  // one cycle at a bank's partition port, as it stood before a rising edge.
  // After a reset or a clear the bank returns its credits before the top
  // may grant it a request, so the pulses up to the first request are
  // exactly the returned ones.
  function automatic void bank_port_cycle(int bank, logic clear, logic busy, logic credit, logic request);
    if (bank < 0 || !wrapper_reset_known(WAY_MACRO))
      return;
    if (wrapper_reset(WAY_MACRO)) begin
      open_credits(bank, "reset");
      return;
    end
    if (clear === 1'b1) begin
      if (credit_open[bank] && credit_returned[bank])
        judge_credits(bank);
      open_credits(bank, "clear");
      return;
    end
    if (!credit_open[bank])
      return;
    if (credit === 1'b1)
      credit_pulses[bank]++;
    if (busy === 1'b1)
      credit_busy_seen[bank] = 1'b1;
    else if (credit_busy_seen[bank])
      credit_returned[bank] = 1'b1;
    if (request === 1'b1)
      judge_credits(bank);
  endfunction

  // at the end of a run, a bank that has returned its credits and was sent
  // nothing since is judged now
  function automatic void close_credits();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!credit_open[bank])
        continue;
      if (credit_returned[bank])
        judge_credits(bank);
      else
        watch_faults.push_back($sformatf("bank %0d had not finished returning its credits at the end of the run", bank));
    end
  endfunction

  function automatic longint macro_edges_total();
    return macro_edges[0][0] + macro_edges[0][1] + macro_edges[1][0] + macro_edges[1][1];
  endfunction

endpackage
