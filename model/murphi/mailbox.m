-- ----------------------------------------------------------------------------
-- mailbox.m    Ring-to-core mailbox with domain resets
-- ----------------------------------------------------------------------------

const
  ID_COUNT:         2;
  MINIMUM_LENGTH:   true;
  SLOW_RING:        false;
  HANDSHAKE_CHECKS: true;
  HELD_SAMPLES:     true;

type
  -- commands are interchangeable, and an undefined frame is a partial one
  Id:     scalarset(ID_COUNT);
  Level:  0 .. 2;
  -- CLR is CLEAR, a reserved word in Murphi
  State:  enum { RUN, STOP, CLR, LEAVE };
  Status: enum { DONE, ABORTED };
  Node:   enum { LISTEN, RECEIVE, WAIT };
  Lates:  array [Level] of boolean;

  -- command life, kept for the checks only
  Life: enum { FREE, FRAMED, PASSED, COPIED, EXECUTED };

  -- Two-flop synchronizer whose first flop may resolve one edge late. With
  -- HELD_SAMPLES only a bit that changed on the sender's latest edge can be
  -- late, so a sample mixes only bits that changed together.
  Sync: record
    stage:  boolean;
    output: boolean;
    missed: boolean;
    fresh:  boolean;
  end;

  -- reset_bridge, levels are request, state[1], state[0]
  Half: record
    state:   State;
    request: boolean;
    reset:   boolean;
    view:    array [Level] of Sync;
    clean:   boolean;
    partner_cleared: boolean;
  end;

var
  ring: Half;
  core: Half;

  -- ring node and ring half of the mailbox
  node:           Node;
  received:       boolean;
  frame:          Id;
  request_toggle: boolean;
  acknowledge_sync: Sync;
  pending:        boolean;

  -- core half of the mailbox
  quiesce:        boolean;
  request_sync:   Sync;
  request_seen:   boolean;
  command_valid:  boolean;
  engine_busy:    boolean;
  answer_due:     boolean;
  acknowledge_toggle: boolean;
  command:        Id;
  held_reply:     Id;

  -- update engine
  engine_pending: boolean;
  response_valid: boolean;
  response:       Id;

  -- host at the far end of the ring
  host_waiting:   boolean;
  host_command:   Id;
  life:           array [Id] of Life;
  resets_off:     boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function level(h: Half; i: Level): boolean;
begin
  switch i
  case 0: return h.request;
  case 1: return h.state = CLR | h.state = LEAVE;
  else    return h.state = STOP | h.state = CLR;
  endswitch;
end;

function decode(high: boolean; low: boolean): State;
begin
  if high then
    if low then return CLR; else return LEAVE; endif;
  else
    if low then return STOP; else return RUN; endif;
  endif;
end;

function seen(h: Half): State;
begin
  return decode(h.view[1].output, h.view[2].output);
end;

function stopped(s: State): boolean;
begin
  return s = STOP | s = CLR;
end;

function late_allowed(s: Sync; source: boolean): boolean;
begin
  if HELD_SAMPLES then
    return s.fresh & s.stage != source;
  endif;
  return !s.missed & s.stage != source;
end;

procedure sample(var s: Sync; source: boolean; late: boolean);
begin
  s.output := s.stage;
  s.fresh  := false;
  if late then
    s.missed := !HELD_SAMPLES;
  else
    s.stage  := source;
    s.missed := false;
  endif;
end;

procedure clear_sync(var s: Sync);
begin
  s.stage  := false;
  s.output := false;
  s.missed := false;
  s.fresh  := false;
end;

-- A flag that cannot matter is dropped to keep the state count down.
procedure settle(var s: Sync; source: boolean);
begin
  if s.stage = source then
    s.fresh := false;
  endif;
end;

procedure settle_all();
begin
  for i: Level do
    settle(ring.view[i], level(core, i));
    settle(core.view[i], level(ring, i));
  endfor;
  settle(request_sync, request_toggle);
  settle(acknowledge_sync, acknowledge_toggle);
end;

-- sender edge: a bit is in flight only if it changed on this edge
procedure mark(var s: Sync; before: boolean; after: boolean);
begin
  s.fresh := HELD_SAMPLES & before != after;
end;

function next_state(h: Half): State;
var
  other: State;
begin
  other := seen(h);
  switch h.state
  case RUN:
    if h.view[0].output | other = STOP then
      return STOP;
    endif;
  case STOP:
    if stopped(other) & !h.request then
      return CLR;
    endif;
  case CLR:
    if !h.view[0].output & other != STOP then
      return LEAVE;
    endif;
  case LEAVE:
    if other != CLR then
      return RUN;
    endif;
  endswitch;
  return h.state;
end;

-- With SLOW_RING the core half has caught up with the ring half before the
-- next ring edge, as at 115 MHz against 10 MHz.
function core_current(): boolean;
begin
  if !SLOW_RING then
    return true;
  endif;
  for i: Level do
    if core.view[i].stage != level(ring, i) | core.view[i].output != level(ring, i) then
      return false;
    endif;
  endfor;
  if next_state(core) != core.state then
    return false;
  endif;
  return core.reset | (request_sync.stage = request_toggle & request_sync.output = request_toggle);
end;

-- The reset may end once each half holds the other's present levels in both
-- flops and this half sees the other in STOP or CLR.
function may_release(h: Half; other: Half): boolean;
begin
  if !MINIMUM_LENGTH then
    return true;
  endif;
  for i: Level do
    if h.view[i].stage != level(other, i) | h.view[i].output != level(other, i) then
      return false;
    endif;
    if other.view[i].stage != level(h, i) | other.view[i].output != level(h, i) then
      return false;
    endif;
  endfor;
  return stopped(seen(h));
end;

procedure step_bridge(var h: Half; var other: Half; next: State; late: Lates);
var
  before: array [Level] of boolean;
begin
  for i: Level do
    before[i] := level(h, i);
  endfor;
  if !h.reset then
    if next = CLR then
      h.clean := true;
      other.partner_cleared := true;
    elsif h.state = RUN then
      h.clean := false;
    endif;
    assert !HANDSHAKE_CHECKS | !(h.state = LEAVE & next = RUN & !h.partner_cleared)
      "half resumed RUN before the other half cleared";
    if next = STOP & h.state != STOP then
      h.partner_cleared := other.clean;
    endif;
    h.state   := next;
    h.request := false;
  endif;
  for i: Level do
    sample(h.view[i], level(other, i), late[i]);
    mark(other.view[i], before[i], level(h, i));
  endfor;
end;

-- The reset is asynchronous, so a bit of the last edge may still be in flight.
procedure force_stop(var h: Half; var other: Half);
var
  before: array [Level] of boolean;
begin
  for i: Level do
    before[i] := level(h, i);
  endfor;
  if h.state != STOP then
    h.partner_cleared := other.clean;
  endif;
  h.reset   := true;
  h.state   := STOP;
  h.request := true;
  for i: Level do
    other.view[i].fresh := other.view[i].fresh | (HELD_SAMPLES & before[i] != level(h, i));
  endfor;
end;

procedure reply_to_host(status: Status);
begin
  assert host_waiting "response with no command open";
  cover status = DONE "done response";
  cover status = ABORTED "status 2 response";
  if status = DONE then
    assert !isundefined(held_reply) & held_reply = host_command
      "done response carries another command";
    assert life[host_command] = EXECUTED "done response for a command not executed";
  else
    if life[host_command] = FRAMED | life[host_command] = PASSED then
      life[host_command] := FREE;
    endif;
  endif;
  host_waiting := false;
  undefine host_command;
end;

-- ----------------------------------------------------------------------------
-- Host and reset pads
-- ----------------------------------------------------------------------------

ruleset id: Id do
  rule "host starts a command frame"
    !host_waiting & !ring.reset & node = LISTEN & (life[id] = FREE | life[id] = EXECUTED)
  ==>
    host_waiting := true;
    host_command := id;
    life[id]     := FRAMED;
    node         := RECEIVE;
    undefine frame;
  endrule;
endruleset;

rule "resets end for good"
  !resets_off
==>
  resets_off := true;
endrule;

-- The frame register and the request toggle have no reset.
rule "ring reset asserted"
  !resets_off & !ring.reset
==>
  force_stop(ring, core);
  pending  := false;
  node     := LISTEN;
  received := false;
  clear_sync(acknowledge_sync);

  -- the host loses the response and sends again later
  if host_waiting then
    if life[host_command] = FRAMED then
      life[host_command] := FREE;
    endif;
    host_waiting := false;
    undefine host_command;
  endif;
  settle_all();
endrule;

rule "ring reset released"
  ring.reset & may_release(ring, core)
==>
  ring.reset := false;
endrule;

-- core_reset raises quiesce first and the domain reset some cycles later
rule "core reset requested"
  !resets_off & !quiesce & !core.reset
==>
  quiesce := true;
endrule;

rule "core reset asserted"
  quiesce & !core.reset
==>
  force_stop(core, ring);
  clear_sync(request_sync);
  command_valid  := false;
  engine_busy    := false;
  answer_due     := false;
  engine_pending := false;
  response_valid := false;
  undefine response;

  -- the engine loses a command it has not executed
  for id: Id do
    if life[id] = COPIED then
      life[id] := FREE;
    endif;
  endfor;
  settle_all();
endrule;

rule "core reset released"
  core.reset & may_release(core, ring)
==>
  core.reset := false;
  quiesce    := false;
endrule;

-- ----------------------------------------------------------------------------
-- Ring clock edge
-- ----------------------------------------------------------------------------

ruleset late_request: boolean; late_high: boolean; late_low: boolean;
        late_acknowledge: boolean; frame_ends: boolean do
  rule "ring edge"
    (!late_request     | late_allowed(ring.view[0], level(core, 0))) &
    (!late_high        | late_allowed(ring.view[1], level(core, 1))) &
    (!late_low         | late_allowed(ring.view[2], level(core, 2))) &
    (!late_acknowledge | (!ring.reset & late_allowed(acknowledge_sync, acknowledge_toggle))) &
    (!frame_ends       | node = RECEIVE) &
    core_current()
  ==>
  var
    next:     State;
    clearing: boolean;
    run:      boolean;
    answered: boolean;
    aborted:  boolean;
    late:     Lates;
    toggle_before: boolean;
  begin
    next     := next_state(ring);
    clearing := next = CLR;
    run      := ring.state = RUN;
    toggle_before := request_toggle;
    answered := pending & run & acknowledge_sync.output = request_toggle;
    aborted  := (received & !run) | (pending & !run);

    assert !(received & pending) "command frame while a request is open";
    assert !(run & !pending & acknowledge_sync.output != request_toggle)
      "acknowledge toggle moved with no request open";

    -- response
    if answered then
      reply_to_host(DONE);
      undefine held_reply;
    elsif aborted then
      reply_to_host(ABORTED);
    endif;
    if node = WAIT & (answered | aborted) then
      node := LISTEN;
    endif;

    -- request toggle, cleared only while the core half does not look
    if clearing then
      if ring.state != CLR | request_toggle then
        assert !HANDSHAKE_CHECKS | stopped(core.state) "ring half cleared while the core half runs";
      endif;
      request_toggle := false;
    elsif received & run then
      assert !isundefined(frame) "ring half passed a frame it did not receive";
      assert life[frame] = FRAMED "ring half passed a frame it did not receive";
      life[frame]    := PASSED;
      request_toggle := !request_toggle;
    endif;

    if received & run then
      pending := true;
    elsif answered | aborted then
      pending := false;
    endif;

    -- ring node
    received := false;
    if frame_ends then
      node     := WAIT;
      received := true;
      frame    := host_command;
    endif;

    if !ring.reset then
      sample(acknowledge_sync, acknowledge_toggle, late_acknowledge);
    endif;
    mark(request_sync, toggle_before, request_toggle);
    late[0] := late_request;
    late[1] := late_high;
    late[2] := late_low;
    step_bridge(ring, core, next, late);
    settle_all();
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

ruleset late_request: boolean; late_high: boolean; late_low: boolean;
        late_toggle: boolean; finish: boolean do
  rule "core edge"
    (!late_request | late_allowed(core.view[0], level(ring, 0))) &
    (!late_high    | late_allowed(core.view[1], level(ring, 1))) &
    (!late_low     | late_allowed(core.view[2], level(ring, 2))) &
    (!late_toggle  | (!core.reset & late_allowed(request_sync, request_toggle))) &
    (!finish       | engine_pending)
  ==>
  var
    next:     State;
    clearing: boolean;
    run:      boolean;
    copy:     boolean;
    store:    boolean;
    late:     Lates;
    toggle_before: boolean;
  begin
    next     := next_state(core);
    clearing := next = CLR;
    run      := core.state = RUN;
    toggle_before := acknowledge_toggle;
    copy     := run & !quiesce & !engine_busy & request_sync.output != request_seen;
    store    := response_valid & run & answer_due;

    cover copy & next = STOP "command copied as the core half stops";

    -- command copy
    if copy then
      assert !isundefined(frame) "core half copied a frame being received";
      assert life[frame] = PASSED "core half copied a command the ring did not pass";
      life[frame] := COPIED;
      command     := frame;
    endif;

    -- update engine, which reads the held command when it finishes
    if finish then
      assert life[command] = COPIED "engine executed a command twice or not copied";
      cover core.state != RUN "command executed while the core half is stopped";
      life[command]  := EXECUTED;
      response       := command;
      engine_pending := false;
    endif;
    if command_valid then
      engine_pending := true;
    endif;

    -- response
    if store then
      held_reply         := response;
      acknowledge_toggle := !acknowledge_toggle;
    endif;
    if response_valid then
      engine_busy := false;
      undefine response;
      undefine command;
    endif;
    response_valid := finish;
    command_valid  := copy;
    if copy then
      engine_busy := true;
    endif;

    -- request_seen, answer_due and the acknowledge toggle
    if clearing then
      if core.state != CLR | request_seen | acknowledge_toggle then
        assert !HANDSHAKE_CHECKS | stopped(ring.state) "core half cleared while the ring half runs";
      endif;
      request_seen       := false;
      acknowledge_toggle := false;
      answer_due         := false;

      -- a command passed in the last round can no longer be copied
      if core.state = STOP then
        for id: Id do
          if life[id] = PASSED then
            life[id] := FREE;
          endif;
        endfor;
      endif;
    else
      if copy then
        request_seen := request_sync.output;
        answer_due   := true;
      elsif store then
        answer_due := false;
      endif;
    endif;

    if !core.reset then
      sample(request_sync, request_toggle, late_toggle);
    endif;
    mark(acknowledge_sync, toggle_before, acknowledge_toggle);
    late[0] := late_request;
    late[1] := late_high;
    late[2] := late_low;
    step_bridge(core, ring, next, late);
    settle_all();
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Power-up, both domains in reset
-- ----------------------------------------------------------------------------

-- Registers without reset start at any value. The views start equal in both
-- flops, the toggles at any level.
ruleset ring_view: 0 .. 7; core_view: 0 .. 7; toggles: 0 .. 7 do
  startstate "power-up"
  begin
    for i: Level do
      ring.view[i].stage  := (ring_view >> i) % 2 = 1;
      ring.view[i].output := (ring_view >> i) % 2 = 1;
      ring.view[i].missed := false;
      ring.view[i].fresh  := false;
      core.view[i].stage  := (core_view >> i) % 2 = 1;
      core.view[i].output := (core_view >> i) % 2 = 1;
      core.view[i].missed := false;
      core.view[i].fresh  := false;
    endfor;
    ring.state := STOP;  ring.request := true;  ring.reset := true;
    core.state := STOP;  core.request := true;  core.reset := true;
    ring.clean := false;
    core.clean := false;
    ring.partner_cleared := false;
    core.partner_cleared := false;

    node     := LISTEN;
    received := false;
    undefine frame;
    request_toggle := toggles % 2 = 1;
    clear_sync(acknowledge_sync);
    pending  := false;

    quiesce := true;
    clear_sync(request_sync);
    request_seen       := (toggles >> 1) % 2 = 1;
    acknowledge_toggle := (toggles >> 2) % 2 = 1;
    command_valid  := false;
    engine_busy    := false;
    answer_due     := false;
    undefine command;
    undefine held_reply;
    engine_pending := false;
    response_valid := false;
    undefine response;

    host_waiting := false;
    undefine host_command;
    for id: Id do
      life[id] := FREE;
    endfor;
    resets_off := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- From every state once no further reset is asserted, both halves can return
-- to RUN with every command answered. One property is checked, because the
-- time to prove liveness grows with the number of properties.
liveness "both halves run and every command is answered"
  resets_off & ring.state = RUN & core.state = RUN & !host_waiting;
