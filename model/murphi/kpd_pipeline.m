const
  -- every other variant must fail: 1 drops forwarding from the write-back stage,
  -- 2 writes a new stash entry at write-back without reserving its slot at the
  -- decision edge, 3 holds the queue while a lane waits for a credit, and 4
  -- reserves the slot at the decision edge but writes the entry at write-back
  VARIANT : 0;

  LANES : 2;
  PATHS : 3;
  TYPES : 2;
  WAYS : 1;
  STASH_SLOTS : 1;
  ID_SPACE : 3;
  CONFLICT_LIMIT : 1;
  QUEUE_DEPTH : 2;
  RESPONSE_DEPTH : 3;
  LANDING_DEPTH : 2;
  REQUESTS : 2;

type
  lane_t : 0..LANES-1;
  path_t : 0..PATHS-1;
  type_t : 0..TYPES-1;
  way_t : 0..WAYS-1;
  slot_t : 0..STASH_SLOTS-1;
  id_t : 0..ID_SPACE-1;
  id_count_t : 0..ID_SPACE;
  seq_t : 0..REQUESTS-1;
  choice_t : 0..PATHS*TYPES;

  request_t : record
    lane : lane_t;
    path : path_t;
    vtype : type_t;
    seq : seq_t;
  end;

  entry_t : record
    valid : boolean;
    tag : path_t;
    id : id_t;
    types : array [type_t] of boolean;
    conflicts : 0..CONFLICT_LIMIT;
  end;

  result_t : record
    id : id_t;
    new_path : boolean;
    conflict : boolean;
    full : boolean;
  end;

  message_t : record
    busy : boolean;
    request : request_t;
    result : result_t;
  end;

  read_stage_t : record
    busy : boolean;
    request : request_t;
    data : array [way_t] of entry_t;
  end;

  decision_t : record
    busy : boolean;
    request : request_t;
    result : result_t;
    write_way : boolean;
    way : way_t;
    write_slot : boolean;
    slot : slot_t;
    entry : entry_t;
  end;

  lane_state_t : record
    issued : 0..REQUESTS;
    holding : boolean;
    request : request_t;
  end;

  reference_t : record
    present : boolean;
    id : id_t;
    types : array [type_t] of boolean;
    conflicts : 0..CONFLICT_LIMIT;
  end;

  state_t : record
    id_limit : 1..ID_SPACE;

    -- lanes and admission
    lanes : array [lane_t] of lane_state_t;
    priority : lane_t;
    credits : 0..QUEUE_DEPTH;
    bus : array [lane_t] of message_t;

    -- bank
    queue : array [0..QUEUE_DEPTH-1] of request_t;
    queue_count : 0..QUEUE_DEPTH;
    queue_credit : boolean;
    read_stage : read_stage_t;
    decision : decision_t;
    writeback : decision_t;
    ways : array [way_t] of entry_t;
    stash : array [slot_t] of entry_t;
    reserved : array [slot_t] of boolean;
    ids_used : id_count_t;
    buffer : array [0..RESPONSE_DEPTH-1] of message_t;
    buffer_count : 0..RESPONSE_DEPTH;
    response_credits : 0..LANDING_DEPTH;
    port : message_t;

    -- landing buffer
    landing : array [0..LANDING_DEPTH-1] of message_t;
    landing_count : 0..LANDING_DEPTH;
    landing_credit : boolean;

    -- lookup in queue order, and what the outputs have shown
    reference : array [path_t] of reference_t;
    reference_ids : id_count_t;
    reference_entries : 0..WAYS+STASH_SLOTS;
    last_seq : array [lane_t] of array [path_t] of seq_t;
    shown_id : array [path_t] of id_t;
    shown_new : array [path_t] of boolean;
    completed : 0..LANES*REQUESTS;
  end;

var
  s : state_t;

procedure clear_entry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_message(var message : message_t);
begin
  undefine message;
  message.busy := false;
end;

procedure clear_decision(var stage : decision_t);
begin
  undefine stage;
  stage.busy := false;
  stage.write_way := false;
  stage.write_slot := false;
end;

function decode(choice : choice_t; lane : lane_t; seq : seq_t) : request_t;
var request : request_t;
begin
  request.lane := lane;
  request.path := (choice - 1) / TYPES;
  request.vtype := (choice - 1) % TYPES;
  request.seq := seq;
  return request;
end;

function new_entry(request : request_t; id : id_t) : entry_t;
var entry : entry_t;
begin
  entry.valid := true;
  entry.tag := request.path;
  entry.id := id;
  for t : type_t do entry.types[t] := false; end;
  entry.types[request.vtype] := true;
  entry.conflicts := 0;
  return entry;
end;

-- lookup in queue order, one request at a time
procedure reference_lookup(var s : state_t; request : request_t; var result : result_t);
begin
  result.new_path := false;
  result.conflict := false;
  result.full := false;
  result.id := 0;
  alias entry : s.reference[request.path] do
    if entry.present then
      result.id := entry.id;
      result.conflict := !entry.types[request.vtype];
      if result.conflict & entry.conflicts < CONFLICT_LIMIT then
        entry.conflicts := entry.conflicts + 1;
      end;
      entry.types[request.vtype] := true;
    elsif s.reference_ids < s.id_limit & s.reference_entries < WAYS + STASH_SLOTS then
      result.id := s.reference_ids;
      result.new_path := true;
      entry.present := true;
      entry.id := s.reference_ids;
      for t : type_t do entry.types[t] := false; end;
      entry.types[request.vtype] := true;
      entry.conflicts := 0;
      s.reference_ids := s.reference_ids + 1;
      s.reference_entries := s.reference_entries + 1;
    else
      result.full := true;
    end;
  end;
end;

procedure start(var s : state_t; limit : id_count_t);
begin
  s.id_limit := limit;
  for l : lane_t do
    s.lanes[l].issued := 0;
    s.lanes[l].holding := false;
    undefine s.lanes[l].request;
    clear_message(s.bus[l]);
    for p : path_t do
      undefine s.last_seq[l][p];
    end;
  end;
  s.priority := 0;
  s.credits := QUEUE_DEPTH;

  undefine s.queue;
  s.queue_count := 0;
  s.queue_credit := false;
  undefine s.read_stage;
  s.read_stage.busy := false;
  clear_decision(s.decision);
  clear_decision(s.writeback);
  for w : way_t do clear_entry(s.ways[w]); end;
  for t : slot_t do
    clear_entry(s.stash[t]);
    s.reserved[t] := false;
  end;
  s.ids_used := 0;
  for i : 0..RESPONSE_DEPTH-1 do clear_message(s.buffer[i]); end;
  s.buffer_count := 0;
  s.response_credits := LANDING_DEPTH;
  clear_message(s.port);

  for i : 0..LANDING_DEPTH-1 do clear_message(s.landing[i]); end;
  s.landing_count := 0;
  s.landing_credit := false;

  for p : path_t do
    undefine s.reference[p];
    s.reference[p].present := false;
    undefine s.shown_id[p];
    s.shown_new[p] := false;
  end;
  s.reference_ids := 0;
  s.reference_entries := 0;
  s.completed := 0;
end;

-- one clock edge with the requests that lanes 0 and 1 form, updated from the
-- output back so that each stage reads its source before the source is overwritten
procedure clock(var s : state_t; first : choice_t; second : choice_t; ready : boolean);
var
  choices : array [lane_t] of choice_t;
  landing_credit : boolean;
  buffer_count : 0..RESPONSE_DEPTH;
  queue_credit : boolean;
  view : array [way_t] of entry_t;
  hit_way : boolean;
  hit_slot : boolean;
  found_way : way_t;
  found_slot : slot_t;
  free_way : boolean;
  free_slot : boolean;
  choose_way : way_t;
  choose_slot : slot_t;
  next : decision_t;
  entry : entry_t;
  expected : result_t;
  send : boolean;
  pop : boolean;
  lane : lane_t;
begin
  choices[0] := first;
  choices[1] := second;
  landing_credit := s.landing_credit;
  buffer_count := s.buffer_count;
  queue_credit := s.queue_credit;

  -- response crossbar takes the landing head
  s.landing_credit := false;
  if ready & s.landing_count > 0 then
    alias request : s.landing[0].request; result : s.landing[0].result do
      assert isundefined(s.last_seq[request.lane][request.path])
             | s.last_seq[request.lane][request.path] < request.seq
        "results of one lane and path out of order";
      s.last_seq[request.lane][request.path] := request.seq;
      s.completed := s.completed + 1;
      if !result.full then
        assert !(result.new_path & s.shown_new[request.path]) "second new-path result for a path";
        if result.new_path then
          s.shown_new[request.path] := true;
        end;
        if isundefined(s.shown_id[request.path]) then
          s.shown_id[request.path] := result.id;
        end;
        assert s.shown_id[request.path] = result.id "two IDs for one path";
      end;
    end;
    for i : 0..LANDING_DEPTH-2 do s.landing[i] := s.landing[i+1]; end;
    clear_message(s.landing[LANDING_DEPTH-1]);
    s.landing_count := s.landing_count - 1;
    s.landing_credit := true;
  end;

  -- landing buffer
  if s.port.busy then
    assert s.landing_count < LANDING_DEPTH "result arrived without a landing credit";
    s.landing[s.landing_count] := s.port;
    s.landing_count := s.landing_count + 1;
  end;

  -- response buffer and partition output
  send := s.response_credits > 0 & (buffer_count > 0 | s.decision.busy);
  clear_message(s.port);
  if send then
    s.response_credits := s.response_credits - 1;
    if buffer_count > 0 then
      s.port := s.buffer[0];
      for i : 0..RESPONSE_DEPTH-2 do s.buffer[i] := s.buffer[i+1]; end;
      clear_message(s.buffer[RESPONSE_DEPTH-1]);
      s.buffer_count := s.buffer_count - 1;
    else
      s.port.busy := true;
      s.port.request := s.decision.request;
      s.port.result := s.decision.result;
    end;
  end;
  if s.decision.busy & !(send & buffer_count = 0) then
    assert s.buffer_count < RESPONSE_DEPTH "response buffer overflow";
    s.buffer[s.buffer_count].busy := true;
    s.buffer[s.buffer_count].request := s.decision.request;
    s.buffer[s.buffer_count].result := s.decision.result;
    s.buffer_count := s.buffer_count + 1;
  end;
  if landing_credit then
    assert s.response_credits < LANDING_DEPTH "landing credit returned with none out";
    s.response_credits := s.response_credits + 1;
  end;

  -- compare, stash and allocation
  clear_decision(next);
  if s.read_stage.busy then
    alias request : s.read_stage.request do
      for w : way_t do
        if s.decision.write_way & s.decision.way = w then
          view[w] := s.decision.entry;
        elsif VARIANT != 1 & s.writeback.write_way & s.writeback.way = w then
          view[w] := s.writeback.entry;
        else
          view[w] := s.read_stage.data[w];
        end;
      end;

      hit_way := false;
      free_way := false;
      for w : way_t do
        if view[w].valid then
          if view[w].tag = request.path then
            hit_way := true;
            found_way := w;
          end;
        elsif !free_way then
          free_way := true;
          choose_way := w;
        end;
      end;

      hit_slot := false;
      free_slot := false;
      for t : slot_t do
        if s.stash[t].valid then
          if s.stash[t].tag = request.path then
            hit_slot := true;
            found_slot := t;
          end;
        elsif !free_slot & !s.reserved[t] then
          free_slot := true;
          choose_slot := t;
        end;
      end;

      next.busy := true;
      next.request := request;
      next.result.new_path := false;
      next.result.conflict := false;
      next.result.full := false;

      if hit_way | hit_slot then
        if hit_way then entry := view[found_way]; else entry := s.stash[found_slot]; end;
        next.result.id := entry.id;
        next.result.conflict := !entry.types[request.vtype];
        if next.result.conflict then
          if entry.conflicts < CONFLICT_LIMIT then entry.conflicts := entry.conflicts + 1; end;
          entry.types[request.vtype] := true;
          if hit_way then
            next.write_way := true;
            next.way := found_way;
          else
            next.write_slot := true;
            next.slot := found_slot;
          end;
          next.entry := entry;
        end;
      elsif s.ids_used < s.id_limit & (free_way | free_slot) then
        next.result.id := s.ids_used;
        next.result.new_path := true;
        next.entry := new_entry(request, s.ids_used);
        s.ids_used := s.ids_used + 1;
        if free_way then
          next.write_way := true;
          next.way := choose_way;
        else
          next.write_slot := true;
          next.slot := choose_slot;
        end;
      else
        next.result.id := 0;
        next.result.full := true;
      end;

      reference_lookup(s, request, expected);
      assert next.result = expected "result differs from the lookup in queue order";
    end;
  end;

  -- queue pop and macro read
  pop := s.queue_count > 0
         & !(VARIANT = 3 & (s.lanes[0].holding | s.lanes[1].holding))
         & buffer_count + (s.read_stage.busy ? 1 : 0) + (s.decision.busy ? 1 : 0) + 1
           <= RESPONSE_DEPTH;
  undefine s.read_stage;
  s.read_stage.busy := false;
  if pop then
    s.read_stage.busy := true;
    s.read_stage.request := s.queue[0];
    for w : way_t do
      -- the macro returns garbage for a read of the way it writes on the same edge
      if !(s.decision.write_way & s.decision.way = w) then
        s.read_stage.data[w] := s.ways[w];
      end;
    end;
    for i : 0..QUEUE_DEPTH-2 do s.queue[i] := s.queue[i+1]; end;
    undefine s.queue[QUEUE_DEPTH-1];
    s.queue_count := s.queue_count - 1;
  end;
  s.queue_credit := pop;

  -- write-back edge
  if s.decision.write_way then
    s.ways[s.decision.way] := s.decision.entry;
  end;
  if s.decision.write_slot & (VARIANT = 2 | VARIANT = 4) then
    s.stash[s.decision.slot] := s.decision.entry;
    s.reserved[s.decision.slot] := false;
  end;
  clear_decision(s.writeback);
  if s.decision.write_way then
    s.writeback.busy := true;
    s.writeback.write_way := true;
    s.writeback.way := s.decision.way;
    s.writeback.entry := s.decision.entry;
  end;

  -- stash flops take the entry at the decision edge, which reserves the slot
  if next.write_slot & VARIANT != 2 & VARIANT != 4 then
    s.stash[next.slot] := next.entry;
  end;
  if next.write_slot & VARIANT = 4 then
    s.reserved[next.slot] := true;
  end;
  s.decision := next;

  -- queue write, in ascending lane order
  for l : lane_t do
    if s.bus[l].busy then
      assert s.queue_count < QUEUE_DEPTH "request arrived at a full queue";
      s.queue[s.queue_count] := s.bus[l].request;
      s.queue_count := s.queue_count + 1;
    end;
  end;

  -- lanes form requests
  for l : lane_t do
    if choices[l] != 0 then
      s.lanes[l].holding := true;
      s.lanes[l].request := decode(choices[l], l, s.lanes[l].issued);
      s.lanes[l].issued := s.lanes[l].issued + 1;
    end;
  end;

  -- admission in rotating order
  for i : 0..LANES-1 do
    lane := (s.priority + i) % LANES;
    clear_message(s.bus[lane]);
    if s.lanes[lane].holding & s.credits > 0 then
      s.bus[lane].busy := true;
      s.bus[lane].request := s.lanes[lane].request;
      s.lanes[lane].holding := false;
      undefine s.lanes[lane].request;
      s.credits := s.credits - 1;
    end;
  end;
  if queue_credit then
    assert s.credits < QUEUE_DEPTH "queue credit returned with none out";
    s.credits := s.credits + 1;
  end;
  s.priority := (s.priority + 1) % LANES;
end;

function can_form(lane : lane_t) : boolean;
begin
  return !s.lanes[lane].holding & s.lanes[lane].issued < REQUESTS;
end;

function drained(var s : state_t) : boolean;
begin
  return (forall l : lane_t do !s.lanes[l].holding & !s.bus[l].busy end)
    & s.queue_count = 0 & !s.read_stage.busy & !s.decision.busy & s.buffer_count = 0
    & !s.port.busy & s.landing_count = 0
    & s.credits = QUEUE_DEPTH & s.response_credits = LANDING_DEPTH;
end;

-- each request weighs more the further it is from the output, so that every
-- move and every returning credit lowers the sum
function weight(var s : state_t) : 0..255;
var total : 0..255;
begin
  total := 0;
  for l : lane_t do
    if s.lanes[l].holding then total := total + 24; end;
    if s.bus[l].busy then total := total + 22; end;
  end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.queue_count then total := total + 18 + 2 * i; end;
  end;
  if s.read_stage.busy then total := total + 16; end;
  if s.decision.busy then total := total + 14; end;
  for i : 0..RESPONSE_DEPTH-1 do
    if i < s.buffer_count then total := total + 8 + 2 * i; end;
  end;
  if s.port.busy then total := total + 6; end;
  for i : 0..LANDING_DEPTH-1 do
    if i < s.landing_count then total := total + 2 + 2 * i; end;
  end;
  if s.queue_credit then total := total + 1; end;
  if s.landing_credit then total := total + 1; end;
  return total;
end;

-- with no new request and the output always ready, a state that has not
-- drained must lose weight in one edge. Every state then drains, after which
-- any lane can send again, which rules out deadlock and livelock.
function progresses() : boolean;
var after : state_t;
begin
  if drained(s) then return true; end;
  after := s;
  clock(after, 0, 0, true);
  return weight(after) < weight(s);
end;

function table_has(path : path_t) : boolean;
begin
  return (exists w : way_t do s.ways[w].valid & s.ways[w].tag = path end)
       | (exists t : slot_t do s.stash[t].valid & s.stash[t].tag = path end);
end;

function holds(var entry : entry_t; path : path_t) : boolean;
begin
  return entry.valid & entry.tag = path & entry.id = s.reference[path].id
         & entry.types = s.reference[path].types & entry.conflicts = s.reference[path].conflicts;
end;

-- one start runs out of IDs before the table fills, the other fills the table
ruleset short_of_ids : boolean do
  startstate "after the sweep"
  begin
    start(s, short_of_ids ? 1 : ID_SPACE);
  end;
end;

ruleset first : choice_t; second : choice_t; ready : boolean do
  rule "clock"
    (first = 0 | can_form(0)) & (second = 0 | can_form(1))
  ==>
  begin
    clock(s, first, second, ready);
  end;
end;

invariant "one entry and one ID per path"
  (forall w : way_t do forall t : slot_t do
     (s.ways[w].valid & s.stash[t].valid)
     -> (s.ways[w].tag != s.stash[t].tag & s.ways[w].id != s.stash[t].id)
   end end)
  & (forall v : way_t do forall w : way_t do
     (v != w & s.ways[v].valid & s.ways[w].valid)
     -> (s.ways[v].tag != s.ways[w].tag & s.ways[v].id != s.ways[w].id)
   end end)
  & (forall r : slot_t do forall t : slot_t do
     (r != t & s.stash[r].valid & s.stash[t].valid)
     -> (s.stash[r].tag != s.stash[t].tag & s.stash[r].id != s.stash[t].id)
   end end);

invariant "queue credits are kept"
  s.credits + s.queue_count + (s.queue_credit ? 1 : 0)
    + (s.bus[0].busy ? 1 : 0) + (s.bus[1].busy ? 1 : 0) = QUEUE_DEPTH;

invariant "landing credits are kept"
  s.response_credits + s.landing_count + (s.port.busy ? 1 : 0) + (s.landing_credit ? 1 : 0)
    = LANDING_DEPTH;

invariant "table matches the lookup in queue order once the pipeline is empty"
  (!s.read_stage.busy & !s.decision.busy & !s.writeback.busy)
  -> forall p : path_t do
       s.reference[p].present = table_has(p)
       & (s.reference[p].present
          -> ((exists w : way_t do holds(s.ways[w], p) end)
              | (exists t : slot_t do holds(s.stash[t], p) end)))
     end;

invariant "every result leaves exactly once"
  drained(s) -> s.completed = s.lanes[0].issued + s.lanes[1].issued;

invariant "every path shown was flagged new-path once"
  s.completed = LANES * REQUESTS
  -> forall p : path_t do isundefined(s.shown_id[p]) | s.shown_new[p] end;

invariant "the bank drains" progresses();
