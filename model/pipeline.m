const
  LANES: 2;
  BANKS: 2;
  PAGES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  INTAKE: 2;
  OUTPUT_DEPTH: 2;
  PARK_DEPTH: 2;
  SEQUENCE_MAX: 10;

  -- with one bank, either lane may win the bank when both wait
  LANE_ORDER_CHOICE: true;

  -- fixes, each can be turned off to show its counterexample
  CLEAR_ALLOCATED_MATCH: true;
  KEEP_EMPTY_DRAIN: true;
  PARK_QUEUE: true;
  FREE_AFTER_EVERY_REPLAY: true;
  MATCH_BEFORE_HIT: true;

type
  lane_t: 0..LANES-1;
  page_t: 0..PAGES-1;
  entry_t: 0..ENTRIES-1;
  sequence_t: 0..SEQUENCE_MAX;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  intake_t: 0..INTAKE-1;
  intake_count_t: 0..INTAKE;
  output_t: 0..OUTPUT_DEPTH-1;
  output_count_t: 0..OUTPUT_DEPTH;
  park_t: 0..PARK_DEPTH-1;
  park_count_t: 0..PARK_DEPTH;
  epoch_t: 0..1;

  state_t: enum { FREE, WAIT, RETRY, DRAIN };

  -- sequence: requests of the same port and page accepted earlier and not yet out
  request_t: record
    lane: lane_t;
    page: page_t;
    sequence: sequence_t;
  end;

  translation_t: record
    request: request_t;
    page: page_t;
    epoch: epoch_t;
  end;

  lookup_t: record
    valid: boolean;
    request: request_t;
    hit: boolean;
    epoch: epoch_t;
    match: array [entry_t] of boolean;
  end;

  entry_record_t: record
    state: state_t;
    key: page_t;
    list: array [slot_t] of request_t;
    count: slot_count_t;
    epoch: epoch_t;
  end;

  park_record_t: record
    entry: entry_t;
    request: request_t;
  end;

  replay_t: record
    valid: boolean;
    translation: translation_t;
    entry: entry_t;
    last: boolean;
  end;

  line_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

var
  intake: array [lane_t] of record
    word: array [intake_t] of request_t;
    count: intake_count_t;
    issued: intake_count_t;
  end;
  blocked: array [lane_t] of boolean;
  blocked_on: array [lane_t] of entry_t;

  ra: array [lane_t] of lookup_t;
  tc: array [lane_t] of lookup_t;
  st: array [lane_t] of record
    valid: boolean;
    translation: translation_t;
  end;

  entries: array [entry_t] of entry_record_t;
  allocated: array [entry_t] of boolean;
  park: record
    word: array [park_t] of park_record_t;
    count: park_count_t;
  end;
  replay: array [lane_t] of replay_t;
  output: array [lane_t] of record
    word: array [output_t] of translation_t;
    count: output_count_t;
  end;
  cache: array [page_t] of line_t;

  epoch: epoch_t;
  shootdown_all: boolean;
  shootdown_page: page_t;
  ack_pending: boolean;
  acked: boolean;
  draining: boolean;

-- helpers

function bank(p: page_t): 0..BANKS-1;
begin
  return p % BANKS;
end;

function covered(p: page_t): boolean;
begin
  return epoch > 0 & (shootdown_all | shootdown_page = p);
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function used_slots(): 0..SLOTS+PARK_DEPTH;
var n: 0..SLOTS+PARK_DEPTH;
begin
  n := park.count;
  for e: entry_t do
    n := n + entries[e].count;
  end;
  return n;
end;

function queued_parks(e: entry_t): park_count_t;
var n: park_count_t;
begin
  n := 0;
  for i: park_t do
    if i < park.count then
      if park.word[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function lookups(): 0..2*LANES;
var n: 0..2*LANES;
begin
  n := 0;
  for l: lane_t do
    if ra[l].valid then n := n + 1; end;
    if tc[l].valid then n := n + 1; end;
  end;
  return n;
end;

function port_claims(l: lane_t): 0..OUTPUT_DEPTH+3;
var n: 0..OUTPUT_DEPTH+3;
begin
  n := output[l].count;
  if ra[l].valid then n := n + 1; end;
  if tc[l].valid then n := n + 1; end;
  if st[l].valid then n := n + 1; end;
  return n;
end;

procedure clear_lookup(var k: lookup_t);
begin
  k.valid := false;
  undefine k.request;
  undefine k.hit;
  undefine k.epoch;
  undefine k.match;
end;

procedure clear_replay(var r: replay_t);
begin
  r.valid := false;
  undefine r.translation;
  undefine r.entry;
  undefine r.last;
end;

procedure clear_st(l: lane_t);
begin
  st[l].valid := false;
  undefine st[l].translation;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].epoch;
  for l: lane_t do
    if blocked[l] & blocked_on[l] = e then
      blocked[l] := false;
      undefine blocked_on[l];
    end;
  end;
end;

procedure drop_intake_head(l: lane_t);
begin
  for i: intake_t do
    if i < intake[l].count - 1 then
      intake[l].word[i] := intake[l].word[i + 1];
    end;
  end;
  intake[l].count := intake[l].count - 1;
  undefine intake[l].word[intake[l].count];
  intake[l].issued := intake[l].issued - 1;
end;

procedure park_request(e: entry_t; r: request_t);
begin
  assert park.count < PARK_DEPTH "park queue overflow";
  park.word[park.count].entry := e;
  park.word[park.count].request := r;
  park.count := park.count + 1;
end;

procedure land_park();
var e: entry_t;
begin
  if park.count > 0 then
    e := park.word[0].entry;
    assert entries[e].count < SLOTS "pending list overflow";
    entries[e].list[entries[e].count] := park.word[0].request;
    entries[e].count := entries[e].count + 1;
    for i: park_t do
      if i < park.count - 1 then
        park.word[i] := park.word[i + 1];
      end;
    end;
    park.count := park.count - 1;
    undefine park.word[park.count];
  end;
end;

-- a request leaves: it must be the oldest of its port and page
procedure advance_request(var r: request_t; l: lane_t; p: page_t);
begin
  if r.lane = l & r.page = p then
    assert r.sequence > 0 "request left ahead of an older one of its port and page";
    r.sequence := r.sequence - 1;
  end;
end;

procedure advance(l: lane_t; p: page_t);
begin
  for i: intake_t do
    if i < intake[l].count then advance_request(intake[l].word[i], l, p); end;
  end;
  for k: lane_t do
    if ra[k].valid then advance_request(ra[k].request, l, p); end;
    if tc[k].valid then advance_request(tc[k].request, l, p); end;
    if st[k].valid then advance_request(st[k].translation.request, l, p); end;
    if replay[k].valid then advance_request(replay[k].translation.request, l, p); end;
    for i: output_t do
      if i < output[k].count then advance_request(output[k].word[i].request, l, p); end;
    end;
  end;
  for e: entry_t do
    for i: slot_t do
      if i < entries[e].count then advance_request(entries[e].list[i], l, p); end;
    end;
  end;
  for i: park_t do
    if i < park.count then advance_request(park.word[i].request, l, p); end;
  end;
end;

function same_request(r: request_t; l: lane_t; p: page_t): 0..1;
begin
  if r.lane = l & r.page = p then
    return 1;
  end;
  return 0;
end;

function in_flight(l: lane_t; p: page_t): sequence_t;
var n: 0..SEQUENCE_MAX+1;
begin
  n := 0;
  for i: intake_t do
    if i < intake[l].count then n := n + same_request(intake[l].word[i], l, p); end;
  end;
  if st[l].valid then n := n + same_request(st[l].translation.request, l, p); end;
  if replay[l].valid then n := n + same_request(replay[l].translation.request, l, p); end;
  for i: output_t do
    if i < output[l].count then n := n + same_request(output[l].word[i].request, l, p); end;
  end;
  for e: entry_t do
    for i: slot_t do
      if i < entries[e].count then n := n + same_request(entries[e].list[i], l, p); end;
    end;
  end;
  for i: park_t do
    if i < park.count then n := n + same_request(park.word[i].request, l, p); end;
  end;
  assert n <= SEQUENCE_MAX "sequence range too small";
  return n;
end;

procedure push_output(l: lane_t; t: translation_t);
begin
  assert output[l].count < OUTPUT_DEPTH "output buffer overflow";
  output[l].word[output[l].count] := t;
  output[l].count := output[l].count + 1;
end;

function stale_translation(t: translation_t): boolean;
begin
  return covered(t.page) & t.epoch < epoch;
end;

function old_translations(): boolean;
begin
  for l: lane_t do
    if tc[l].valid then
      if tc[l].hit & covered(tc[l].request.page) & tc[l].epoch < epoch then return true; end;
    end;
    if st[l].valid then
      if stale_translation(st[l].translation) then return true; end;
    end;
    if replay[l].valid then
      if stale_translation(replay[l].translation) then return true; end;
    end;
    for i: output_t do
      if i < output[l].count then
        if stale_translation(output[l].word[i]) then return true; end;
      end;
    end;
  end;
  return false;
end;

function same_page_entry(p: page_t): boolean;
begin
  return exists e: entry_t do entries[e].state != FREE & entries[e].key = p end;
end;

function quiet(): boolean;
begin
  return forall l: lane_t do
      intake[l].count = 0 & !st[l].valid & !replay[l].valid & output[l].count = 0
    end
    & forall e: entry_t do entries[e].state = FREE end
    & !ack_pending;
end;

-- the drain schedule: no requests, both ports ready, fills and resends as soon as possible
function drain_fabric(): 0..2*ENTRIES+1;
begin
  for e: entry_t do
    if entries[e].state = WAIT then
      return 1 + e;
    end;
  end;
  for e: entry_t do
    if entries[e].state = RETRY then
      return ENTRIES + 1 + e;
    end;
  end;
  return 0;
end;

-- from any state the drain schedule must reach an empty block; stuck on the way is a deadlock
rule "start drain"
  !draining
==>
begin
  draining := true;
end;

-- one clock edge

-- one request a cycle on either lane, which the intake still lets both lanes issue together
-- accept: 0 none, 1 + page on lane 0, PAGES + 1 + page on lane 1
-- fabric: 0 none, 1 + entry a fill, ENTRIES + 1 + entry a resend after RETRY, 2 ENTRIES + 1 a shootdown of all pages
ruleset accept: 0..2*PAGES; ready0: boolean; ready1: boolean;
        fabric: 0..2*ENTRIES+1; first: lane_t do
rule "clock"
  (fabric = 0 | (fabric <= ENTRIES & entries[fabric-1].state = WAIT)
              | (fabric > ENTRIES & fabric <= 2*ENTRIES & entries[fabric-ENTRIES-1].state = RETRY)
              | (fabric = 2*ENTRIES+1 & epoch = 0))
  & (accept = 0 | accept > PAGES | intake[0].count < INTAKE)
  & (accept <= PAGES | intake[1].count < INTAKE)
  & (first = 0 | (BANKS = 1 & LANE_ORDER_CHOICE))
  & (!draining | (accept = 0 & ready0 & ready1 & fabric = drain_fabric() & first = 0))
==>
var
  old_entries: array [entry_t] of entry_record_t;
  old_allocated: array [entry_t] of boolean;
  old_cache: array [page_t] of line_t;
  t: translation_t;
  r: request_t;
  matched: array [entry_t] of boolean;
  hit_entry: entry_t;
  found: boolean;
  e: entry_t;
  parks: 0..LANES;
  bank_busy: array [0..BANKS-1] of boolean;
  lane: lane_t;
  ready: array [lane_t] of boolean;
  page: page_t;
  last: boolean;
  fill: 0..2*ENTRIES;
  shootdown: 0..1;
  accept0: 0..PAGES;
  accept1: 0..PAGES;
begin
  fill := 0;
  shootdown := 0;
  if fabric = 2*ENTRIES+1 then
    shootdown := 1;
  else
    fill := fabric;
  end;
  accept0 := 0;
  accept1 := 0;
  if accept > PAGES then
    accept1 := accept - PAGES;
  else
    accept0 := accept;
  end;

  old_entries := entries;
  old_allocated := allocated;
  old_cache := cache;
  ready[0] := ready0;
  ready[1] := ready1;
  for i: entry_t do
    allocated[i] := false;
  end;

  -- translated ports
  for l: lane_t do
    if ready[l] & output[l].count > 0 then
      t := output[l].word[0];
      assert t.request.sequence = 0 "request left ahead of an older one of its port and page";
      assert t.page = t.request.page "request left with another page's translation";
      assert !(acked & stale_translation(t)) "translation made before a shootdown left after its acknowledge";
      for i: output_t do
        if i < output[l].count - 1 then
          output[l].word[i] := output[l].word[i + 1];
        end;
      end;
      output[l].count := output[l].count - 1;
      undefine output[l].word[output[l].count];
      advance(l, t.request.page);
    end;
  end;

  -- replays win the merge
  for l: lane_t do
    if replay[l].valid & port_claims(l) < OUTPUT_DEPTH then
      push_output(l, replay[l].translation);
      e := replay[l].entry;
      last := replay[l].last;
      clear_replay(replay[l]);
      -- the last replay built can pass an earlier one held at the other port
      if FREE_AFTER_EVERY_REPLAY then
        last := entries[e].count = 0 & queued_parks(e) = 0
                & !exists k: lane_t do replay[k].valid & replay[k].entry = e end;
      end;
      if last & entries[e].state = DRAIN then
        free_entry(e);
      end;
    end;
  end;

  for l: lane_t do
    if st[l].valid then
      push_output(l, st[l].translation);
      clear_st(l);
    end;
  end;

  -- DC: decision
  parks := 0;
  for l: lane_t do
    if tc[l].valid then
      r := tc[l].request;
      for i: entry_t do
        matched[i] := tc[l].match[i];
        if CLEAR_ALLOCATED_MATCH & old_allocated[i] then
          matched[i] := false;
        end;
        if old_allocated[i] & old_entries[i].key = r.page then
          matched[i] := true;
        end;
        if old_entries[i].state = FREE then
          matched[i] := false;
        end;
      end;
      found := false;
      for i: entry_t do
        if matched[i] & !found then
          found := true;
          hit_entry := i;
        end;
      end;

      if found & old_entries[hit_entry].state = DRAIN then
        -- cancel with the younger requests of the lane, reissue once the entry is free
        clear_lookup(tc[l]);
        clear_lookup(ra[l]);
        intake[l].issued := 0;
        blocked[l] := true;
        blocked_on[l] := hit_entry;
      -- a hit read before a sweep must not pass the list of its page
      elsif tc[l].hit & !(MATCH_BEFORE_HIT & found) then
        st[l].valid := true;
        st[l].translation.request := r;
        st[l].translation.page := r.page;
        st[l].translation.epoch := tc[l].epoch;
        drop_intake_head(l);
        clear_lookup(tc[l]);
      else
        if found then
          e := hit_entry;
        else
          assert exists i: entry_t do entries[i].state = FREE end "no free entry for a miss";
          for i: entry_t do
            if entries[ENTRIES-1-i].state = FREE then
              e := ENTRIES-1-i;
            end;
          end;
          entries[e].state := WAIT;
          entries[e].key := r.page;
          entries[e].count := 0;
          undefine entries[e].list;
          allocated[e] := true;
        end;
        if PARK_QUEUE then
          park_request(e, r);
        else
          assert parks = 0 "two parks in one cycle on one link macro";
          assert entries[e].count < SLOTS "pending list overflow";
          entries[e].list[entries[e].count] := r;
          entries[e].count := entries[e].count + 1;
        end;
        parks := parks + 1;
        drop_intake_head(l);
        clear_lookup(tc[l]);
      end;
    end;
  end;

  -- a cancel in the cycle that frees its entry must not wait for a later free
  for l: lane_t do
    if blocked[l] then
      if entries[blocked_on[l]].state = FREE then
        blocked[l] := false;
        undefine blocked_on[l];
      end;
    end;
  end;

  -- TC: tag compare on the macro outputs and match against the table at E2
  for l: lane_t do
    if ra[l].valid then
      tc[l] := ra[l];
      tc[l].hit := old_cache[ra[l].request.page].valid;
      if tc[l].hit then
        tc[l].epoch := old_cache[ra[l].request.page].epoch;
      end;
      for i: entry_t do
        tc[l].match[i] := old_entries[i].key = ra[l].request.page;
      end;
      clear_lookup(ra[l]);
    end;
  end;

  -- pending lists: one park and one replay per cycle
  if PARK_QUEUE then
    land_park();
  end;

  found := false;
  for i: entry_t do
    if !found & entries[i].state = DRAIN & entries[i].count > 0 then
      lane := entries[i].list[0].lane;
      if !replay[lane].valid then
        found := true;
        replay[lane].valid := true;
        replay[lane].translation.request := entries[i].list[0];
        replay[lane].translation.page := entries[i].key;
        replay[lane].translation.epoch := entries[i].epoch;
        replay[lane].entry := i;
        for s: slot_t do
          if s < entries[i].count - 1 then
            entries[i].list[s] := entries[i].list[s + 1];
          end;
        end;
        entries[i].count := entries[i].count - 1;
        undefine entries[i].list[entries[i].count];
        replay[lane].last := entries[i].count = 0 & queued_parks(i) = 0;
      end;
    end;
  end;

  -- fabric side: fill, resend, shootdown
  for b: 0..BANKS-1 do
    bank_busy[b] := false;
  end;
  if fill > 0 & fill <= ENTRIES then
    e := fill - 1;
    entries[e].state := DRAIN;
    entries[e].epoch := epoch;
    cache[entries[e].key].valid := true;
    cache[entries[e].key].epoch := epoch;
    bank_busy[bank(entries[e].key)] := true;
  elsif fill > ENTRIES then
    entries[fill - ENTRIES - 1].state := WAIT;
  end;

  if shootdown > 0 then
    epoch := 1;
    shootdown_all := true;
    ack_pending := true;
    for p: page_t do
      if covered(p) then
        cache[p].valid := false;
        undefine cache[p].epoch;
      end;
    end;
    for i: entry_t do
      if entries[i].state != FREE & covered(entries[i].key) then
        if entries[i].state = WAIT then
          entries[i].state := RETRY;
        elsif entries[i].state = DRAIN then
          if !(KEEP_EMPTY_DRAIN & entries[i].count = 0 & queued_parks(i) = 0) then
            entries[i].state := RETRY;
            undefine entries[i].epoch;
          end;
        end;
      end;
    end;
  elsif ack_pending & !old_translations() then
    ack_pending := false;
    acked := true;
  end;

  -- I1: issue with credits for the output buffer, an entry, a slot and a park place
  for n: lane_t do
    if BANKS = 1 then
      lane := (first + n) % LANES;
    else
      lane := n;
    end;
    if !blocked[lane] & intake[lane].issued < intake[lane].count & shootdown = 0 then
      page := intake[lane].word[intake[lane].issued].page;
      if !bank_busy[bank(page)]
         & lookups() < free_entries()
         & lookups() + used_slots() < SLOTS
         & (!PARK_QUEUE | lookups() + park.count < PARK_DEPTH)
         & port_claims(lane) < OUTPUT_DEPTH then
        ra[lane].valid := true;
        ra[lane].request := intake[lane].word[intake[lane].issued];
        intake[lane].issued := intake[lane].issued + 1;
        bank_busy[bank(page)] := true;
      end;
    end;
  end;

  -- request ports
  for l: lane_t do
    if (l = 0 & accept0 > 0) | (l = 1 & accept1 > 0) then
      if l = 0 then
        page := accept0 - 1;
      else
        page := accept1 - 1;
      end;
      r.lane := l;
      r.page := page;
      r.sequence := in_flight(l, page);
      intake[l].word[intake[l].count] := r;
      intake[l].count := intake[l].count + 1;
    end;
  end;

  if draining & quiet() then
    draining := false;
  end;
end;
endruleset;

startstate
begin
  for l: lane_t do
    undefine intake[l].word;
    intake[l].count := 0;
    intake[l].issued := 0;
    blocked[l] := false;
    undefine blocked_on[l];
    clear_lookup(ra[l]);
    clear_lookup(tc[l]);
    clear_st(l);
    clear_replay(replay[l]);
    undefine output[l].word;
    output[l].count := 0;
  end;
  for e: entry_t do
    entries[e].state := FREE;
    entries[e].key := 0;
    undefine entries[e].list;
    entries[e].count := 0;
    undefine entries[e].epoch;
    allocated[e] := false;
  end;
  undefine park.word;
  park.count := 0;
  for p: page_t do
    cache[p].valid := false;
    undefine cache[p].epoch;
  end;
  epoch := 0;
  undefine shootdown_all;
  undefine shootdown_page;
  ack_pending := false;
  acked := false;
  draining := false;
end;
