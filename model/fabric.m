const
  ENTRIES: 2;
  PAGES: 2;
  RETRY_LIMIT: 1;
  LIST_MAX: 1;
  SHOOTDOWNS: 1;
  RESETS: 1;
  DEPTH: 2;
  JOINS: RESETS + 1;

  -- fixes, each can be turned off to show its counterexample
  KEEP_EMPTY_DRAIN: true;
  JOIN_ACKNOWLEDGES: true;
  JOIN_AFTER_DRAIN: true;
  JOIN_NUMBERED: true;

  -- the liveness proof is run on the one-reset configuration only
  CHECK_LIVENESS: true;

type
  entry_t: 0..ENTRIES-1;
  page_t: 0..PAGES-1;
  epoch_t: 0..SHOOTDOWNS;
  shootdown_t: 1..SHOOTDOWNS;
  retry_t: 0..RETRY_LIMIT;
  list_t: 0..LIST_MAX;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  join_number_t: 0..JOINS-1;
  reset_count_t: 0..RESETS;

  -- an attempt tag is compared only for equality with the entry's last MISS, so a
  -- message holds the outcome of that compare (WILD: tags restarted since it was sent)
  tag_t: enum { CURRENT, OLD, WILD };
  op_t: enum { MISS, SHOOTDOWN_ACK, JOIN, FILL, NACK, SHOOTDOWN, JOIN_ACK };
  state_t: enum { FREE, SEND, WAIT, RETRY, DRAIN };
  join_t: enum { JOINED, SWEEP, JOIN_WAIT };

  message_t: record
    op: op_t;
    entry: entry_t;
    tag: tag_t;
    epoch: epoch_t;
    page: page_t;
    all: boolean;
    join: join_number_t;
  end;

  channel_t: record
    word: array [slot_t] of message_t;
    count: count_t;
    fifo: count_t;
  end;

  entry_record_t: record
    state: state_t;
    page: page_t;
    retries: retry_t;
    left: list_t;
    ok: boolean;
    epoch: epoch_t;
  end;

  line_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  output_t: record
    valid: boolean;
    ok: boolean;
    page: page_t;
    epoch: epoch_t;
    made: epoch_t;
    entry: entry_t;
    last: boolean;
    early: boolean;
  end;

  shootdown_record_t: record
    all: boolean;
    page: page_t;
    acked: boolean;
  end;

var
  entries: array [entry_t] of entry_record_t;
  cache: array [page_t] of line_t;
  output: output_t;
  epoch: epoch_t;
  join: join_t;
  join_number: join_number_t;
  ack_pending: array [shootdown_t] of boolean;
  resets: reset_count_t;

  to_agent: channel_t;
  to_block: channel_t;

  agent_epoch: epoch_t;
  sent: array [shootdown_t] of shootdown_record_t;

-- channels

-- to_agent: the last `fifo` words are still in the transmit FIFO
-- to_block: the first `fifo` words are in the receive FIFO
procedure push(var c: channel_t; m: message_t);
begin
  assert c.count < DEPTH "channel overflow";
  c.word[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: slot_t do
    if i < c.count - 1 then
      c.word[i] := c.word[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.word[c.count];
end;

procedure flush_transmit(var c: channel_t);
begin
  while c.fifo > 0 do
    c.count := c.count - 1;
    undefine c.word[c.count];
    c.fifo := c.fifo - 1;
  end;
end;

procedure flush_receive(var c: channel_t);
begin
  while c.fifo > 0 do
    pop(c);
    c.fifo := c.fifo - 1;
  end;
end;

procedure send_to_agent(m: message_t);
begin
  push(to_agent, m);
  to_agent.fifo := to_agent.fifo + 1;
end;

function room(c: channel_t): boolean;
begin
  return c.count < DEPTH;
end;

-- agent records

function covers(i: shootdown_t; p: page_t): boolean;
begin
  return sent[i].all | sent[i].page = p;
end;

function revoked(p: page_t; e: epoch_t): boolean;
begin
  for i: shootdown_t do
    if i <= agent_epoch & i > e & sent[i].acked & covers(i, p) then
      return true;
    end;
  end;
  return false;
end;

-- entries

procedure free_entry(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].page;
  undefine entries[e].retries;
  undefine entries[e].left;
  undefine entries[e].ok;
  undefine entries[e].epoch;
end;

function answers_entry(m: message_t; e: entry_t): boolean;
begin
  return (m.op = MISS | m.op = FILL | m.op = NACK) & m.entry = e;
end;

procedure next_tag(e: entry_t);
begin
  for i: slot_t do
    if i < to_agent.count then
      if answers_entry(to_agent.word[i], e) & to_agent.word[i].tag = CURRENT then
        to_agent.word[i].tag := OLD;
      end;
    end;
    if i < to_block.count then
      if answers_entry(to_block.word[i], e) & to_block.word[i].tag = CURRENT then
        to_block.word[i].tag := OLD;
      end;
    end;
  end;
end;

function is_wild(m: message_t): boolean;
begin
  return (m.op = FILL | m.op = NACK) & m.tag = WILD;
end;

procedure restart_tags();
begin
  for i: slot_t do
    if i < to_agent.count then
      if to_agent.word[i].op = MISS then
        to_agent.word[i].tag := WILD;
      end;
    end;
    if i < to_block.count then
      if to_block.word[i].op = FILL | to_block.word[i].op = NACK then
        to_block.word[i].tag := WILD;
      end;
    end;
  end;
end;

procedure retry_entry(e: entry_t; counted: boolean);
begin
  undefine entries[e].ok;
  undefine entries[e].epoch;
  if counted & entries[e].retries = RETRY_LIMIT then
    entries[e].state := DRAIN;
    entries[e].ok := false;
  else
    if counted then
      entries[e].retries := entries[e].retries + 1;
    end;
    entries[e].state := RETRY;
  end;
end;

-- a drain whose last replay is already in the output stage stays, so that its free still comes
procedure recall_entry(e: entry_t);
begin
  if entries[e].state = WAIT then
    retry_entry(e, false);
  elsif entries[e].state = DRAIN & entries[e].ok then
    if !(KEEP_EMPTY_DRAIN & entries[e].left = 0) then
      retry_entry(e, false);
    end;
  end;
end;

function find_page(p: page_t): entry_t;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].page = p then
      return e;
    end;
  end;
  return 0;
end;

function page_held(p: page_t): boolean;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].page = p then
      return true;
    end;
  end;
  return false;
end;

function free_found(): boolean;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function first_free(): entry_t;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return e;
    end;
  end;
  return 0;
end;

function acks_pending(): boolean;
begin
  return exists i: shootdown_t do ack_pending[i] end;
end;

function first_ack(): shootdown_t;
begin
  for i: shootdown_t do
    if ack_pending[i] then
      return i;
    end;
  end;
  return 1;
end;

procedure clear_acks();
begin
  for i: shootdown_t do
    ack_pending[i] := false;
  end;
end;

function can_request(p: page_t): boolean;
var e: entry_t;
begin
  if acks_pending() then
    return false;
  end;
  if cache[p].valid then
    return !output.valid;
  end;
  if page_held(p) then
    e := find_page(p);
    return entries[e].state != DRAIN & entries[e].left < LIST_MAX;
  end;
  return free_found();
end;

procedure clear_output();
begin
  output.valid := false;
  undefine output.ok;
  undefine output.page;
  undefine output.epoch;
  undefine output.made;
  undefine output.entry;
  undefine output.last;
  undefine output.early;
end;

procedure sweep_cache();
begin
  for p: page_t do
    cache[p].valid := false;
    undefine cache[p].epoch;
  end;
end;

-- block rules

ruleset p: page_t do
  rule "request"
    can_request(p)
  ==>
  var e: entry_t;
  begin
    if cache[p].valid then
      output.valid := true;
      output.ok := true;
      output.page := p;
      output.epoch := cache[p].epoch;
      output.made := epoch;
      output.last := false;
      output.early := false;
    elsif page_held(p) then
      e := find_page(p);
      entries[e].left := entries[e].left + 1;
    else
      e := first_free();
      entries[e].state := SEND;
      entries[e].page := p;
      entries[e].retries := 0;
      entries[e].left := 1;
    end;
  end;
endruleset;

ruleset e: entry_t do
  rule "send MISS"
    (entries[e].state = SEND | entries[e].state = RETRY) & join = JOINED & room(to_agent)
  ==>
  var m: message_t;
  begin
    next_tag(e);
    undefine m;
    m.op := MISS;
    m.entry := e;
    m.tag := CURRENT;
    m.page := entries[e].page;
    send_to_agent(m);
    entries[e].state := WAIT;
  end;

  -- timers stop while the receive FIFO holds words
  rule "timeout"
    entries[e].state = WAIT & to_block.fifo = 0
  ==>
  begin
    retry_entry(e, true);
  end;

  rule "replay"
    entries[e].state = DRAIN & entries[e].left > 0 & !output.valid
  ==>
  begin
    entries[e].left := entries[e].left - 1;
    output.valid := true;
    output.ok := entries[e].ok;
    output.page := entries[e].page;
    if entries[e].ok then
      output.epoch := entries[e].epoch;
    end;
    output.made := epoch;
    output.entry := e;
    output.last := entries[e].left = 0;
    output.early := false;
  end;
endruleset;

rule "output accepted"
  output.valid
==>
begin
  if output.last & entries[output.entry].state = DRAIN then
    free_entry(output.entry);
  end;
  clear_output();
end;

-- the acknowledge waits in its flag while the receive path reads on, which
-- includes the block's order of reading nothing until the acknowledge is written
ruleset wild: boolean do
rule "receive"
  to_block.fifo > 0 & (!wild | is_wild(to_block.word[0]))
==>
var m: message_t;
var e: entry_t;
begin
  m := to_block.word[0];
  pop(to_block);
  to_block.fifo := to_block.fifo - 1;

  switch m.op
  case FILL, NACK:
    e := m.entry;
    -- only an entry in WAIT takes an answer, and only one with its own tag
    if join = JOINED & m.tag = CURRENT & entries[e].state = DRAIN & entries[e].ok then
      error "second answer to one attempt";
    end;
    if join = JOINED & (m.tag = CURRENT | wild) & entries[e].state = WAIT then
      assert m.page = entries[e].page "entry completed with another page's answer";
      if m.op = NACK | m.epoch != epoch then
        retry_entry(e, true);
      else
        cache[m.page].valid := true;
        cache[m.page].epoch := m.epoch;
        entries[e].state := DRAIN;
        entries[e].ok := true;
        entries[e].epoch := m.epoch;
      end;
    end;

  case SHOOTDOWN:
    epoch := m.epoch;
    for p: page_t do
      if m.all | m.page = p then
        cache[p].valid := false;
        undefine cache[p].epoch;
      end;
    end;
    for i: entry_t do
      if entries[i].state != FREE then
        if m.all | entries[i].page = m.page then
          recall_entry(i);
        end;
      end;
    end;
    ack_pending[m.epoch] := true;

  -- a second reset before JOIN_ACK leaves one JOIN_ACK over, which is dropped
  case JOIN_ACK:
    if join = JOIN_WAIT & (!JOIN_NUMBERED | m.join = join_number) then
      epoch := m.epoch;
      join := JOINED;
    end;

  else
    error "unexpected message at the block";
  end;
end;
endruleset;

-- no translation made before the shootdown may be left in the output stage
rule "send SHOOTDOWN_ACK"
  acks_pending() & room(to_agent) & !(output.valid & output.made < first_ack())
==>
var m: message_t;
begin
  undefine m;
  m.op := SHOOTDOWN_ACK;
  m.epoch := first_ack();
  send_to_agent(m);
  ack_pending[first_ack()] := false;
end;

rule "send JOIN"
  join = SWEEP & room(to_agent) & !(JOIN_AFTER_DRAIN & output.valid & output.early)
==>
var m: message_t;
begin
  undefine m;
  join_number := (join_number + 1) % JOINS;
  m.op := JOIN;
  m.join := join_number;
  send_to_agent(m);
  join := JOIN_WAIT;
end;

rule "rst_core_n"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for e: entry_t do
    free_entry(e);
  end;
  restart_tags();
  sweep_cache();
  clear_output();
  epoch := 0;
  clear_acks();
  flush_transmit(to_agent);
  flush_receive(to_block);
  join := SWEEP;
end;

rule "rst_fab_n"
  resets < RESETS
==>
begin
  resets := resets + 1;
  sweep_cache();
  for e: entry_t do
    recall_entry(e);
  end;
  if output.valid then
    output.early := true;
  end;
  flush_transmit(to_agent);
  flush_receive(to_block);
  join := SWEEP;
end;

-- crossings

rule "word leaves transmit FIFO"
  to_agent.fifo > 0
==>
begin
  to_agent.fifo := to_agent.fifo - 1;
end;

rule "word enters receive FIFO"
  to_block.fifo < to_block.count
==>
begin
  to_block.fifo := to_block.fifo + 1;
end;

-- agent

function agent_can_take(): boolean;
begin
  if to_agent.count - to_agent.fifo = 0 then
    return false;
  end;
  if to_agent.word[0].op = SHOOTDOWN_ACK then
    return true;
  end;
  return room(to_block);
end;

ruleset nack: boolean do
  rule "agent takes message"
    agent_can_take() & (!nack | to_agent.word[0].op = MISS)
  ==>
  var m: message_t;
  var a: message_t;
  begin
    m := to_agent.word[0];
    pop(to_agent);
    undefine a;

    switch m.op
    case MISS:
      a.entry := m.entry;
      a.tag := m.tag;
      a.epoch := agent_epoch;
      a.page := m.page;
      if nack then
        a.op := NACK;
      else
        a.op := FILL;
      end;
      push(to_block, a);

    case SHOOTDOWN_ACK:
      assert m.epoch >= 1 & m.epoch <= agent_epoch "acknowledge of a shootdown never sent";
      sent[m.epoch].acked := true;

    case JOIN:
      if JOIN_ACKNOWLEDGES then
        for i: shootdown_t do
          if i <= agent_epoch then
            sent[i].acked := true;
          end;
        end;
      end;
      a.op := JOIN_ACK;
      a.epoch := agent_epoch;
      a.join := m.join;
      push(to_block, a);

    else
      error "unexpected message at the agent";
    end;
  end;
endruleset;

ruleset p: page_t; all: boolean do
  rule "agent sends SHOOTDOWN"
    agent_epoch < SHOOTDOWNS & room(to_block) & (!all | p = 0)
  ==>
  var m: message_t;
  begin
    agent_epoch := agent_epoch + 1;
    sent[agent_epoch].all := all;
    sent[agent_epoch].page := p;
    sent[agent_epoch].acked := false;
    undefine m;
    m.op := SHOOTDOWN;
    m.epoch := agent_epoch;
    m.all := all;
    if !all then
      m.page := p;
    end;
    push(to_block, m);
  end;
endruleset;

startstate
begin
  for e: entry_t do
    free_entry(e);
  end;
  sweep_cache();
  clear_output();
  epoch := 0;
  join := JOINED;
  join_number := 0;
  resets := 0;
  clear_acks();
  undefine to_agent;
  to_agent.count := 0;
  to_agent.fifo := 0;
  undefine to_block;
  to_block.count := 0;
  to_block.fifo := 0;
  agent_epoch := 0;
  undefine sent;
end;

-- checks

invariant "no shot-down page cached or delivered"
  forall p: page_t do
    cache[p].valid -> !revoked(p, cache[p].epoch)
  end
  & (output.valid & output.ok -> !revoked(output.page, output.epoch))
  & forall e: entry_t do
    (entries[e].state = DRAIN & entries[e].ok) -> !revoked(entries[e].page, entries[e].epoch)
  end;

liveness "every entry freed and every shootdown acknowledged"
  !CHECK_LIVENESS
  | forall e: entry_t do entries[e].state = FREE end
    & !output.valid
    & join = JOINED
    & forall i: shootdown_t do i <= agent_epoch -> sent[i].acked end;
