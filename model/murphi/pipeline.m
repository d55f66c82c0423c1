-- ----------------------------------------------------------------------------
-- pipeline.m    Pick, bank lock and update pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  PORTS:    2;
  BANKS:    2;
  CHANNELS: 3;
  SEQUENCE: 2;

type
  Port:     0 .. PORTS - 1;
  Bank:     0 .. BANKS - 1;
  Channel:  0 .. CHANNELS - 1;
  Segment:  0 .. 1;
  Sequence: 0 .. SEQUENCE - 1;
  Version:  enum { OLD, NEW };

  -- arrivals and commands are numbered so that one ruleset covers them
  Arrival:  0 .. CHANNELS;
  Command:  0 .. 2 * CHANNELS;

  Engine: enum { IDLE, LOCK, WRITE0, WRITE1, PARAM_LOCK, PARAM_WRITE };

  Hit: record
    valid:    boolean;
    channel:  Channel;
    sequence: Sequence;
  end;

  HitPort: record
    head:      Hit;
    queue:     Hit;
    arrivals:  Sequence;
    expected:  Sequence;
    waited:    boolean;
  end;

var
  port:         array [Port] of HitPort;
  last:         Port;
  credit:       boolean;
  bank_lock:    array [Bank] of boolean;

  engine:       Engine;
  engine_channel: Channel;

  -- tables, each word old or new relative to the update in progress
  coef:         array [Channel] of array [Segment] of Version;
  param:        array [Channel] of Version;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function bank_of(c: Channel): Bank;
begin
  return c % BANKS;
end;

function eligible(p: Port): boolean;
begin
  return port[p].head.valid & !bank_lock[bank_of(port[p].head.channel)] & credit;
end;

function writes(b: Bank): boolean;
begin
  return (engine = WRITE0 | engine = WRITE1 | engine = PARAM_WRITE) & bank_of(engine_channel) = b;
end;

function locks(e: Engine): boolean;
begin
  return e = LOCK | e = WRITE0 | e = WRITE1 | e = PARAM_LOCK | e = PARAM_WRITE;
end;

procedure empty(var h: Hit);
begin
  h.valid := false;
  undefine h.channel;
  undefine h.sequence;
end;

-- ----------------------------------------------------------------------------
-- Core clock cycle
-- ----------------------------------------------------------------------------

ruleset arrival0: Arrival; arrival1: Arrival; command: Command; next_credit: boolean do
  rule "core cycle"
    (arrival0 = 0 | !port[0].queue.valid) &
    (arrival1 = 0 | !port[1].queue.valid) &
    (command = 0 | engine = IDLE)
  ==>
  var
    picked:     boolean;
    pick:       Port;
    candidate:  Port;
    hit:        Hit;
    next:       Engine;
    arrival:    Arrival;
  begin

    -- pick, round robin from the port after the last one picked
    picked := false;
    undefine pick;
    for step: 1 .. PORTS do
      candidate := (last + step) % PORTS;
      if !picked & eligible(candidate) then
        picked := true;
        pick   := candidate;
      endif;
    endfor;

    cover port[0].head.valid & port[1].head.valid & credit &
          bank_of(port[0].head.channel) = bank_of(port[1].head.channel) "two heads on one bank";
    cover exists p: Port do port[p].head.valid & credit & bank_lock[bank_of(port[p].head.channel)] endexists
          "head waits on a locked bank";

    -- bounded wait of an eligible port
    for p: Port do
      if eligible(p) & !(picked & pick = p) then
        assert !port[p].waited "eligible port passed over twice";
        port[p].waited := true;
      endif;
    endfor;

    -- read at the end of the pick cycle
    if picked then
      hit := port[pick].head;
      assert !writes(bank_of(hit.channel)) "bank read and written in one cycle";
      assert coef[hit.channel][0] = coef[hit.channel][1] "hit reads old and new words of one update";
      assert hit.sequence = port[pick].expected "hits of one port out of order";
      port[pick].expected := (port[pick].expected + 1) % SEQUENCE;
      port[pick].waited   := false;
      last := pick;
      empty(port[pick].head);
    endif;

    -- writes at the end of W and W+1
    next := engine;
    switch engine
    case IDLE:
      if command != 0 then
        engine_channel := (command - 1) % CHANNELS;
        if command <= CHANNELS then
          next := LOCK;
        else
          next := PARAM_LOCK;
        endif;
      endif;
    case LOCK:
      next := WRITE0;
    case WRITE0:
      coef[engine_channel][0] := NEW;
      next := WRITE1;
    case WRITE1:
      coef[engine_channel][1] := NEW;
      next := IDLE;
    case PARAM_LOCK:
      next := PARAM_WRITE;
    case PARAM_WRITE:
      param[engine_channel] := NEW;
      next := IDLE;
    endswitch;
    engine := next;

    -- the new words become the old words of the next update
    if engine = IDLE then
      for c: Channel do
        coef[c][0] := OLD;
        coef[c][1] := OLD;
        param[c]   := OLD;
      endfor;
      undefine engine_channel;
    endif;

    -- registered lock and credit for the next cycle
    for b: Bank do
      bank_lock[b] := locks(engine) & bank_of(engine_channel) = b;
    endfor;
    credit := next_credit;

    -- head registers reload from the receive FIFO, then arrivals
    for p: Port do
      if !port[p].head.valid & port[p].queue.valid then
        port[p].head := port[p].queue;
        empty(port[p].queue);
      endif;
      if p = 0 then arrival := arrival0; else arrival := arrival1; endif;
      if arrival != 0 then
        port[p].queue.valid    := true;
        port[p].queue.channel  := arrival - 1;
        port[p].queue.sequence := port[p].arrivals;
        port[p].arrivals := (port[p].arrivals + 1) % SEQUENCE;
      endif;
      if !port[p].head.valid then
        port[p].waited := false;
      endif;
    endfor;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p: Port do
    empty(port[p].head);
    empty(port[p].queue);
    port[p].arrivals := 0;
    port[p].expected := 0;
    port[p].waited   := false;
  endfor;
  last   := PORTS - 1;
  credit := true;
  for b: Bank do
    bank_lock[b] := false;
  endfor;
  engine := IDLE;
  undefine engine_channel;
  for c: Channel do
    coef[c][0] := OLD;
    coef[c][1] := OLD;
    param[c]   := OLD;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "port 0 head is picked"
  !port[0].head.valid;

liveness "port 1 head is picked"
  !port[1].head.valid;
