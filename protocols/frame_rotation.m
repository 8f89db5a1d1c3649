const
  BUFFERS: 3;
  VIEWS: 2;
  ACTIVE_TICKS: 1;
  PERIOD_MIN: 2;
  PERIOD_NOMINAL: 3;
  PERIOD_MAX: 4;
  OUTPUT_PERIOD: 3;
  -- the design's guard is a few cycles of crossing and rounding, far below a
  -- tick, and here every frame ends exactly one tick after its vsync
  GUARD_TICKS: 0;
  STALE_AGE: PERIOD_MAX + 1;
  RANK_CAP: 2;
  CAMERA_QUEUE: 3;
  RELEASE_AFTER_DRAIN: true;
  RELOCK_KEEPS_BUFFER: true;
  GRANT_WAITS_FOR_RELEASE: true;
  MEASURE_PER_LINK: true;
  AGE_SATURATES_WHILE_DOWN: true;

type
  buffer_id: 0..BUFFERS-1;
  view_id: 0..VIEWS-1;
  tick_age: 0..STALE_AGE;
  camera_period: PERIOD_MIN..PERIOD_MAX;
  frame_rank: 0..RANK_CAP;

  buffer_state: enum { FREE, WRITING, COMPLETE, WRITTEN, FAILED };
  capture_state: enum { LINK_DOWN, ACTIVE_LINES, BLANKING };
  writer_state: enum { WRITER_IDLE, WAIT_GRANT, WRITE_LINES };
  view_state: enum { READING, DRAINING, WAITING };

  camera_kind: enum { FRAME_START, LAST_LINE, ABANDON, LAST_STRIPE, STRIPE_LATE };
  camera_message: record
    kind: camera_kind;
    buffer: buffer_id;
  end;

  view_kind: enum { FRAME_END, READ_START };
  view_message: record
    full: boolean;
    kind: view_kind;
    buffer: buffer_id;
  end;

var
  -- camera side
  capture: record
    state: capture_state;
    phase: 0..PERIOD_MAX;
    period: camera_period;
  end;
  monitor: record
    measured: camera_period;
  end;
  writer: record
    state: writer_state;
    buffer: buffer_id;
    last_stripe: buffer_id;
  end;
  output_phase: 0..OUTPUT_PERIOD-1;

  -- message channels
  camera_queue: record
    count: 0..CAMERA_QUEUE;
    entry: array[0..CAMERA_QUEUE-1] of camera_message;
  end;
  grant_mail: record
    full: boolean;
    buffer: buffer_id;
  end;
  boundary_mail: boolean;
  view_mail: array[view_id] of view_message;
  drained_mail: array[view_id] of boolean;

  -- frame rotation
  rotation: record
    state: array[buffer_id] of buffer_state;
    newest: buffer_id;
    newest_age: tick_age;
    locked: buffer_id;
    show: boolean;
    releasing: buffer_id;
    grant_wait: boolean;
    drain_wait: array[view_id] of boolean;
    start_wait: array[view_id] of boolean;
    invalid_count: 0..1;
  end;

  -- views
  view: array[view_id] of record
    state: view_state;
    buffer: buffer_id;
  end;

  -- checker only, never read by the protocol
  ghost: record
    full: array[buffer_id] of boolean;
    rank: array[buffer_id] of frame_rank;
    shown_rank: array[view_id] of frame_rank;
    newest_failed: boolean;
    unbroken: array[buffer_id] of boolean;
    healthy: boolean;
    invalid_count: 0..1;
  end;

-- helpers

function same(a: buffer_id; b: buffer_id): boolean;
begin
  return !isundefined(a) & !isundefined(b) & a = b;
end;

function viewed(b: buffer_id): boolean;
begin
  return exists v: view_id do same(view[v].buffer, b) end;
end;

function settled(): boolean;
begin
  return camera_queue.count = 0
       & !grant_mail.full
       & !boundary_mail
       & writer.state != WAIT_GRANT
       & isundefined(writer.last_stripe)
       & !(capture.state = ACTIVE_LINES & capture.phase = ACTIVE_TICKS)
       & !(capture.state = BLANKING & capture.phase = capture.period)
       & isundefined(rotation.releasing)
       & !rotation.grant_wait
       & forall v: view_id do
           !view_mail[v].full & !drained_mail[v] & view[v].state = READING
           & !rotation.drain_wait[v] & !rotation.start_wait[v]
         end;
end;

procedure push_camera(kind: camera_kind);
begin
  if camera_queue.count = CAMERA_QUEUE then
    error "camera channel overrun";
  end;
  camera_queue.entry[camera_queue.count].kind := kind;
  camera_queue.count := camera_queue.count + 1;
end;

procedure send_camera(kind: camera_kind; b: buffer_id);
begin
  push_camera(kind);
  camera_queue.entry[camera_queue.count - 1].buffer := b;
end;

procedure send_view(v: view_id; kind: view_kind);
begin
  if view_mail[v].full then
    error "view channel overrun";
  end;
  view_mail[v].full := true;
  view_mail[v].kind := kind;
end;

procedure break_run();
begin
  for b: buffer_id do
    if !isundefined(ghost.unbroken[b]) then
      ghost.unbroken[b] := false;
    end;
  end;
  ghost.healthy := false;
end;

procedure count_invalid_frame();
begin
  ghost.invalid_count := 1 - ghost.invalid_count;
  break_run();
end;

procedure free_buffer(b: buffer_id);
begin
  rotation.state[b] := FREE;
  undefine ghost.full[b];
  undefine ghost.rank[b];
  undefine ghost.unbroken[b];
end;

procedure copy_buffer(var target: buffer_id; var source: buffer_id);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

function age_up(a: tick_age): tick_age;
begin
  if a = STALE_AGE then
    return a;
  end;
  return a + 1;
end;

function link_up(): boolean;
begin
  return capture.state != LINK_DOWN;
end;

-- the first period is measured at the second vsync after link up, and until
-- then the top of the link window stands in for it
function fresh_limit(): tick_age;
begin
  if isundefined(monitor.measured) then
    return PERIOD_MAX;
  end;
  return monitor.measured + GUARD_TICKS;
end;

-- rotation handlers

procedure grant(b: buffer_id);
begin
  rotation.state[b] := WRITING;
  if grant_mail.full then
    error "grant channel overrun";
  end;
  grant_mail.full := true;
  grant_mail.buffer := b;
end;

procedure frame_start();
var found: boolean;
begin
  if exists b: buffer_id do rotation.state[b] = WRITING end | rotation.grant_wait then
    error "frame start while a frame is being written";
  end;
  cover "frame start while the old lock drains" !isundefined(rotation.releasing);

  found := false;
  for b: buffer_id do
    if !found & rotation.state[b] = FREE then
      found := true;
      cover "frame start takes the last free buffer"
        forall other: buffer_id do other = b | rotation.state[other] != FREE end;
      grant(b);
    end;
  end;

  -- the lock being released is free within the drain, well before the
  -- first stripe, so the grant waits for it
  if !found then
    if isundefined(rotation.releasing) | !GRANT_WAITS_FOR_RELEASE then
      error "no free buffer at frame start";
    end;
    cover "frame start waits for the release" true;
    rotation.grant_wait := true;
  end;
end;

procedure last_line(b: buffer_id);
var previous: buffer_id;
begin
  if rotation.state[b] != WRITING then
    error "last line for a buffer that is not being written";
  end;
  rotation.state[b] := COMPLETE;
  copy_buffer(previous, rotation.newest);
  rotation.newest := b;
  if link_up() | !AGE_SATURATES_WHILE_DOWN then
    rotation.newest_age := 0;
  else
    rotation.newest_age := STALE_AGE;
  end;

  if !isundefined(previous)
   & !same(previous, rotation.locked)
   & !same(previous, rotation.releasing) then
    if rotation.state[previous] != WRITTEN then
      error "superseded frame is not written";
    end;
    cover "newer frame frees an unlocked one" true;
    free_buffer(previous);
  end;

  for other: buffer_id do
    if !isundefined(ghost.rank[other]) & ghost.rank[other] < RANK_CAP then
      ghost.rank[other] := ghost.rank[other] + 1;
    end;
  end;
  ghost.rank[b] := 0;
  ghost.newest_failed := false;
  for v: view_id do
    if !isundefined(ghost.shown_rank[v]) & ghost.shown_rank[v] < RANK_CAP then
      ghost.shown_rank[v] := ghost.shown_rank[v] + 1;
    end;
  end;
end;

procedure abandon(b: buffer_id);
begin
  if rotation.state[b] != WRITING then
    error "abandon for a buffer that is not being written";
  end;
  free_buffer(b);
  rotation.invalid_count := 1 - rotation.invalid_count;
end;

procedure last_stripe(b: buffer_id);
begin
  if rotation.state[b] != COMPLETE then
    error "last stripe for a buffer that is not complete";
  end;
  rotation.state[b] := WRITTEN;
  ghost.healthy := ghost.unbroken[b];
  undefine ghost.unbroken[b];
end;

procedure stripe_late(b: buffer_id);
begin
  if rotation.state[b] != COMPLETE then
    error "late stripe for a buffer that is not complete";
  end;
  rotation.invalid_count := 1 - rotation.invalid_count;
  undefine ghost.unbroken[b];
  if same(b, rotation.newest) then
    undefine rotation.newest;
    undefine rotation.newest_age;
    ghost.newest_failed := true;
  end;
  if same(b, rotation.locked) then
    cover "locked frame fails its last stripe" true;
    rotation.state[b] := FAILED;
  else
    free_buffer(b);
  end;
end;

procedure boundary();
var previous: buffer_id;
begin
  if !isundefined(rotation.releasing) then
    error "boundary while the previous lock is still releasing";
  end;
  for v: view_id do
    if rotation.drain_wait[v] | rotation.start_wait[v] then
      error "boundary before the previous read start";
    end;
  end;

  copy_buffer(previous, rotation.locked);
  copy_buffer(rotation.locked, rotation.newest);

  if isundefined(rotation.locked) then
    rotation.show := false;
  else
    rotation.show := link_up() & rotation.newest_age <= fresh_limit();
    cover "lock waits for the last stripe" rotation.state[rotation.locked] = COMPLETE;
    cover "same frame locked twice" same(previous, rotation.locked);
    cover "frame shown at its measured period"
      rotation.show & !isundefined(monitor.measured)
      & rotation.newest_age = monitor.measured;
    cover "frame shown before the first measurement"
      rotation.show & isundefined(monitor.measured);
    cover "frame older than its period dropped with the link up"
      link_up() & !isundefined(monitor.measured)
      & rotation.newest_age > monitor.measured & rotation.newest_age < STALE_AGE;
    cover "frame from before a link loss held back"
      link_up() & isundefined(monitor.measured) & !rotation.show;
  end;

  -- newest complete at this instant
  if isundefined(rotation.locked) then
    assert ghost.newest_failed
         | forall b: buffer_id do isundefined(ghost.rank[b]) | ghost.rank[b] > 0 end
      "no lock although a newest complete frame exists";
  else
    assert ghost.rank[rotation.locked] = 0 "locked frame is not the newest complete one";
    assert !ghost.newest_failed "locked frame had failed";
  end;

  -- freshness
  if rotation.show then
    assert rotation.newest_age <= capture.period + GUARD_TICKS
      "shown frame ended too long ago";
  end;
  if ghost.healthy & link_up() then
    assert rotation.show "healthy camera marked dropped";
  end;

  if !isundefined(previous)
   & (!same(previous, rotation.locked) | !RELOCK_KEEPS_BUFFER) then
    if RELEASE_AFTER_DRAIN then
      rotation.releasing := previous;
    else
      free_buffer(previous);
    end;
  end;

  for v: view_id do
    rotation.drain_wait[v] := true;
    rotation.start_wait[v] := true;
    send_view(v, FRAME_END);
  end;
end;

procedure drained(v: view_id);
begin
  if !rotation.drain_wait[v] then
    error "drained without a frame end";
  end;
  rotation.drain_wait[v] := false;
  if !isundefined(rotation.releasing)
   & forall other: view_id do !rotation.drain_wait[other] end then
    if rotation.grant_wait then
      rotation.grant_wait := false;
      grant(rotation.releasing);
    else
      free_buffer(rotation.releasing);
    end;
    undefine rotation.releasing;
  end;
end;

startstate "reset"
begin
  capture.state := LINK_DOWN;
  undefine capture.phase;
  undefine capture.period;
  undefine monitor.measured;
  writer.state := WRITER_IDLE;
  undefine writer.buffer;
  undefine writer.last_stripe;
  output_phase := 0;

  camera_queue.count := 0;
  undefine camera_queue.entry;
  grant_mail.full := false;
  undefine grant_mail.buffer;
  boundary_mail := false;
  for v: view_id do
    view_mail[v].full := false;
    undefine view_mail[v].kind;
    undefine view_mail[v].buffer;
    drained_mail[v] := false;
  end;

  for b: buffer_id do
    rotation.state[b] := FREE;
  end;
  undefine rotation.newest;
  undefine rotation.newest_age;
  undefine rotation.locked;
  rotation.show := false;
  undefine rotation.releasing;
  rotation.grant_wait := false;
  for v: view_id do
    rotation.drain_wait[v] := false;
    rotation.start_wait[v] := false;
  end;
  rotation.invalid_count := 0;

  for v: view_id do
    view[v].state := READING;
    undefine view[v].buffer;
  end;

  undefine ghost.full;
  undefine ghost.rank;
  undefine ghost.shown_rank;
  ghost.newest_failed := false;
  undefine ghost.unbroken;
  ghost.healthy := false;
  ghost.invalid_count := 0;
end;

-- time is counted in ticks, a coarse fraction of a camera frame, and every
-- message is delivered before the next tick, because crossings, the last
-- stripe and the cache drain all take microseconds against a 33 ms frame

rule "tick"
  settled()
==>
begin
  if capture.state = ACTIVE_LINES | capture.state = BLANKING then
    capture.phase := capture.phase + 1;
  end;

  if !isundefined(rotation.newest_age) then
    rotation.newest_age := age_up(rotation.newest_age);
  end;

  if output_phase = OUTPUT_PERIOD - 1 then
    output_phase := 0;
    boundary_mail := true;
  else
    output_phase := output_phase + 1;
  end;
end;

-- camera capture and link monitor

procedure open_frame();
begin
  capture.state := ACTIVE_LINES;
  capture.phase := 0;
  writer.state := WAIT_GRANT;
  push_camera(FRAME_START);
end;

-- the period is fixed while the link is up, so the window check of the link
-- monitor never fires, and a camera that stops sending is a link drop
rule "vsync"
  capture.state = BLANKING & capture.phase = capture.period
  & writer.state = WRITER_IDLE
==>
begin
  monitor.measured := capture.phase;
  open_frame();
end;

rule "last line"
  capture.state = ACTIVE_LINES & capture.phase = ACTIVE_TICKS
==>
begin
  assert writer.state = WRITE_LINES "last line before the writer has a buffer";
  assert isundefined(writer.last_stripe) "previous last stripe still open";
  capture.state := BLANKING;
  send_camera(LAST_LINE, writer.buffer);
  writer.last_stripe := writer.buffer;
  writer.state := WRITER_IDLE;
  undefine writer.buffer;
end;

rule "frame invalid"
  capture.state = ACTIVE_LINES & writer.state = WRITE_LINES
==>
begin
  capture.state := BLANKING;
  writer.state := WRITER_IDLE;
  count_invalid_frame();
  send_camera(ABANDON, writer.buffer);
  undefine writer.buffer;
end;

rule "link drop"
  link_up()
==>
begin
  capture.state := LINK_DOWN;
  undefine capture.phase;
  undefine capture.period;
  if MEASURE_PER_LINK then
    undefine monitor.measured;
  end;
  -- a frame from before the loss is never shown again, because the window top
  -- that stands in for the first period would let it pass
  if AGE_SATURATES_WHILE_DOWN & !isundefined(rotation.newest_age) then
    rotation.newest_age := STALE_AGE;
  end;
  break_run();
  if writer.state = WRITE_LINES then
    writer.state := WRITER_IDLE;
    count_invalid_frame();
    send_camera(ABANDON, writer.buffer);
    undefine writer.buffer;
  end;
end;

-- the link returns at the first vsync after a loss, which may come at any
-- moment, and the camera may return with another period
ruleset period: camera_period do
  rule "link up"
    capture.state = LINK_DOWN & writer.state = WRITER_IDLE
  ==>
  begin
    capture.period := period;
    open_frame();
  end;
end;

-- tile writer

rule "writer takes grant"
  grant_mail.full
==>
begin
  assert writer.state = WAIT_GRANT "grant while the writer is not waiting";
  writer.buffer := grant_mail.buffer;
  grant_mail.full := false;
  undefine grant_mail.buffer;
  ghost.full[writer.buffer] := false;
  if capture.state = ACTIVE_LINES then
    writer.state := WRITE_LINES;
    ghost.unbroken[writer.buffer] := true;
  else
    writer.state := WRITER_IDLE;
    count_invalid_frame();
    send_camera(ABANDON, writer.buffer);
    undefine writer.buffer;
  end;
end;

ruleset on_time: boolean do
  rule "writer ends frame"
    !isundefined(writer.last_stripe)
  ==>
  begin
    if on_time then
      ghost.full[writer.last_stripe] := true;
      send_camera(LAST_STRIPE, writer.last_stripe);
    else
      count_invalid_frame();
      send_camera(STRIPE_LATE, writer.last_stripe);
    end;
    undefine writer.last_stripe;
  end;
end;

-- frame rotation

rule "rotation takes camera message"
  camera_queue.count > 0
==>
var message: camera_message;
begin
  message := camera_queue.entry[0];
  for i: 0..CAMERA_QUEUE-2 do
    camera_queue.entry[i] := camera_queue.entry[i + 1];
  end;
  undefine camera_queue.entry[CAMERA_QUEUE - 1];
  camera_queue.count := camera_queue.count - 1;

  switch message.kind
  case FRAME_START:
    frame_start();
  case LAST_LINE:
    last_line(message.buffer);
  case ABANDON:
    abandon(message.buffer);
  case LAST_STRIPE:
    last_stripe(message.buffer);
  case STRIPE_LATE:
    stripe_late(message.buffer);
  end;
end;

rule "rotation takes boundary"
  boundary_mail
==>
begin
  boundary_mail := false;
  boundary();
end;

ruleset v: view_id do
  rule "rotation takes drained"
    drained_mail[v]
  ==>
  begin
    drained_mail[v] := false;
    drained(v);
  end;

  rule "rotation starts reads"
    rotation.start_wait[v] & !rotation.drain_wait[v] & !view_mail[v].full
    & (isundefined(rotation.locked)
       | rotation.state[rotation.locked] = WRITTEN
       | rotation.state[rotation.locked] = FAILED)
  ==>
  begin
    rotation.start_wait[v] := false;
    send_view(v, READ_START);
    if rotation.show & rotation.state[rotation.locked] = WRITTEN then
      view_mail[v].buffer := rotation.locked;
    end;
  end;

  -- views

  rule "view takes message"
    view_mail[v].full
  ==>
  var message: view_message;
  begin
    message := view_mail[v];
    view_mail[v].full := false;
    undefine view_mail[v].kind;
    undefine view_mail[v].buffer;

    switch message.kind
    case FRAME_END:
      if view[v].state != READING then
        error "frame end while the view is not reading";
      end;
      view[v].state := DRAINING;
    case READ_START:
      if view[v].state != WAITING then
        error "read start while the view is not waiting";
      end;
      view[v].state := READING;
      copy_buffer(view[v].buffer, message.buffer);
      if !isundefined(message.buffer) then
        assert ghost.rank[message.buffer] < RANK_CAP "shown frame rank saturates";
        if !isundefined(ghost.shown_rank[v]) then
          assert ghost.rank[message.buffer] <= ghost.shown_rank[v]
            "older frame shown after a newer one";
        end;
        ghost.shown_rank[v] := ghost.rank[message.buffer];
      end;
    end;
  end;

  rule "view drains"
    view[v].state = DRAINING & !drained_mail[v]
  ==>
  begin
    view[v].state := WAITING;
    undefine view[v].buffer;
    drained_mail[v] := true;
  end;
end;

-- ownership and data

invariant "writer fills a buffer that is locked or read"
  writer.state = WRITE_LINES
  -> !same(writer.buffer, rotation.locked)
   & !same(writer.buffer, rotation.releasing)
   & !viewed(writer.buffer);

invariant "writer ends a frame that a view reads"
  !viewed(writer.last_stripe);

invariant "view reads a buffer that is not fully written"
  forall v: view_id do
    !isundefined(view[v].buffer)
    -> !isundefined(ghost.full[view[v].buffer]) & ghost.full[view[v].buffer]
  end;

invariant "view reads a frame other than the lock"
  forall v: view_id do
    view[v].state = READING & !rotation.drain_wait[v] & !isundefined(view[v].buffer)
    -> same(view[v].buffer, rotation.locked)
  end;

invariant "invalid frames miscounted"
  settled() -> rotation.invalid_count = ghost.invalid_count;

liveness "time advances"
  settled();

liveness "views read"
  forall v: view_id do view[v].state = READING end;
