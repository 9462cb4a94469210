-- NBU message model
--
-- Size: two engines (engine 0 in group 0, engine 1 in the switched group 1),
-- four CTUs of one picture row, two left words per CTU, two left-store slots,
-- two requests per CTU on engine 0 and one on engine 1, queue depth 1, two open
-- candidates, at most one isolation episode.
-- Left out: the above rows and bottom-row beats (line store, above-right wait
-- and above-left save), the command register, the header and zero entries,
-- rows shorter than 16 groups, the tag width (tags are exact CTU numbers),
-- cycle timing (see the pipeline model), APB and BIST.

const
  ENGINES: 2;
  CTUS: 4;
  SLOTS: 2;
  WORDS: 2;
  REQUESTS: 2;
  QUEUE_DEPTH: 1;
  OPEN_LIMIT: 2;

  FILL: CTUS;
  GARBAGE: CTUS + 1;

type
  engine_t: 0..ENGINES - 1;
  group_t: 0..1;
  phase_t: 0..1;
  ctu_t: 0..CTUS - 1;
  count_t: 0..CTUS;
  slot_t: 0..SLOTS - 1;
  word_t: 0..WORDS - 1;
  value_t: 0..CTUS + 1;
  request_index_t: 0..REQUESTS - 1;
  request_count_t: 0..REQUESTS;
  queue_count_t: 0..QUEUE_DEPTH;
  open_index_t: 0..OPEN_LIMIT - 1;
  open_count_t: 0..OPEN_LIMIT;

  op_t: enum { FETCH, CANDIDATE, RELEASE };
  kind_t: enum { DATA, VERDICT, FAULT };
  expect_t: enum { NONE, WANT_DATA, WANT_VERDICT, WANT_FAULT };
  region_t: enum { ON, ISOLATED, WAKING };

  request_t: record
    op: op_t;
    word: word_t;
    ctu: ctu_t;
    id: request_index_t;
  end;

  candidate_t: record
    word: word_t;
    ctu: ctu_t;
    id: request_index_t;
    decided: boolean;
  end;

  bank_t: record
    owner: ctu_t;
    loaded: boolean;
    member: array [engine_t] of boolean;
    released: array [engine_t] of boolean;
    pending: array [word_t] of boolean;
    content: array [group_t] of array [word_t] of value_t;
  end;

  engine_state_t: record
    ctu: count_t;
    issued: request_count_t;
  end;

  port_t: record
    intake: request_t;
    parked: request_t;
    queued: queue_count_t;
    open: array [open_index_t] of candidate_t;
    opened: open_count_t;
  end;

var
  started: count_t;
  written: count_t;
  build_word: word_t;
  beat_done: array [word_t] of boolean;
  bank: array [phase_t] of bank_t;
  left_store: array [slot_t] of array [word_t] of ctu_t;
  engine: array [engine_t] of engine_state_t;
  port: array [engine_t] of port_t;
  expect: array [engine_t] of array [ctu_t] of array [request_index_t] of expect_t;
  region: region_t;
  isolation_budget: 0..1;

-- Final words and conditions

function final_word(k: ctu_t): value_t;
begin
  return k = 0 ? FILL : k - 1;
end;

function group_of(e: engine_t): group_t;
begin
  return e = 0 ? 0 : 1;
end;

-- Give engine 1 one request per CTU to keep the state space small.
function request_limit(e: engine_t): request_count_t;
begin
  return e = 0 ? REQUESTS : 1;
end;

function powered(e: engine_t): boolean;
begin
  return e = 0 | region = ON;
end;

function bank_free(b: phase_t): boolean;
begin
  if isundefined(bank[b].owner) then
    return true;
  end;
  if !bank[b].loaded then
    return false;
  end;
  return forall e: engine_t do !bank[b].member[e] | bank[b].released[e] end;
end;

function answers_done(k: ctu_t): boolean;
var b: phase_t;
begin
  b := k % 2;
  if isundefined(bank[b].owner) then
    return true;
  end;
  return bank[b].owner != k | bank_free(b);
end;

function credit_free(e: engine_t): boolean;
begin
  return port[e].queued + (isundefined(port[e].parked.op) ? 0 : 1) < QUEUE_DEPTH;
end;

function servable(e: engine_t; b: phase_t): boolean;
begin
  return !isundefined(bank[b].owner) & bank[b].loaded & bank[b].member[e] & !bank[b].released[e];
end;

-- Queue and scoreboard steps

procedure enqueue(e: engine_t; kind: kind_t; k: ctu_t; id: request_index_t);
begin
  assert port[e].queued < QUEUE_DEPTH "response without a credit";
  assert expect[e][k][id] != NONE "response to a request that is not outstanding";
  switch kind
    case DATA:
      assert expect[e][k][id] = WANT_DATA "unexpected data response";
    case VERDICT:
      assert expect[e][k][id] = WANT_VERDICT "unexpected verdict";
    case FAULT:
      assert expect[e][k][id] = WANT_FAULT "unexpected error response";
  end;
  expect[e][k][id] := NONE;
  port[e].queued := port[e].queued + 1;
end;

procedure check_word(k: ctu_t; v: value_t);
begin
  assert v = final_word(k) "word is not the final word of its CTU";
end;

procedure free_bank(b: phase_t);
begin
  if bank_free(b) then
    undefine bank[b];
  end;
end;

procedure reset_port(e: engine_t);
begin
  undefine port[e];
  port[e].queued := 0;
  port[e].opened := 0;
  for k: ctu_t do
    for i: request_index_t do
      expect[e][k][i] := NONE;
    end;
  end;
end;

-- Start state

ruleset budget: 0..1 do
  startstate "reset"
  begin
    started := 0;
    written := 0;
    undefine build_word;
    for w: word_t do
      beat_done[w] := false;
    end;
    undefine bank;
    undefine left_store;
    for e: engine_t do
      engine[e].ctu := 0;
      engine[e].issued := 0;
      reset_port(e);
    end;
    region := ON;
    isolation_budget := budget;
  end;
end;

-- CTU builds

rule "start build"
  started < CTUS & isundefined(build_word) & bank_free(started % 2)
==>
var b: phase_t;
begin
  b := started % 2;
  undefine bank[b];
  bank[b].owner := started;
  bank[b].loaded := false;
  for e: engine_t do
    bank[b].member[e] := e = 0 | region = ON;
    bank[b].released[e] := false;
  end;
  for w: word_t do
    bank[b].pending[w] := false;
    bank[b].content[0][w] := GARBAGE;
    if bank[b].member[1] then
      bank[b].content[1][w] := GARBAGE;
    end;
  end;
  build_word := 0;
  started := started + 1;
end;

rule "build word"
  !isundefined(build_word)
==>
var k: ctu_t; b: phase_t; w: word_t; v: value_t; source: ctu_t;
begin
  k := started - 1;
  b := k % 2;
  w := build_word;

  -- copy a left word with a matching tag, else mark it pending
  if k = 0 then
    v := FILL;
  else
    source := k - 1;
    if !isundefined(left_store[source % SLOTS][w]) & left_store[source % SLOTS][w] = source then
      v := left_store[source % SLOTS][w];
    else
      v := GARBAGE;
      bank[b].pending[w] := true;
    end;
  end;

  if v != GARBAGE then
    bank[b].content[0][w] := v;
    if bank[b].member[1] then
      bank[b].content[1][w] := v;
    end;
  end;

  if w = WORDS - 1 then
    bank[b].loaded := true;
    undefine build_word;
  else
    build_word := w + 1;
  end;
end;

-- Right-column writeback beats

ruleset w: word_t do
  rule "writeback beat"
    written < started & (isundefined(build_word) | started - 1 > written) & !beat_done[w] & answers_done(written)
  ==>
  var j: ctu_t;
  begin
    j := written;
    left_store[j % SLOTS][w] := j;

    -- forward a late word into the bank that holds the next CTU
    for b: phase_t do
      if !isundefined(bank[b].owner) then
        if bank[b].owner = j + 1 & bank[b].pending[w] then
          bank[b].content[0][w] := j;
          if bank[b].member[1] then
            bank[b].content[1][w] := j;
          end;
          bank[b].pending[w] := false;
          for e: engine_t do
            if !isundefined(port[e].parked.op) then
              if port[e].parked.ctu = j + 1 & port[e].parked.word = w then
                check_word(port[e].parked.ctu, j);
                enqueue(e, DATA, port[e].parked.ctu, port[e].parked.id);
                undefine port[e].parked;
              end;
            end;
            for i: open_index_t do
              if i < port[e].opened then
                if port[e].open[i].ctu = j + 1 & port[e].open[i].word = w & !port[e].open[i].decided then
                  check_word(port[e].open[i].ctu, j);
                  port[e].open[i].decided := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    beat_done[w] := true;
    if forall x: word_t do beat_done[x] end then
      for x: word_t do
        beat_done[x] := false;
      end;
      written := written + 1;
    end;
  end;
end;

-- Engine requests

ruleset e: engine_t; op: op_t; w: word_t do
  rule "send request"
    op != RELEASE & powered(e) & isundefined(port[e].intake.op) & engine[e].ctu < CTUS & engine[e].issued < request_limit(e)
  ==>
  var k: ctu_t; id: request_index_t;
  begin
    k := engine[e].ctu;
    id := engine[e].issued;
    port[e].intake.op := op;
    port[e].intake.word := w;
    port[e].intake.ctu := k;
    port[e].intake.id := id;
    if op = FETCH then
      expect[e][k][id] := WANT_DATA;
    elsif k = 0 then
      expect[e][k][id] := WANT_FAULT;
    else
      expect[e][k][id] := WANT_VERDICT;
    end;
    engine[e].issued := id + 1;
  end;
end;

ruleset e: engine_t do
  rule "send release"
    powered(e) & isundefined(port[e].intake.op) & engine[e].ctu < CTUS & engine[e].issued > 0
  ==>
  begin
    port[e].intake.op := RELEASE;
    port[e].intake.ctu := engine[e].ctu;
    engine[e].ctu := engine[e].ctu + 1;
    engine[e].issued := 0;
  end;
end;

-- Request service

ruleset e: engine_t do
  rule "serve fetch"
    powered(e) & !isundefined(port[e].intake.op) & port[e].intake.op = FETCH
    & servable(e, port[e].intake.ctu % 2) & credit_free(e)
    & (!bank[port[e].intake.ctu % 2].pending[port[e].intake.word] | isundefined(port[e].parked.op))
  ==>
  var b: phase_t; w: word_t; k: ctu_t;
  begin
    k := port[e].intake.ctu;
    b := k % 2;
    w := port[e].intake.word;
    assert bank[b].owner = k "engine served a bank that holds another CTU";
    if bank[b].pending[w] then
      port[e].parked := port[e].intake;
    else
      check_word(k, bank[b].content[group_of(e)][w]);
      enqueue(e, DATA, k, port[e].intake.id);
    end;
    undefine port[e].intake;
  end;

  rule "serve candidate"
    powered(e) & !isundefined(port[e].intake.op) & port[e].intake.op = CANDIDATE
    & servable(e, port[e].intake.ctu % 2)
    & (bank[port[e].intake.ctu % 2].pending[port[e].intake.word] ? port[e].opened < OPEN_LIMIT : credit_free(e))
  ==>
  var b: phase_t; w: word_t; k: ctu_t;
  begin
    k := port[e].intake.ctu;
    b := k % 2;
    w := port[e].intake.word;
    assert bank[b].owner = k "engine served a bank that holds another CTU";
    if k = 0 then
      enqueue(e, FAULT, k, port[e].intake.id);
    elsif bank[b].pending[w] then
      port[e].open[port[e].opened].word := w;
      port[e].open[port[e].opened].ctu := k;
      port[e].open[port[e].opened].id := port[e].intake.id;
      port[e].open[port[e].opened].decided := false;
      port[e].opened := port[e].opened + 1;
    else
      check_word(k, bank[b].content[group_of(e)][w]);
      enqueue(e, VERDICT, k, port[e].intake.id);
    end;
    undefine port[e].intake;
  end;

  rule "serve release"
    powered(e) & !isundefined(port[e].intake.op) & port[e].intake.op = RELEASE
    & (isundefined(port[e].parked.op) | port[e].parked.ctu % 2 != port[e].intake.ctu % 2)
  ==>
  var b: phase_t;
  begin
    b := port[e].intake.ctu % 2;
    assert servable(e, b) "release ignored";
    assert bank[b].owner = port[e].intake.ctu "release of a bank that holds another CTU";
    bank[b].released[e] := true;

    -- squash the open candidates of the released bank
    for i: open_index_t do
      if i < port[e].opened then
        if port[e].open[i].ctu % 2 = b then
          port[e].open[i].decided := true;
        end;
      end;
    end;

    free_bank(b);
    undefine port[e].intake;
  end;

  rule "send verdict"
    powered(e) & port[e].opened > 0 & credit_free(e) & port[e].open[0].decided
  ==>
  begin
    enqueue(e, VERDICT, port[e].open[0].ctu, port[e].open[0].id);
    for i: open_index_t do
      if i + 1 < port[e].opened then
        port[e].open[i] := port[e].open[i + 1];
      end;
    end;
    port[e].opened := port[e].opened - 1;
    undefine port[e].open[port[e].opened];
  end;

  rule "take response"
    powered(e) & port[e].queued > 0
  ==>
  begin
    port[e].queued := port[e].queued - 1;
  end;
end;

-- Region isolation

rule "raise isolation"
  region != ISOLATED & isolation_budget > 0
==>
begin
  region := ISOLATED;
  isolation_budget := isolation_budget - 1;
  for b: phase_t do
    if !isundefined(bank[b].owner) then
      bank[b].member[1] := false;
      undefine bank[b].content[1];
      free_bank(b);
    end;
  end;
  reset_port(1);
end;

rule "lower isolation"
  region = ISOLATED
==>
begin
  region := WAKING;
end;

rule "end region reset"
  region = WAKING
==>
begin
  region := ON;
  engine[1].ctu := started;
  engine[1].issued := 0;
end;

-- Checks

function finished(): boolean;
begin
  return written = CTUS & region != WAKING
       & forall e: engine_t do
           (!powered(e) | engine[e].ctu = CTUS)
           & isundefined(port[e].intake.op) & isundefined(port[e].parked.op)
           & port[e].queued = 0 & port[e].opened = 0
         end;
end;

invariant "every request answered"
  finished() -> forall e: engine_t do forall k: ctu_t do forall i: request_index_t do
    expect[e][k][i] = NONE end end end;

-- Keep the finished state live so that the deadlock check reports only a
-- state where no rule is enabled before the picture is done.
rule "picture done"
  finished()
==>
begin
end;
