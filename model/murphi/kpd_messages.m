const
  -- every other variant must fail: 1 starts the sweep without waiting for lanes
  -- to reach depth 0, 2 sends the clear to the bank without waiting for its
  -- results to land, and 3 holds the outputs during a clear
  VARIANT : 0;

  LANES : 2;
  PATHS : 2;
  WAYS : 1;
  STASH_SLOTS : 1;
  ID_SPACE : 2;
  QUEUE_DEPTH : 2;
  RESPONSE_DEPTH : 1;
  LANDING_DEPTH : 2;
  VALUES : 2;
  RECORDS : 2;
  CLEARS : 2;

type
  lane_t : 0..LANES-1;
  path_t : 0..PATHS-1;
  epoch_t : 0..CLEARS;
  id_t : 0..ID_SPACE-1;
  seq_t : 0..LANES*VALUES-1;
  count_t : 0..LANES*VALUES;

  phase_t : enum { IDLE, STOPPING, DRAINING, SWEEPING };

  request_t : record
    lane : lane_t;
    path : path_t;
    epoch : epoch_t;
    seq : seq_t;
  end;

  result_t : record
    request : request_t;
    id : id_t;
    new_path : boolean;
    full : boolean;
  end;

  entry_t : record
    valid : boolean;
    path : path_t;
    id : id_t;
  end;

  lane_state_t : record
    depth : 0..1;
    path : path_t;
    epoch : epoch_t;
    records : 0..RECORDS;
    values : 0..VALUES;
  end;

var
  id_limit : 1..ID_SPACE;

  -- lanes, admission and clear control in the top
  lanes : array [lane_t] of lane_state_t;
  credits : 0..QUEUE_DEPTH;
  outstanding : count_t;
  epoch : epoch_t;
  phase : phase_t;
  clears_written : 0..CLEARS;
  clears_waiting : 0..CLEARS;
  insert_count : count_t;
  full_count : count_t;

  -- messages in flight
  requests : array [0..LANES-1] of request_t;
  request_count : 0..LANES;
  queue_credits : 0..QUEUE_DEPTH;
  clear_sent : boolean;
  sweep_done : boolean;
  results : array [0..LANDING_DEPTH-1] of result_t;
  result_count : 0..LANDING_DEPTH;
  landing_credits : 0..LANDING_DEPTH;

  -- bank
  queue : array [0..QUEUE_DEPTH-1] of request_t;
  queue_count : 0..QUEUE_DEPTH;
  ways : array [0..WAYS-1] of entry_t;
  stash : array [0..STASH_SLOTS-1] of entry_t;
  ids_used : 0..ID_SPACE;
  bank_epoch : epoch_t;
  responses : array [0..RESPONSE_DEPTH-1] of result_t;
  response_count : 0..RESPONSE_DEPTH;
  response_credits : 0..LANDING_DEPTH;
  sweep_pending : boolean;
  credits_owed : 0..QUEUE_DEPTH;
  bank_busy : boolean;

  -- landing buffer and output, with what the output has shown
  landing : array [0..LANDING_DEPTH-1] of result_t;
  landing_count : 0..LANDING_DEPTH;
  next_seq : 0..LANES*VALUES;
  last_seq : array [lane_t] of seq_t;
  shown_id : array [epoch_t] of array [path_t] of id_t;
  shown_new : array [epoch_t] of array [path_t] of boolean;
  shown_inserts : count_t;
  shown_full : count_t;
  shown_total : count_t;

function quiet() : boolean;
begin
  return request_count = 0 & queue_count = 0 & response_count = 0 & result_count = 0
    & landing_count = 0 & queue_credits = 0 & landing_credits = 0 & !clear_sent & !sweep_done
    & !sweep_pending & credits_owed = 0 & !bank_busy;
end;

ruleset short_of_ids : boolean do
  startstate "after the sweep"
  begin
    id_limit := short_of_ids ? 1 : ID_SPACE;
    for l : lane_t do
      lanes[l].depth := 0;
      undefine lanes[l].path;
      undefine lanes[l].epoch;
      lanes[l].records := 0;
      lanes[l].values := 0;
      undefine last_seq[l];
    end;
    credits := QUEUE_DEPTH;
    outstanding := 0;
    epoch := 0;
    phase := IDLE;
    clears_written := 0;
    clears_waiting := 0;
    insert_count := 0;
    full_count := 0;

    undefine requests;
    request_count := 0;
    queue_credits := 0;
    clear_sent := false;
    sweep_done := false;
    undefine results;
    result_count := 0;
    landing_credits := 0;

    undefine queue;
    queue_count := 0;
    for w : 0..WAYS-1 do undefine ways[w]; ways[w].valid := false; end;
    for t : 0..STASH_SLOTS-1 do undefine stash[t]; stash[t].valid := false; end;
    ids_used := 0;
    bank_epoch := 0;
    undefine responses;
    response_count := 0;
    response_credits := LANDING_DEPTH;
    sweep_pending := false;
    credits_owed := 0;
    bank_busy := false;

    undefine landing;
    landing_count := 0;
    next_seq := 0;
    for e : epoch_t do for p : path_t do
      undefine shown_id[e][p];
      shown_new[e][p] := false;
    end; end;
    shown_inserts := 0;
    shown_full := 0;
    shown_total := 0;
  end;
end;

-- lanes

ruleset l : lane_t; p : path_t do
  rule "key-open"
    lanes[l].depth = 0 & lanes[l].records < RECORDS & phase = IDLE
  ==>
  begin
    lanes[l].depth := 1;
    lanes[l].path := p;
    lanes[l].epoch := epoch;
    lanes[l].records := lanes[l].records + 1;
  end;
end;

ruleset l : lane_t do
  rule "close"
    lanes[l].depth = 1
  ==>
  begin
    lanes[l].depth := 0;
    undefine lanes[l].path;
    undefine lanes[l].epoch;
  end;

  -- a value is formed and granted in one step, and waits in its lane while there is no credit
  rule "value request"
    lanes[l].depth = 1 & lanes[l].values < VALUES & credits > 0
  ==>
  begin
    assert request_count < LANES "request bus overrun";
    requests[request_count].lane := l;
    requests[request_count].path := lanes[l].path;
    requests[request_count].epoch := lanes[l].epoch;
    requests[request_count].seq := next_seq;
    next_seq := next_seq + 1;
    request_count := request_count + 1;
    credits := credits - 1;
    outstanding := outstanding + 1;
    lanes[l].values := lanes[l].values + 1;
  end;
end;

rule "queue credit arrives"
  queue_credits > 0
==>
begin
  assert credits < QUEUE_DEPTH "queue credit with none out";
  queue_credits := queue_credits - 1;
  credits := credits + 1;
end;

-- clear control

rule "clear written"
  clears_written < CLEARS
==>
begin
  clears_written := clears_written + 1;
  clears_waiting := clears_waiting + 1;
end;

rule "clear taken"
  phase = IDLE & clears_waiting > 0
==>
begin
  clears_waiting := clears_waiting - 1;
  phase := STOPPING;
end;

rule "lanes stopped"
  phase = STOPPING & (VARIANT = 1 | forall l : lane_t do lanes[l].depth = 0 end)
==>
begin
  phase := DRAINING;
end;

-- the top knows the bank has drained when every request it sent has landed as
-- a result and the last queue credit has arrived, so it needs no queue depth
rule "clear sent to the bank"
  phase = DRAINING
  & (VARIANT = 2 | (outstanding = 0 & landing_count = 0 & queue_credits = 0))
==>
begin
  assert VARIANT = 2 | credits = QUEUE_DEPTH "queue credit lost before a clear";
  clear_sent := true;
  credits := 0;
  epoch := epoch + 1;
  phase := SWEEPING;
end;

-- ctl_busy falling, after the bank's last credit
rule "lanes resume"
  sweep_done
==>
begin
  assert phase = SWEEPING "sweep done without a clear";
  sweep_done := false;
  phase := IDLE;
end;

-- bank

rule "request arrives"
  request_count > 0
==>
begin
  assert !sweep_pending & !clear_sent "request arrived during a clear";
  assert queue_count < QUEUE_DEPTH "request arrived at a full queue";
  queue[queue_count] := requests[0];
  queue_count := queue_count + 1;
  for i : 0..LANES-2 do requests[i] := requests[i+1]; end;
  undefine requests[LANES-1];
  request_count := request_count - 1;
end;

rule "lookup"
  queue_count > 0 & response_count < RESPONSE_DEPTH
==>
var
  result : result_t;
  found : boolean;
  placed : boolean;
begin
  alias request : queue[0] do
    assert request.epoch = bank_epoch "value looked up across a sweep";
    result.request := request;
    result.new_path := false;
    result.full := false;
    result.id := 0;

    found := false;
    for w : 0..WAYS-1 do
      if ways[w].valid & ways[w].path = request.path then found := true; result.id := ways[w].id; end;
    end;
    for t : 0..STASH_SLOTS-1 do
      if stash[t].valid & stash[t].path = request.path then found := true; result.id := stash[t].id; end;
    end;

    if !found then
      placed := false;
      if ids_used < id_limit then
        for w : 0..WAYS-1 do
          if !placed & !ways[w].valid then
            placed := true;
            ways[w].valid := true;
            ways[w].path := request.path;
            ways[w].id := ids_used;
          end;
        end;
        for t : 0..STASH_SLOTS-1 do
          if !placed & !stash[t].valid then
            placed := true;
            stash[t].valid := true;
            stash[t].path := request.path;
            stash[t].id := ids_used;
          end;
        end;
      end;
      if placed then
        result.id := ids_used;
        result.new_path := true;
        ids_used := ids_used + 1;
        insert_count := insert_count + 1;
      else
        result.full := true;
        full_count := full_count + 1;
      end;
    end;

    responses[response_count] := result;
    response_count := response_count + 1;
  end;
  for i : 0..QUEUE_DEPTH-2 do queue[i] := queue[i+1]; end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  queue_credits := queue_credits + 1;
end;

rule "result sent"
  response_count > 0 & response_credits > 0
==>
begin
  assert result_count < LANDING_DEPTH "result bus overrun";
  results[result_count] := responses[0];
  result_count := result_count + 1;
  for i : 0..RESPONSE_DEPTH-1 do if i < RESPONSE_DEPTH - 1 then responses[i] := responses[i+1]; end; end;
  undefine responses[RESPONSE_DEPTH-1];
  response_count := response_count - 1;
  response_credits := response_credits - 1;
end;

rule "landing credit arrives"
  landing_credits > 0
==>
begin
  assert response_credits < LANDING_DEPTH "landing credit with none out";
  landing_credits := landing_credits - 1;
  response_credits := response_credits + 1;
end;

rule "clear arrives"
  clear_sent
==>
begin
  assert queue_count = 0 & request_count = 0 "clear arrived with requests queued";
  assert !bank_busy "clear arrived during a sweep";
  clear_sent := false;
  sweep_pending := true;
  bank_busy := true;
end;

-- the sweep waits for the response buffer, then empties the table
rule "sweep"
  sweep_pending & response_count = 0
==>
begin
  for w : 0..WAYS-1 do undefine ways[w]; ways[w].valid := false; end;
  for t : 0..STASH_SLOTS-1 do undefine stash[t]; stash[t].valid := false; end;
  ids_used := 0;
  bank_epoch := bank_epoch + 1;
  sweep_pending := false;
  credits_owed := QUEUE_DEPTH;
end;

rule "credit returned after the sweep"
  credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  queue_credits := queue_credits + 1;
  if credits_owed = 0 then
    bank_busy := false;
    sweep_done := true;
  end;
end;

-- landing buffer and output

rule "result lands"
  result_count > 0
==>
begin
  assert landing_count < LANDING_DEPTH "result arrived without a landing credit";
  landing[landing_count] := results[0];
  landing_count := landing_count + 1;
  outstanding := outstanding - 1;
  for i : 0..LANDING_DEPTH-2 do results[i] := results[i+1]; end;
  undefine results[LANDING_DEPTH-1];
  result_count := result_count - 1;
end;

rule "result leaves"
  landing_count > 0 & !(VARIANT = 3 & phase != IDLE)
==>
begin
  alias result : landing[0]; request : landing[0].request do
    -- one bank keeps a lane's whole order, which covers the order within each path
    assert isundefined(last_seq[request.lane]) | last_seq[request.lane] < request.seq
      "results of one lane out of order";
    last_seq[request.lane] := request.seq;
    shown_total := shown_total + 1;
    if result.full then
      shown_full := shown_full + 1;
    else
      assert !(result.new_path & shown_new[request.epoch][request.path])
        "second new-path result for a path";
      if result.new_path then
        shown_new[request.epoch][request.path] := true;
        shown_inserts := shown_inserts + 1;
      end;
      if isundefined(shown_id[request.epoch][request.path]) then
        shown_id[request.epoch][request.path] := result.id;
      end;
      assert shown_id[request.epoch][request.path] = result.id "two IDs for one path";
    end;
  end;
  for i : 0..LANDING_DEPTH-2 do landing[i] := landing[i+1]; end;
  undefine landing[LANDING_DEPTH-1];
  landing_count := landing_count - 1;
  landing_credits := landing_credits + 1;
end;

-- a finished run may rest, any other state without a move is a deadlock
rule "finished"
  quiet() & phase = IDLE & clears_waiting = 0
  & forall l : lane_t do lanes[l].depth = 0 & lanes[l].records = RECORDS end
==>
begin
end;

invariant "one ID per path and one path per ID"
  forall e : epoch_t do forall p : path_t do forall q : path_t do
    (p != q & !isundefined(shown_id[e][p]) & !isundefined(shown_id[e][q]))
    -> shown_id[e][p] != shown_id[e][q]
  end end end;

invariant "every path shown was flagged new-path once"
  quiet() -> forall e : epoch_t do forall p : path_t do
    isundefined(shown_id[e][p]) | shown_new[e][p]
  end end;

invariant "every value gets one result and the counters match"
  quiet() -> (shown_total = next_seq & insert_count = shown_inserts & full_count = shown_full);

invariant "queue credits are kept"
  (quiet() & phase = IDLE) -> credits = QUEUE_DEPTH;
