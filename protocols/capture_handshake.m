const
  LOW_CYCLES: 6;
  RETRY_CYCLES: 10;
  WRITER_CYCLES: 3;
  RESETS: 2;
  SETTLE_LIMIT: 64;
  TOGGLES_KEPT: true;
  LOW_PHASE_REPEATED: true;

type
  half_id: 0..1;
  cam_state_t: enum { CAM_WAIT_LOW, CAM_WAIT_HIGH, CAM_RUN };
  mem_state_t: enum { MEM_WAIT_LOW, MEM_WAIT_HIGH, MEM_RUN };
  writer_state_t: enum { WRITER_IDLE, WRITER_BUSY };
  owner_t: enum { CAMERA, MEMORY };
  edge_t: enum { CAMERA_EDGE, MEMORY_EDGE, MEMORY_EDGE_SECOND };
  change_t: enum { FIRST, EVENT, TAKEN, CLEARED };

  -- one choice bit per synchronized bit: ack and two release toggles into cam_pclk,
  -- alive, VSYNC and two stripe toggles into clk_mem
  camera_late: 0..7;
  memory_late: 0..15;

  -- two flops in the destination clock. The first may take a change one edge late,
  -- never two, so bits that change together can arrive in either order
  synchronizer: record
    meta: boolean;
    out: boolean;
    held: boolean;
  end;

  -- how the source toggle last reached each value, for the event check
  toggle_ghost: array[boolean] of change_t;

var
  edge: edge_t;
  resets_left: 0..RESETS;

  camera: record
    reset: boolean;
    state: cam_state_t;
    count: 0..RETRY_CYCLES-1;
    alive: boolean;
    vsync: boolean;
    done: array[half_id] of boolean;
    half: half_id;
    ack: synchronizer;
    release: array[half_id] of synchronizer;
  end;

  memory: record
    reset: boolean;
    state: mem_state_t;
    running: boolean;
    alive: synchronizer;
    vsync: synchronizer;
    done: array[half_id] of synchronizer;
    vsync_seen: boolean;
    done_seen: array[half_id] of boolean;
    half_ready: array[half_id] of boolean;
    writer: writer_state_t;
    busy: 0..WRITER_CYCLES-1;
    read_half: half_id;
    release: array[half_id] of boolean;
  end;

  -- checker only, never read by the protocol
  ghost: record
    vsync: toggle_ghost;
    done: array[half_id] of toggle_ghost;
    owner: array[half_id] of owner_t;
    settle: 0..SETTLE_LIMIT;
  end;

function bit(value: 0..15; index: 0..3): boolean;
var rest: 0..15;
begin
  rest := value;
  for i: 0..3 do
    if i < index then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

procedure step(var flops: synchronizer; source: boolean; late: boolean);
begin
  flops.out := flops.meta;
  if late & flops.meta != source & !flops.held then
    flops.held := true;
  else
    flops.meta := source;
    flops.held := false;
  end;
end;

procedure settle_synchronizer(var flops: synchronizer; value: boolean);
begin
  flops.meta := value;
  flops.out := value;
  flops.held := false;
end;

-- toggles

procedure send(var value: boolean; var history: toggle_ghost);
begin
  value := !value;
  history[value] := EVENT;
end;

procedure clear_toggle(var value: boolean; var history: toggle_ghost);
begin
  if value then
    value := false;
    history[false] := CLEARED;
  end;
end;

procedure take(value: boolean; var history: toggle_ghost);
begin
  assert history[value] = EVENT "clk_mem takes an event that the camera never sent";
  history[value] := TAKEN;
end;

-- a change seen while clk_mem does not follow the toggles is dropped
procedure drop(value: boolean; var history: toggle_ghost);
begin
  if history[value] = EVENT then
    history[value] := TAKEN;
  end;
end;

-- camera side

procedure camera_edge(late: camera_late; action: 0..2);
var running: boolean;
var released: boolean;
begin
  running := camera.state = CAM_RUN;
  released := forall h: half_id do camera.release[h].out = camera.done[h] end;

  -- handshake
  if camera.reset then
    camera.state := CAM_WAIT_LOW;
    camera.alive := false;
    camera.count := 0;
  else
    switch camera.state
    case CAM_WAIT_LOW:
      if camera.ack.out then
        camera.count := 0;
      elsif camera.count < LOW_CYCLES - 1 then
        camera.count := camera.count + 1;
      else
        camera.state := CAM_WAIT_HIGH;
        camera.alive := true;
        camera.count := 0;
      end;
    case CAM_WAIT_HIGH:
      if camera.ack.out & (released | !TOGGLES_KEPT) then
        cover "camera runs on an ack pulse that a clk_mem reset ends" memory.reset;
        camera.state := CAM_RUN;
      -- low phase repeated while ack stays low
      elsif !camera.ack.out & LOW_PHASE_REPEATED & camera.count = RETRY_CYCLES - 1 then
        camera.state := CAM_WAIT_LOW;
        camera.alive := false;
        camera.count := 0;
      elsif !camera.ack.out & camera.count < RETRY_CYCLES - 1 then
        camera.count := camera.count + 1;
      end;
    case CAM_RUN:
      if !camera.ack.out then
        camera.state := CAM_WAIT_LOW;
        camera.alive := false;
        camera.count := 0;
      end;
    end;
  end;

  -- capture: action 1 is a VSYNC, line or overflow event, action 2 a finished stripe.
  -- A toggle changes again only after clk_mem has seen its last change, because lines
  -- and stripes are far apart against the crossing
  if camera.reset | !running then
    camera.half := 0;
    if !TOGGLES_KEPT then
      clear_toggle(camera.vsync, ghost.vsync);
      for h: half_id do
        clear_toggle(camera.done[h], ghost.done[h]);
      end;
    end;
  elsif action = 1 & ghost.vsync[camera.vsync] != EVENT then
    send(camera.vsync, ghost.vsync);
  elsif action = 2 & camera.release[camera.half].out = camera.done[camera.half]
        & ghost.done[camera.half][camera.done[camera.half]] != EVENT then
    assert ghost.owner[camera.half] = CAMERA "camera fills a half that clk_mem holds";
    send(camera.done[camera.half], ghost.done[camera.half]);
    ghost.owner[camera.half] := MEMORY;
    camera.half := 1 - camera.half;
  end;

  step(camera.ack, memory.running, bit(late, 0));
  for h: half_id do
    step(camera.release[h], memory.release[h], bit(late, h + 1));
  end;
end;

-- clk_mem side

procedure memory_edge(late: memory_late; finish: boolean);
var following: boolean;
var vsync_event: boolean;
var arrival: array[half_id] of boolean;
var restart: boolean;
begin
  following := memory.running & (TOGGLES_KEPT | memory.alive.out);
  vsync_event := following & memory.vsync.out != memory.vsync_seen;
  for h: half_id do
    arrival[h] := following & memory.done[h].out != memory.done_seen[h];
  end;
  restart := memory.state = MEM_WAIT_HIGH & memory.alive.out & memory.writer = WRITER_IDLE
           & forall h: half_id do !memory.half_ready[h] & (TOGGLES_KEPT | !memory.release[h]) end;

  -- events
  if vsync_event then
    take(memory.vsync.out, ghost.vsync);
  elsif memory.vsync.out != memory.vsync_seen then
    drop(memory.vsync.out, ghost.vsync);
  end;
  for h: half_id do
    if arrival[h] then
      cover "stripe arrives while alive is seen low" !memory.alive.out;
      take(memory.done[h].out, ghost.done[h]);
      memory.half_ready[h] := true;
    elsif memory.done[h].out != memory.done_seen[h] then
      drop(memory.done[h].out, ghost.done[h]);
      ghost.owner[h] := CAMERA;
    end;
  end;

  if !TOGGLES_KEPT & (memory.reset | !memory.running) then
    memory.vsync_seen := false;
    for h: half_id do
      memory.done_seen[h] := false;
    end;
  else
    memory.vsync_seen := memory.vsync.out;
    for h: half_id do
      memory.done_seen[h] := memory.done[h].out;
    end;
  end;

  -- handshake and writer
  if memory.reset then
    memory.running := false;
    if !memory.alive.out then
      memory.state := MEM_WAIT_HIGH;
    elsif memory.state != MEM_WAIT_HIGH then
      memory.state := MEM_WAIT_LOW;
    end;
    memory.writer := WRITER_IDLE;
    memory.busy := 0;
    memory.read_half := 0;
    for h: half_id do
      memory.half_ready[h] := false;
      memory.release[h] := false;
      ghost.owner[h] := CAMERA;
    end;
  else
    switch memory.state
    case MEM_WAIT_LOW:
      if !memory.alive.out then
        memory.state := MEM_WAIT_HIGH;
      end;
    case MEM_WAIT_HIGH:
      if restart then
        memory.state := MEM_RUN;
        memory.running := true;
        for h: half_id do
          if TOGGLES_KEPT then
            memory.release[h] := memory.done_seen[h];
          end;
          ghost.owner[h] := CAMERA;
        end;
      end;
    case MEM_RUN:
      if !memory.alive.out then
        memory.state := MEM_WAIT_HIGH;
        memory.running := false;
      end;
    end;

    if memory.writer = WRITER_IDLE & memory.half_ready[memory.read_half] then
      memory.writer := WRITER_BUSY;
      memory.busy := 0;
    elsif memory.writer = WRITER_BUSY & !finish & memory.busy < WRITER_CYCLES - 1 then
      memory.busy := memory.busy + 1;
    elsif memory.writer = WRITER_BUSY then
      assert ghost.owner[memory.read_half] = MEMORY "clk_mem writes a half that the camera owns";
      ghost.owner[memory.read_half] := CAMERA;
      memory.release[memory.read_half] := !memory.release[memory.read_half];
      memory.half_ready[memory.read_half] := false;
      memory.read_half := 1 - memory.read_half;
      memory.writer := WRITER_IDLE;
    elsif memory.writer = WRITER_IDLE & !TOGGLES_KEPT & !memory.running & memory.state != MEM_WAIT_LOW
          & forall h: half_id do !memory.half_ready[h] end then
      for h: half_id do
        memory.release[h] := false;
      end;
    end;
    if !memory.running & memory.writer = WRITER_IDLE & forall h: half_id do !memory.half_ready[h] end then
      memory.read_half := 0;
    end;
  end;

  step(memory.alive, camera.alive, bit(late, 0));
  step(memory.vsync, camera.vsync, bit(late, 1));
  for h: half_id do
    step(memory.done[h], camera.done[h], bit(late, h + 2));
  end;
end;

-- both sides in reset at power-up, with the toggles at any value

ruleset vsync_start: boolean; done_start: 0..3 do
  startstate "power-up"
  begin
    edge := CAMERA_EDGE;
    resets_left := RESETS;

    camera.reset := true;
    camera.state := CAM_WAIT_LOW;
    camera.count := 0;
    camera.alive := false;
    camera.vsync := vsync_start;
    camera.half := 0;
    settle_synchronizer(camera.ack, false);
    for h: half_id do
      camera.done[h] := bit(done_start, h);
      settle_synchronizer(camera.release[h], false);
    end;

    memory.reset := true;
    memory.state := MEM_WAIT_LOW;
    memory.running := false;
    settle_synchronizer(memory.alive, false);
    settle_synchronizer(memory.vsync, camera.vsync);
    memory.vsync_seen := camera.vsync;
    memory.writer := WRITER_IDLE;
    memory.busy := 0;
    memory.read_half := 0;
    for h: half_id do
      settle_synchronizer(memory.done[h], camera.done[h]);
      memory.done_seen[h] := camera.done[h];
      memory.half_ready[h] := false;
      memory.release[h] := false;
    end;

    for value: boolean do
      ghost.vsync[value] := FIRST;
      for h: half_id do
        ghost.done[h][value] := FIRST;
      end;
    end;
    for h: half_id do
      ghost.owner[h] := CAMERA;
    end;
    ghost.settle := 0;
  end;
end;

-- clocks: one or two clk_mem edges for every cam_pclk edge (72 MHz against 125 MHz)

ruleset late: camera_late; action: 0..2 do
  rule "camera edge"
    edge = CAMERA_EDGE
  ==>
  begin
    camera_edge(late, action);
    edge := MEMORY_EDGE;

    -- camera cycles since the last reset ended, until both sides run
    if camera.state = CAM_RUN & memory.running then
      ghost.settle := 0;
    elsif resets_left = 0 & !camera.reset & !memory.reset & ghost.settle < SETTLE_LIMIT then
      ghost.settle := ghost.settle + 1;
    end;
  end;
end;

ruleset late: memory_late; finish: boolean; second: boolean do
  rule "memory edge"
    edge != CAMERA_EDGE
  ==>
  begin
    memory_edge(late, finish);
    if edge = MEMORY_EDGE & second then
      edge := MEMORY_EDGE_SECOND;
    else
      edge := CAMERA_EDGE;
    end;
  end;
end;

-- resets of either domain, of any length, a few in all

rule "camera reset"
  !camera.reset & resets_left > 0
==>
begin
  cover "camera reset while both sides run" camera.state = CAM_RUN & memory.running;
  camera.reset := true;
  resets_left := resets_left - 1;
end;

rule "camera reset ends"
  camera.reset
==>
begin
  camera.reset := false;
end;

rule "clk_mem reset"
  !memory.reset & resets_left > 0
==>
begin
  cover "clk_mem reset with ack high before the camera has seen it"
    memory.running & camera.state = CAM_WAIT_HIGH & !camera.ack.out;
  memory.reset := true;
  resets_left := resets_left - 1;
end;

rule "clk_mem reset ends"
  memory.reset
==>
begin
  memory.reset := false;
end;

invariant "handshake does not complete after the last reset"
  ghost.settle < SETTLE_LIMIT;
