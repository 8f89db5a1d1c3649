const
  QUADRANTS: 2;
  WAYS: 2;
  BLOCKS: 3;
  WORDS: 2;
  CHANNELS: 2;
  QUEUE_DEPTH: 2;
  REQUEST_DEPTH: 2 * QUEUE_DEPTH;
  LATENCY_MAX: 1;
  PIN_QUEUED_BLOCKS: true;
  -- stamps keep the group of STAMP_GROUP sequence numbers, counted modulo STAMP_GROUPS
  STAMP_GROUP: 2;
  STAMP_GROUPS: 3;
  PIN_ISSUE_GROUP: true;
  UNPIN_WHEN_EMPTY: true;
  FLUSH_WAITS_FOR_QUEUE: true;
  PRESENT_AFTER_LAST_WORD: true;

type
  quadrant_id: 0..QUADRANTS-1;
  way_id: 0..WAYS-1;
  block_id: 0..BLOCKS-1;
  block_choice: 0..BLOCKS;
  word_id: 0..WORDS-1;
  channel_id: 0..CHANNELS-1;
  queue_index: 0..QUEUE_DEPTH-1;
  request_index: 0..REQUEST_DEPTH-1;
  stamp_age: 0..STAMP_GROUPS-1;
  issue_phase: 0..STAMP_GROUP-1;

  tag_state: enum { INVALID, PENDING, PRESENT };

  -- checker only: which block and which frame a data word came from
  label: record
    block: block_id;
    current: boolean;
  end;

  part: record
    used: boolean;
    block: block_id;
    way: way_id;
  end;

  sample: record
    part: array[quadrant_id] of part;
    current: boolean;
    parity: boolean;
  end;

  request: record
    quadrant: quadrant_id;
    way: way_id;
    data: label;
  end;

  slot: record
    full: boolean;
    quadrant: quadrant_id;
    way: way_id;
    data: label;
  end;

var
  -- tag arrays, one set per quadrant
  tag: array[quadrant_id] of array[way_id] of record
    state: tag_state;
    block: block_id;
  end;
  pin: array[quadrant_id] of array[way_id] of 0..QUEUE_DEPTH;

  -- Stamp of the last user of each way, kept as its age in groups behind the group of the
  -- issue count, so that equal histories give equal states. The retire count is the issue
  -- count less the queued samples.
  age: array[quadrant_id] of array[way_id] of stamp_age;
  phase: issue_phase;

  -- data banks, word k of every block in bank k
  bank: array[quadrant_id] of array[way_id] of array[word_id] of label;

  -- sample held at the tag check while it stalls the geometry
  held: record
    full: boolean;
    sample: sample;
  end;

  queue: record
    count: 0..QUEUE_DEPTH;
    entry: array[queue_index] of sample;
  end;

  -- refill path
  channel: array[channel_id] of record
    count: 0..REQUEST_DEPTH;
    pending: array[request_index] of request;
    wait: 0..LATENCY_MAX;
    burst: word_id;
  end;
  refill: array[channel_id] of array[word_id] of slot;

  flush_pending: boolean;

  -- checker only
  next_parity: boolean;

-- helpers

function channel_of(q: quadrant_id; b: block_id): channel_id;
begin
  return (q + b) % CHANNELS;
end;

function touches(o0: block_choice; o1: block_choice): boolean;
begin
  return o0 != BLOCKS | o1 != BLOCKS;
end;

function hit_way(q: quadrant_id; b: block_id): way_id;
var found: way_id;
begin
  undefine found;
  for w: way_id do
    if tag[q][w].state != INVALID & tag[q][w].block = b then
      if !isundefined(found) then
        error "block held in two ways";
      end;
      found := w;
    end;
  end;
  return found;
end;

function is_hit(q: quadrant_id; b: block_id): boolean;
begin
  return exists w: way_id do tag[q][w].state != INVALID & tag[q][w].block = b end;
end;

-- groups between the retire count and the issue count
function retire_age(count: 0..QUEUE_DEPTH; p: issue_phase): 0..QUEUE_DEPTH;
begin
  return (count + STAMP_GROUP - 1 - p) / STAMP_GROUP;
end;

-- the stamp rule of the RTL: a valid way whose stamp lies between the retire and the issue
-- group, both included, is pinned while some sample is queued
function stamp_pinned(state: tag_state; a: stamp_age; count: 0..QUEUE_DEPTH; p: issue_phase): boolean;
begin
  if state = INVALID | count = 0 & UNPIN_WHEN_EMPTY then
    return false;
  end;
  return a <= retire_age(count, p) & (PIN_ISSUE_GROUP | a > 0);
end;

function can_replace(q: quadrant_id; w: way_id): boolean;
begin
  if !PIN_QUEUED_BLOCKS then
    return true;
  end;
  if tag[q][w].state = INVALID then
    return true;
  end;
  return !stamp_pinned(tag[q][w].state, age[q][w], queue.count, phase);
end;

function queued_users(q: quadrant_id; w: way_id): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index do
    if i < queue.count & queue.entry[i].part[q].used & queue.entry[i].part[q].way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

function refill_idle(): boolean;
begin
  return forall c: channel_id do
           channel[c].count = 0
           & forall k: word_id do !refill[c][k].full end
         end;
end;

function head_ready(): boolean;
begin
  return queue.count > 0
       & forall q: quadrant_id do
           !queue.entry[0].part[q].used
           | tag[q][queue.entry[0].part[q].way].state = PRESENT
         end;
end;

-- one victim choice per quadrant is legal: a hit takes way 0 only, a miss
-- takes any replaceable way, and a miss with none stalls on way 0 only
function victim_legal(q: quadrant_id; b: block_choice; w: way_id): boolean;
begin
  if b = BLOCKS | is_hit(q, b) then
    return w = 0;
  end;
  if exists other: way_id do can_replace(q, other) end then
    return can_replace(q, w);
  end;
  return w = 0;
end;

procedure add_request(c: channel_id; q: quadrant_id; w: way_id; b: block_id);
begin
  if channel[c].count = REQUEST_DEPTH then
    error "refill request queue overrun";
  end;
  channel[c].pending[channel[c].count].quadrant := q;
  channel[c].pending[channel[c].count].way := w;
  channel[c].pending[channel[c].count].data.block := b;
  channel[c].pending[channel[c].count].data.current := true;
  if channel[c].count = 0 then
    channel[c].wait := 0;
  end;
  channel[c].count := channel[c].count + 1;
end;

procedure pop_request(c: channel_id);
begin
  for i: request_index do
    if i < REQUEST_DEPTH - 1 then
      channel[c].pending[i] := channel[c].pending[i + 1];
    end;
  end;
  undefine channel[c].pending[REQUEST_DEPTH - 1];
  channel[c].count := channel[c].count - 1;
  if channel[c].count > 0 then
    channel[c].wait := 0;
  end;
end;

procedure deliver(c: channel_id; k: word_id);
begin
  if refill[c][k].full then
    error "refill word lost";
  end;
  refill[c][k].full := true;
  refill[c][k].quadrant := channel[c].pending[0].quadrant;
  refill[c][k].way := channel[c].pending[0].way;
  refill[c][k].data := channel[c].pending[0].data;
end;

procedure write_bank(c: channel_id; k: word_id);
var q: quadrant_id;
    w: way_id;
begin
  q := refill[c][k].quadrant;
  w := refill[c][k].way;
  bank[q][w][k] := refill[c][k].data;
  if k = (PRESENT_AFTER_LAST_WORD ? WORDS - 1 : 0) then
    if tag[q][w].state != PENDING then
      error "refill completes a way that is not waiting";
    end;
    tag[q][w].state := PRESENT;
  end;
  refill[c][k].full := false;
  undefine refill[c][k].quadrant;
  undefine refill[c][k].way;
  undefine refill[c][k].data;
end;

procedure check_data(var s: sample);
begin
  for q: quadrant_id do
    if s.part[q].used then
      for k: word_id do
        assert !isundefined(bank[q][s.part[q].way][k].block)
          "sample reads a word never refilled";
        assert bank[q][s.part[q].way][k].block = s.part[q].block
          "sample reads another block";
        assert bank[q][s.part[q].way][k].current = s.current
          "sample reads another frame";
      end;
    end;
  end;
end;

procedure flush();
begin
  for q: quadrant_id do
    for w: way_id do
      assert pin[q][w] = 0 "flush with a pinned way";
      tag[q][w].state := INVALID;
      undefine tag[q][w].block;
      undefine age[q][w];
    end;
  end;
  undefine bank;
  phase := 0;

  -- anything still in flight now belongs to the old frame
  for c: channel_id do
    for i: request_index do
      if i < channel[c].count then
        channel[c].pending[i].data.current := false;
      end;
    end;
    for k: word_id do
      if refill[c][k].full then
        refill[c][k].data.current := false;
      end;
    end;
  end;
  for i: queue_index do
    if i < queue.count then
      queue.entry[i].current := false;
    end;
  end;
  flush_pending := false;
end;

startstate "reset"
begin
  for q: quadrant_id do
    for w: way_id do
      tag[q][w].state := INVALID;
      undefine tag[q][w].block;
      pin[q][w] := 0;
      undefine age[q][w];
    end;
  end;
  phase := 0;
  undefine bank;
  held.full := false;
  undefine held.sample;
  queue.count := 0;
  undefine queue.entry;
  for c: channel_id do
    channel[c].count := 0;
    undefine channel[c].pending;
    undefine channel[c].wait;
    undefine channel[c].burst;
    for k: word_id do
      refill[c][k].full := false;
      undefine refill[c][k].quadrant;
      undefine refill[c][k].way;
      undefine refill[c][k].data;
    end;
  end;
  flush_pending := false;
  next_parity := false;
end;

-- one clk_mem cycle: every decision reads the registers as they were at
-- the start of the cycle, and the updates land at its end

ruleset offer0: block_choice; offer1: block_choice;
        victim0: way_id; victim1: way_id;
        start0: boolean; start1: boolean;
        boundary: boolean do
rule "cycle"
  (!touches(offer0, offer1) | !held.full & !flush_pending)
  & (!boundary | !flush_pending)
  & (!start0 | channel[0].count > 0 & isundefined(channel[0].burst))
  & (!start1 | channel[1].count > 0 & isundefined(channel[1].burst))
  & (channel[0].count = 0 | !isundefined(channel[0].burst)
     | channel[0].wait < LATENCY_MAX | start0)
  & (channel[1].count = 0 | !isundefined(channel[1].burst)
     | channel[1].wait < LATENCY_MAX | start1)
  & (held.full
     | victim_legal(0, offer0, victim0) & victim_legal(1, offer1, victim1))
  & (!held.full
     | victim_legal(0, held.sample.part[0].used ? held.sample.part[0].block : BLOCKS, victim0)
     & victim_legal(1, held.sample.part[1].used ? held.sample.part[1].block : BLOCKS, victim1))
==>
var
  start_tag: array[quadrant_id] of array[way_id] of record
    state: tag_state;
    block: block_id;
  end;
  start_pin: array[quadrant_id] of array[way_id] of 0..QUEUE_DEPTH;
  start_age: array[quadrant_id] of array[way_id] of stamp_age;
  start_phase: issue_phase;
  start_count: 0..QUEUE_DEPTH;
  start_refill_idle: boolean;
  leaving: boolean;
  has_sample: boolean;
  accept: boolean;
  incoming: sample;
  victim: array[quadrant_id] of way_id;
  miss: array[quadrant_id] of boolean;
  c: channel_id;
begin
  start_tag := tag;
  start_pin := pin;
  start_age := age;
  start_phase := phase;
  start_count := queue.count;
  start_refill_idle := refill_idle();
  victim[0] := victim0;
  victim[1] := victim1;

  -- queue head leaves and reads its window
  leaving := head_ready();
  if leaving then
    check_data(queue.entry[0]);
    assert !queue.entry[0].parity "sample leaves out of order";
    for q: quadrant_id do
      if queue.entry[0].part[q].used then
        pin[q][queue.entry[0].part[q].way] := pin[q][queue.entry[0].part[q].way] - 1;
      end;
    end;
    for i: queue_index do
      if i < QUEUE_DEPTH - 1 then
        queue.entry[i] := queue.entry[i + 1];
      end;
    end;
    undefine queue.entry[QUEUE_DEPTH - 1];
    queue.count := queue.count - 1;

    -- parities are kept relative to the head so that they add no states
    for i: queue_index do
      if i < queue.count then
        queue.entry[i].parity := !queue.entry[i].parity;
      end;
    end;
    next_parity := !next_parity;
  end;

  -- write scheduler, channel 0 first on a shared bank
  for k: word_id do
    if refill[0][k].full & refill[1][k].full then
      cover "both channels write one bank" true;
    end;
    if refill[0][k].full then
      write_bank(0, k);
    elsif refill[1][k].full then
      write_bank(1, k);
    end;
  end;

  -- channels return one word a cycle and cannot be held
  for d: channel_id do
    if !isundefined(channel[d].burst) then
      deliver(d, channel[d].burst);
      if channel[d].burst = WORDS - 1 then
        undefine channel[d].burst;
        pop_request(d);
      else
        channel[d].burst := channel[d].burst + 1;
      end;
    elsif channel[d].count > 0 then
      if (d = 0 & start0) | (d = 1 & start1) then
        undefine channel[d].wait;
        deliver(d, 0);
        if WORDS = 1 then
          pop_request(d);
        else
          channel[d].burst := 1;
        end;
      else
        channel[d].wait := channel[d].wait + 1;
      end;
    end;
  end;

  -- tag check
  has_sample := true;
  if held.full then
    incoming := held.sample;
  elsif touches(offer0, offer1) then
    undefine incoming;
    for q: quadrant_id do
      incoming.part[q].used := (q = 0 & offer0 != BLOCKS) | (q = 1 & offer1 != BLOCKS);
    end;
    if offer0 != BLOCKS then
      incoming.part[0].block := offer0;
    end;
    if offer1 != BLOCKS then
      incoming.part[1].block := offer1;
    end;
  else
    has_sample := false;
  end;

  if has_sample then
    accept := start_count < QUEUE_DEPTH;
    cover "queue full stalls the tag check" !accept;
    for q: quadrant_id do
      miss[q] := false;
      if incoming.part[q].used then
        if exists w: way_id do
             start_tag[q][w].state != INVALID & start_tag[q][w].block = incoming.part[q].block
           end then
          incoming.part[q].way := hit_way(q, incoming.part[q].block);
          cover "hit on a block still in flight" start_tag[q][incoming.part[q].way].state = PENDING;
        elsif !PIN_QUEUED_BLOCKS | start_tag[q][victim[q]].state = INVALID
              | !stamp_pinned(start_tag[q][victim[q]].state, start_age[q][victim[q]], start_count, start_phase) then
          miss[q] := true;
          incoming.part[q].way := victim[q];
          cover "miss replaces a present block" start_tag[q][victim[q]].state = PRESENT;
        else
          cover "set with every way pinned stalls the tag check" true;
          cover "stamp pins a way that no queued sample names" start_pin[q][victim[q]] = 0;
          accept := false;
        end;
      end;
    end;

    if accept then
      cover "two misses of one sample go to one channel"
        miss[0] & miss[1]
        & channel_of(0, incoming.part[0].block) = channel_of(1, incoming.part[1].block);
      for q: quadrant_id do
        if miss[q] then
          tag[q][incoming.part[q].way].state := PENDING;
          tag[q][incoming.part[q].way].block := incoming.part[q].block;
          undefine bank[q][incoming.part[q].way];
          c := channel_of(q, incoming.part[q].block);
          add_request(c, q, incoming.part[q].way, incoming.part[q].block);
        end;
        if incoming.part[q].used then
          pin[q][incoming.part[q].way] := pin[q][incoming.part[q].way] + 1;
          age[q][incoming.part[q].way] := 0;
        end;
      end;

      -- the issue count moves on, and at a group boundary every stamp ages by one group
      if phase = STAMP_GROUP - 1 then
        phase := 0;
        for q: quadrant_id do
          for w: way_id do
            if !isundefined(age[q][w]) then
              age[q][w] := (age[q][w] + 1) % STAMP_GROUPS;
            end;
          end;
        end;
      else
        phase := phase + 1;
      end;
      incoming.current := true;
      incoming.parity := next_parity;
      next_parity := !next_parity;
      queue.entry[queue.count] := incoming;
      queue.count := queue.count + 1;
      held.full := false;
      undefine held.sample;
    else
      for q: quadrant_id do
        undefine incoming.part[q].way;
      end;
      held.full := true;
      held.sample := incoming;
    end;
  end;

  -- frame boundary flush
  cover "flush waits for queued samples" flush_pending & start_count > 0;
  if flush_pending & !held.full & start_refill_idle
   & (start_count = 0 | !FLUSH_WAITS_FOR_QUEUE) & !has_sample then
    flush();
  end;
  if boundary then
    flush_pending := true;
  end;
end;
end;

invariant "pin count disagrees with the queue"
  forall q: quadrant_id do
    forall w: way_id do
      pin[q][w] = queued_users(q, w)
    end
  end;

invariant "stamp rule misses a queued way"
  forall q: quadrant_id do
    forall w: way_id do
      pin[q][w] > 0 -> stamp_pinned(tag[q][w].state, age[q][w], queue.count, phase)
    end
  end;

invariant "way in flight is not pinned"
  forall q: quadrant_id do
    forall w: way_id do
      tag[q][w].state = PENDING -> pin[q][w] > 0
    end
  end;

invariant "queued block not held"
  forall i: queue_index do
    i < queue.count ->
      forall q: quadrant_id do
        !queue.entry[i].part[q].used
        | tag[q][queue.entry[i].part[q].way].state != INVALID
          & tag[q][queue.entry[i].part[q].way].block = queue.entry[i].part[q].block
      end
  end;

invariant "refill path busy with an empty queue"
  queue.count = 0 -> refill_idle();
