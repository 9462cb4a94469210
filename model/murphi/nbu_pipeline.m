-- NBU pipeline model
--
-- Size: one context group with two ports, two phases, three CTUs of one
-- picture row, two left words per CTU, two left-store slots, queue depth 2,
-- one open candidate per port, a forwarding buffer of one entry, two requests
-- per CTU on port 0 and one fetch of word 1 on port 1. One rule is one clk
-- edge.
-- Left out: group 1 and isolation (see the message model), words that never
-- go pending (above rows, header), the above-right wait, APB and BIST. A
-- build starts in any cycle after its bank is free, which stands for the
-- command arriving late. Both engines take every response in its first
-- cycle, so random back-pressure on rsp_ready is left out.

const
  PORTS: 2;
  CTUS: 3;
  SLOTS: 2;
  WORDS: 2;
  REQUESTS: 2;
  QUEUE_DEPTH: 2;
  OPEN_LIMIT: 1;

  FILL: CTUS;
  GARBAGE: CTUS + 1;
  LATENCY: 4;

type
  port_t: 0..PORTS - 1;
  phase_t: 0..1;
  ctu_t: 0..CTUS - 1;
  count_t: 0..CTUS;
  slot_t: 0..SLOTS - 1;
  word_t: 0..WORDS - 1;
  value_t: 0..CTUS + 1;
  age_t: 0..LATENCY;
  request_index_t: 0..REQUESTS - 1;
  request_count_t: 0..REQUESTS;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  open_index_t: 0..OPEN_LIMIT - 1;
  open_count_t: 0..OPEN_LIMIT;

  op_t: enum { FETCH, CANDIDATE, RELEASE };
  kind_t: enum { DATA, VERDICT, FAULT };
  expect_t: enum { NONE, WANT_DATA, WANT_VERDICT, WANT_FAULT };
  stage_t: enum { CHECK, WRITE };
  input_t: enum { IDLE, SEND_FETCH, SEND_CANDIDATE, SEND_RELEASE };
  choice_t: enum { NOTHING, FETCH_0, FETCH_1, CANDIDATE_0, CANDIDATE_1, RELEASE_BANK };

  request_t: record
    op: op_t;
    word: word_t;
    ctu: ctu_t;
    id: request_index_t;
    age: age_t;
    clean: boolean;
  end;

  item_t: record
    kind: kind_t;
    ctu: ctu_t;
    id: request_index_t;
    age: age_t;
    clean: boolean;
  end;

  candidate_t: record
    word: word_t;
    ctu: ctu_t;
    id: request_index_t;
    decided: boolean;
  end;

  read_t: record
    port: port_t;
    request: request_t;
  end;

  beat_t: record
    ctu: ctu_t;
    word: word_t;
    age: age_t;
    clean: boolean;
  end;

  entry_t: record
    beat: beat_t;
    target: phase_t;
  end;

  bank_t: record
    owner: ctu_t;
    loaded: boolean;
    released: array [port_t] of boolean;
    pending: array [word_t] of boolean;
    content: array [word_t] of value_t;
  end;

  stager_t: record
    stage: stage_t;
    ctu: ctu_t;
    word: word_t;
    value: value_t;
  end;

  engine_t: record
    ctu: count_t;
    issued: request_count_t;
  end;

  state_t: record
    intake: array [port_t] of request_t;
    parked: array [port_t] of request_t;
    verdict: array [port_t] of item_t;
    data: array [port_t] of item_t;
    queue: array [port_t] of array [queue_index_t] of item_t;
    queued: array [port_t] of queue_count_t;
    open: array [port_t] of array [open_index_t] of candidate_t;
    opened: array [port_t] of open_count_t;
    read: read_t;
    wb_in: beat_t;
    fwd: entry_t;
    bank: array [phase_t] of bank_t;
    left_store: array [slot_t] of array [word_t] of ctu_t;
    stager: stager_t;
    started: count_t;
    written: count_t;
    beat_done: array [word_t] of boolean;
    engine: array [port_t] of engine_t;
    expect: array [port_t] of array [ctu_t] of array [request_index_t] of expect_t;
    next_grant: port_t;
  end;

var
  s: state_t;

-- Final words and limits

function final_word(k: ctu_t): value_t;
begin
  return k = 0 ? FILL : k - 1;
end;

function request_limit(p: port_t): request_count_t;
begin
  return p = 0 ? REQUESTS : 1;
end;

function older(a: age_t): age_t;
begin
  return a < LATENCY ? a + 1 : LATENCY;
end;

function credits_used(var o: state_t; p: port_t): 0..QUEUE_DEPTH + 4;
var used: 0..QUEUE_DEPTH + 4;
begin
  used := o.queued[p];
  if !isundefined(o.data[p].kind) then used := used + 1; end;
  if !isundefined(o.verdict[p].kind) then used := used + 1; end;
  if !isundefined(o.parked[p].op) then used := used + 1; end;
  if !isundefined(o.read.port) then
    if o.read.port = p then used := used + 1; end;
  end;
  return used;
end;

function bank_free(var o: state_t; b: phase_t): boolean;
begin
  if isundefined(o.bank[b].owner) then
    return true;
  end;
  return o.bank[b].loaded & forall p: port_t do o.bank[b].released[p] end;
end;

function answers_done(var o: state_t; k: ctu_t): boolean;
var b: phase_t;
begin
  b := k % 2;
  if isundefined(o.bank[b].owner) then
    return true;
  end;
  return o.bank[b].owner != k | bank_free(o, b);
end;

function servable(var o: state_t; p: port_t; k: ctu_t): boolean;
var b: phase_t;
begin
  b := k % 2;
  if isundefined(o.bank[b].owner) then
    return false;
  end;
  return o.bank[b].owner = k & o.bank[b].loaded & !o.bank[b].released[p];
end;

function fetch_waiting(var o: state_t; p: port_t): boolean;
begin
  if isundefined(o.intake[p].op) then
    return false;
  end;
  return o.intake[p].op = FETCH;
end;

-- Checks on the port data register

procedure load_data(var n: state_t; p: port_t; kind: kind_t; k: ctu_t; id: request_index_t; age: age_t; clean: boolean);
begin
  assert isundefined(n.data[p].kind) "two words reach one port data register on one edge";
  assert n.expect[p][k][id] != NONE "response to a request that is not outstanding";
  switch kind
    case DATA:
      assert n.expect[p][k][id] = WANT_DATA "unexpected data response";
    case VERDICT:
      assert n.expect[p][k][id] = WANT_VERDICT "unexpected verdict";
    case FAULT:
      assert n.expect[p][k][id] = WANT_FAULT "unexpected error response";
  end;
  n.expect[p][k][id] := NONE;
  n.data[p].kind := kind;
  n.data[p].ctu := k;
  n.data[p].id := id;
  if clean then
    n.data[p].age := age;
  end;
  n.data[p].clean := clean;
end;

procedure check_word(k: ctu_t; v: value_t);
begin
  assert v = final_word(k) "word is not the final word of its CTU";
end;

-- One clk edge

procedure clock(input: array [port_t] of input_t; word: array [port_t] of word_t;
                ready: array [port_t] of boolean; beat: 0..WORDS; command: boolean);
var
  o: state_t;
  n: state_t;
  decoding: boolean;
  broadcast: boolean;
  busy: array [phase_t] of boolean;
  eligible: array [port_t] of boolean;
  committed: array [port_t] of 0..1;
  chosen: 0..PORTS;
  k: ctu_t;
  b: phase_t;
  w: word_t;
  j: ctu_t;
  r: word_t;
  source: ctu_t;
  id: request_index_t;
begin
  o := s;
  n := s;

  -- age every item in flight
  for p: port_t do
    if !isundefined(n.intake[p].op) then
      if o.intake[p].clean then
        n.intake[p].age := older(o.intake[p].age);
      end;
    end;
  end;
  if !isundefined(n.wb_in.ctu) then
    if o.wb_in.clean then
      n.wb_in.age := older(o.wb_in.age);
    end;
  end;

  -- move the port data register into the queue and take a response
  for p: port_t do
    if o.queued[p] > 0 & ready[p] then
      for i: queue_index_t do
        if i + 1 < o.queued[p] then
          n.queue[p][i] := o.queue[p][i + 1];
        end;
      end;
      n.queued[p] := o.queued[p] - 1;
      undefine n.queue[p][n.queued[p]];
    end;
    if !isundefined(o.data[p].kind) then
      assert n.queued[p] < QUEUE_DEPTH "output queue overflow";
      if n.queued[p] = 0 & o.data[p].clean then
        assert older(o.data[p].age) = LATENCY - 1 "response misses the 4-edge latency";
      end;
      n.queue[p][n.queued[p]].kind := o.data[p].kind;
      n.queued[p] := n.queued[p] + 1;
      undefine n.data[p];
    end;
  end;

  -- broadcast the forwarding-buffer entry and write the bank
  broadcast := !isundefined(o.fwd.beat.ctu) & !isundefined(o.fwd.target);
  for x: phase_t do
    busy[x] := false;
  end;
  if broadcast then
    b := o.fwd.target;
    j := o.fwd.beat.ctu;
    r := o.fwd.beat.word;
    busy[b] := true;
    n.bank[b].content[r] := j;
    n.bank[b].pending[r] := false;
    for p: port_t do
      if !isundefined(o.parked[p].op) then
        if o.parked[p].ctu = j + 1 & o.parked[p].word = r then
          check_word(j + 1, j);
          load_data(n, p, DATA, j + 1, o.parked[p].id, o.fwd.beat.clean ? older(o.fwd.beat.age) : 0, o.fwd.beat.clean);
          undefine n.parked[p];
        end;
      end;
      for i: open_index_t do
        if i < o.opened[p] then
          if o.open[p][i].ctu = j + 1 & o.open[p][i].word = r & !o.open[p][i].decided then
            check_word(j + 1, j);
            n.open[p][i].decided := true;
          end;
        end;
      end;
    end;
  end;
  undefine n.fwd;

  -- decode a writeback beat unless the stager checks its slot
  decoding := false;
  if !isundefined(o.wb_in.ctu) then
    j := o.wb_in.ctu;
    r := o.wb_in.word;
    if !isundefined(o.stager.stage) & o.stager.stage = CHECK & o.stager.ctu > 0
       & (o.stager.ctu - 1) % SLOTS = j % SLOTS then
      n.wb_in.clean := false;
      undefine n.wb_in.age;
    else
      decoding := true;
      n.left_store[j % SLOTS][r] := j;
      n.fwd.beat := o.wb_in;
      if o.wb_in.clean then
        n.fwd.beat.age := older(o.wb_in.age);
      end;
      for x: phase_t do
        if !isundefined(o.bank[x].owner) then
          if o.bank[x].owner = j + 1 & o.bank[x].pending[r] then
            n.fwd.target := x;
          end;
        end;
      end;
      undefine n.wb_in;
      n.beat_done[r] := true;
      if forall x: word_t do n.beat_done[x] end then
        for x: word_t do
          n.beat_done[x] := false;
        end;
        n.written := o.written + 1;
      end;
    end;
  end;

  -- move the read stage into the port data register
  if !isundefined(o.read.port) then
    k := o.read.request.ctu;
    w := o.read.request.word;
    b := k % 2;
    if o.read.request.op = FETCH then
      check_word(k, o.bank[b].content[w]);
      load_data(n, o.read.port, DATA, k, o.read.request.id, o.read.request.clean ? older(o.read.request.age) : 0, o.read.request.clean);
    elsif k = 0 then
      load_data(n, o.read.port, FAULT, k, o.read.request.id, o.read.request.clean ? older(o.read.request.age) : 0, o.read.request.clean);
    else
      check_word(k, o.bank[b].content[w]);
      load_data(n, o.read.port, VERDICT, k, o.read.request.id, o.read.request.clean ? older(o.read.request.age) : 0, o.read.request.clean);
    end;
    undefine n.read;
  end;

  -- move a committed verdict into the port data register
  for p: port_t do
    if !isundefined(o.verdict[p].kind) then
      load_data(n, p, VERDICT, o.verdict[p].ctu, o.verdict[p].id, 0, false);
      undefine n.verdict[p];
    end;
  end;

  -- commit the oldest decided verdict of each port
  -- A verdict committed in a decode cycle would meet the forwarded word in
  -- the data register, so a port with a parked fetch, or a fetch that can
  -- park now, takes no verdict in that cycle.
  for p: port_t do
    committed[p] := 0;
    if o.opened[p] > 0 & credits_used(o, p) < QUEUE_DEPTH
       & !(decoding & (!isundefined(o.parked[p].op) | fetch_waiting(o, p))) then
      if o.open[p][0].decided then
        committed[p] := 1;
        n.verdict[p].kind := VERDICT;
        n.verdict[p].ctu := o.open[p][0].ctu;
        n.verdict[p].id := o.open[p][0].id;
        n.verdict[p].clean := false;
        for i: open_index_t do
          if i + 1 < o.opened[p] then
            n.open[p][i] := n.open[p][i + 1];
          end;
        end;
        n.opened[p] := o.opened[p] - 1;
        undefine n.open[p][n.opened[p]];
      end;
    end;
  end;

  -- serve each intake: release, park, open or ask for a read
  for p: port_t do
    eligible[p] := false;
    if !isundefined(o.intake[p].op) then
      k := o.intake[p].ctu;
      b := k % 2;
      if o.intake[p].op != RELEASE then
        w := o.intake[p].word;
      end;
      if o.intake[p].op = RELEASE then
        if isundefined(o.parked[p].op) | o.parked[p].ctu % 2 != b then
          assert servable(o, p, k) "release ignored";
          n.bank[b].released[p] := true;
          for i: open_index_t do
            if i < n.opened[p] then
              if n.open[p][i].ctu = k then
                n.open[p][i].decided := true;
              end;
            end;
          end;
          undefine n.intake[p];
        end;
      elsif !servable(o, p, k) then
        n.intake[p].clean := false;
        undefine n.intake[p].age;
      elsif broadcast & o.fwd.target = b & o.fwd.beat.word = w then
        -- a pending check in the broadcast cycle of the same word waits
        n.intake[p].clean := false;
        undefine n.intake[p].age;
      elsif o.bank[b].pending[w] & k > 0 & o.intake[p].op = FETCH then
        if isundefined(o.parked[p].op) & credits_used(o, p) + committed[p] < QUEUE_DEPTH then
          n.parked[p] := o.intake[p];
          undefine n.parked[p].age;
          undefine n.parked[p].clean;
          undefine n.intake[p];
        else
          n.intake[p].clean := false;
        undefine n.intake[p].age;
        end;
      elsif o.bank[b].pending[w] & k > 0 then
        if n.opened[p] < OPEN_LIMIT then
          n.open[p][n.opened[p]].word := w;
          n.open[p][n.opened[p]].ctu := k;
          n.open[p][n.opened[p]].id := o.intake[p].id;
          n.open[p][n.opened[p]].decided := false;
          n.opened[p] := n.opened[p] + 1;
          undefine n.intake[p];
        else
          n.intake[p].clean := false;
        undefine n.intake[p].age;
        end;
      elsif credits_used(o, p) + committed[p] < QUEUE_DEPTH & committed[p] = 0 & !busy[b]
            & !(decoding & !isundefined(o.parked[p].op)) then
        eligible[p] := true;
      else
        n.intake[p].clean := false;
        undefine n.intake[p].age;
      end;
    end;
  end;

  -- grant one read for the group
  chosen := PORTS;
  if eligible[o.next_grant] then
    chosen := o.next_grant;
  else
    for p: port_t do
      if eligible[p] then
        chosen := p;
      end;
    end;
  end;
  for p: port_t do
    if eligible[p] then
      if p = chosen then
        n.next_grant := PORTS - 1 - p;
        n.read.port := p;
        n.read.request := o.intake[p];
        if o.intake[p].clean then
          n.read.request.age := older(o.intake[p].age);
        end;
        undefine n.intake[p];
      else
        n.intake[p].clean := false;
        undefine n.intake[p].age;
      end;
    end;
  end;

  -- step the stager
  if !isundefined(o.stager.stage) then
    k := o.stager.ctu;
    b := k % 2;
    w := o.stager.word;
    if o.stager.stage = CHECK then
      if k = 0 then
        n.stager.value := FILL;
      else
        source := k - 1;
        if !isundefined(o.left_store[source % SLOTS][w]) & o.left_store[source % SLOTS][w] = source then
          n.stager.value := o.left_store[source % SLOTS][w];
        else
          n.stager.value := GARBAGE;
          n.bank[b].pending[w] := true;
        end;
      end;
      n.stager.stage := WRITE;
    elsif !busy[b] then
      -- the late write keeps the bank port, so the stager writes a cycle later
      n.bank[b].content[w] := o.stager.value;
      if w = WORDS - 1 then
        n.bank[b].loaded := true;
        undefine n.stager;
      else
        n.stager.stage := CHECK;
        n.stager.word := w + 1;
        undefine n.stager.value;
      end;
    end;
  elsif command then
    k := o.started;
    b := k % 2;
    undefine n.bank[b];
    n.bank[b].owner := k;
    n.bank[b].loaded := false;
    for p: port_t do
      n.bank[b].released[p] := false;
    end;
    for x: word_t do
      n.bank[b].pending[x] := false;
      n.bank[b].content[x] := GARBAGE;
      -- clear the valid bits of the slot that this CTU will fill
      undefine n.left_store[k % SLOTS][x];
    end;
    n.stager.stage := CHECK;
    n.stager.ctu := k;
    n.stager.word := 0;
    n.started := o.started + 1;
  end;

  -- drop a free bank so that equal states meet
  for x: phase_t do
    if bank_free(n, x) & !isundefined(n.bank[x].owner) then
      undefine n.bank[x];
    end;
  end;

  -- accept a writeback beat
  if beat < WORDS then
    assert isundefined(o.wb_in.ctu) "beat offered while wb_ready is low";
    n.wb_in.ctu := o.written;
    n.wb_in.word := beat;
    n.wb_in.age := 0;
    n.wb_in.clean := true;
  end;

  -- accept engine requests
  for p: port_t do
    if input[p] != IDLE then
      assert isundefined(o.intake[p].op) "request offered while req_ready is low";
      k := o.engine[p].ctu;
      n.intake[p].ctu := k;
      n.intake[p].age := 0;
      n.intake[p].clean := true;
      if input[p] = SEND_RELEASE then
        n.intake[p].op := RELEASE;
        n.engine[p].ctu := k + 1;
        n.engine[p].issued := 0;
      else
        id := o.engine[p].issued;
        n.intake[p].word := word[p];
        n.intake[p].id := id;
        if input[p] = SEND_FETCH then
          n.intake[p].op := FETCH;
          n.expect[p][k][id] := WANT_DATA;
        else
          n.intake[p].op := CANDIDATE;
          n.expect[p][k][id] := k = 0 ? WANT_FAULT : WANT_VERDICT;
        end;
        n.engine[p].issued := id + 1;
      end;
    end;
  end;

  s := n;
end;

-- Input conditions

function input_of(c: choice_t): input_t;
begin
  switch c
    case NOTHING: return IDLE;
    case FETCH_0, FETCH_1: return SEND_FETCH;
    case CANDIDATE_0, CANDIDATE_1: return SEND_CANDIDATE;
  else
    return SEND_RELEASE;
  end;
end;

function word_of(c: choice_t): word_t;
begin
  return (c = FETCH_1 | c = CANDIDATE_1) ? 1 : 0;
end;

function can_send(p: port_t; c: choice_t): boolean;
var input: input_t;
begin
  input := input_of(c);
  if input = IDLE then
    return true;
  end;
  if !isundefined(s.intake[p].op) | s.engine[p].ctu = CTUS then
    return false;
  end;
  if input = SEND_RELEASE then
    return s.engine[p].issued > 0;
  end;
  if p != 0 & c != FETCH_1 then
    return false;
  end;
  return s.engine[p].issued < request_limit(p);
end;

function can_beat(beat: 0..WORDS): boolean;
begin
  if beat = WORDS then
    return true;
  end;
  return isundefined(s.wb_in.ctu) & s.written < s.started & !s.beat_done[beat]
       & !(s.written = s.started - 1 & !isundefined(s.stager.stage))
       & answers_done(s, s.written);
end;

function can_build(): boolean;
begin
  return isundefined(s.stager.stage) & s.started < CTUS & bank_free(s, s.started % 2);
end;

-- Start state

procedure reset();
begin
  undefine s;
  for p: port_t do
    s.queued[p] := 0;
    s.opened[p] := 0;
    s.engine[p].ctu := 0;
    s.engine[p].issued := 0;
    for k: ctu_t do
      for i: request_index_t do
        s.expect[p][k][i] := NONE;
      end;
    end;
  end;
  for x: word_t do
    s.beat_done[x] := false;
  end;
  s.started := 0;
  s.written := 0;
  s.next_grant := 0;
end;

startstate "reset"
begin
  reset();
end;

-- Clock edges

ruleset choice0: choice_t; choice1: choice_t; beat: 0..WORDS; command: boolean do
  rule "clock edge"
    can_send(0, choice0) & can_send(1, choice1) & can_beat(beat) & (!command | can_build())
  ==>
  var input: array [port_t] of input_t; word: array [port_t] of word_t; ready: array [port_t] of boolean;
  begin
    input[0] := input_of(choice0);
    input[1] := input_of(choice1);
    word[0] := word_of(choice0);
    word[1] := word_of(choice1);
    ready[0] := true;
    ready[1] := true;
    clock(input, word, ready, beat, command);
  end;
end;

-- Checks

function finished(): boolean;
begin
  return s.written = CTUS
       & forall p: port_t do
           s.engine[p].ctu = CTUS & isundefined(s.intake[p].op) & isundefined(s.parked[p].op)
           & isundefined(s.data[p].kind) & isundefined(s.verdict[p].kind)
           & s.queued[p] = 0 & s.opened[p] = 0
         end;
end;

invariant "credits cover every word bound for the queue"
  forall p: port_t do credits_used(s, p) <= QUEUE_DEPTH end;

invariant "every request answered"
  finished() -> forall p: port_t do forall k: ctu_t do forall i: request_index_t do
    s.expect[p][k][i] = NONE end end end;

-- Restart after a finished picture, so that a state in which every edge
-- leaves the state unchanged is reported as a deadlock.
rule "next picture"
  finished()
==>
begin
  reset();
end;
