-- 0 is the intended design, 1 to 7 are the broken variants listed in README.rst
const
  FAULT : 0;

  LINKS : 2;
  SLOTS : 2;
  COUNT : 4;
  EVENTS : 4;
  COUNT_BITS : 2;
  DRAIN_CYCLES : 40;

type
  link_t : 0..LINKS-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..COUNT-1;
  event_t : 0..EVENTS-1;
  pending_t : 0..SLOTS;

  owner_t : enum { FREE, OPEN, FILLED, READING };
  reset_t : enum { RUN, DISARM, HOLD, DRAIN, RELEASE, ARMING };
  sequencer_t : enum { WAIT, READ };

  -- owner is a checker field; packet is the event number of the stored
  -- packet, undefined for a slot closed late, missing or unaligned
  slot_r : record
    owner : owner_t;
    trigger : event_t;
    packet : event_t;
  end;

  -- a count register that the other clock samples; previous is the value
  -- before the last change, valid only until the first sampling edge after it
  crossing_r : record
    count : count_t;
    previous : count_t;
    changed : boolean;
  end;

  link_r : record
    slot : array [slot_t] of slot_r;
    fill : crossing_r;
    receiving : boolean;
  end;

  state_r : record
    rst_n : boolean;

    -- link domain
    link_por1 : boolean;
    link_por2 : boolean;
    request_sync1 : boolean;
    request_sync2 : boolean;
    ready_sync1 : boolean;
    ready_sync2 : boolean;
    link_resetting : boolean;
    armed : boolean;
    trigger : event_t;
    accepted : count_t;
    free_sync1 : count_t;
    free_sync2 : count_t;
    link : array [link_t] of link_r;

    -- core domain
    core_por1 : boolean;
    core_por2 : boolean;
    fill_sync1 : array [link_t] of count_t;
    fill_sync2 : array [link_t] of count_t;
    ack_sync1 : boolean;
    ack_sync2 : boolean;
    armed_sync1 : boolean;
    armed_sync2 : boolean;
    reset_state : reset_t;
    request : boolean;
    ready : boolean;
    sequencer : sequencer_t;
    read : count_t;
    free : crossing_r;

    -- checker
    trigger_seen : event_t;
    pending_count : pending_t;
    pending : array [slot_t] of event_t;
  end;

var
  dcc : state_r;

function encode(value : count_t) : count_t;
begin
  if FAULT = 2 then
    return value;
  end;
  return value ^ (value >> 1);
end;

function decode(code : count_t) : count_t;
var value : count_t;
begin
  if FAULT = 2 then
    return code;
  end;
  value := code;
  for shift := 1 to COUNT_BITS - 1 do
    value := value ^ (code >> shift);
  end;
  return value;
end;

-- a sampling edge close to a change takes each bit from either side of it
function sample(register : crossing_r; mix : count_t) : count_t;
var new_code : count_t;
var old_code : count_t;
var result : count_t;
var weight : count_t;
begin
  new_code := encode(register.count);
  if !register.changed then
    return new_code;
  end;
  old_code := encode(register.previous);
  result := 0;
  weight := 1;
  for bit := 0 to COUNT_BITS - 1 do
    if (mix / weight) % 2 = 1 then
      result := result + ((old_code / weight) % 2) * weight;
    else
      result := result + ((new_code / weight) % 2) * weight;
    end;
    if bit < COUNT_BITS - 1 then
      weight := weight * 2;
    end;
  end;
  return result;
end;

procedure load(var register : crossing_r; value : count_t);
begin
  if value != register.count then
    register.previous := register.count;
    register.changed := true;
  end;
  register.count := value;
end;

procedure settle(var register : crossing_r);
begin
  register.changed := false;
  undefine register.previous;
end;

procedure clear_crossing(var register : crossing_r);
begin
  register.count := 0;
  settle(register);
end;

function mix_of(mix : 0..15; l : link_t) : count_t;
begin
  return (mix >> (COUNT_BITS * l)) % COUNT;
end;

function link_in_reset() : boolean;
begin
  return !dcc.link_por2 | dcc.request_sync2;
end;

function core_released() : boolean;
begin
  return dcc.core_por2 & (dcc.reset_state = ARMING | dcc.reset_state = RUN | dcc.reset_state = DISARM);
end;

-- link domain state
procedure reset_link_logic();
begin
  dcc.armed := false;
  dcc.ready_sync1 := false;
  dcc.ready_sync2 := false;
  if FAULT != 4 then
    dcc.trigger := 0;
  end;
  dcc.accepted := 0;
  for l : link_t do
    for s : slot_t do
      dcc.link[l].slot[s].owner := FREE;
      undefine dcc.link[l].slot[s].trigger;
      undefine dcc.link[l].slot[s].packet;
    end;
    if FAULT != 7 then
      load(dcc.link[l].fill, 0);
    end;
    dcc.link[l].receiving := false;
  end;
  dcc.free_sync1 := 0;
  dcc.free_sync2 := 0;

  dcc.trigger_seen := 0;
  dcc.pending_count := 0;
  undefine dcc.pending;
end;

procedure reset_core_logic();
begin
  for l : link_t do
    dcc.fill_sync1[l] := 0;
    dcc.fill_sync2[l] := 0;
  end;
  dcc.ack_sync1 := false;
  dcc.ack_sync2 := false;
  dcc.armed_sync1 := false;
  dcc.armed_sync2 := false;
  dcc.reset_state := RELEASE;
  dcc.request := false;
  dcc.ready := false;
  dcc.sequencer := WAIT;
  dcc.read := 0;
  clear_crossing(dcc.free);
end;

procedure power_on_reset();
begin
  dcc.link_por1 := false;
  dcc.link_por2 := false;
  dcc.request_sync1 := false;
  dcc.request_sync2 := false;
  dcc.link_resetting := true;
  for l : link_t do
    clear_crossing(dcc.link[l].fill);
  end;
  reset_link_logic();
  dcc.trigger := 0;
  dcc.core_por1 := false;
  dcc.core_por2 := false;
  reset_core_logic();
end;

-- slot close at the oldest open slot
procedure close_oldest(l : link_t; with_packet : boolean);
var position : slot_t;
begin
  position := dcc.link[l].fill.count % SLOTS;
  assert dcc.link[l].slot[position].owner = OPEN "slot closed that is not open";
  dcc.link[l].slot[position].owner := FILLED;
  if !with_packet then
    undefine dcc.link[l].slot[position].packet;
  end;
  dcc.link[l].receiving := false;
  load(dcc.link[l].fill, (dcc.link[l].fill.count + 1) % COUNT);
end;

function open_slots(l : link_t) : count_t;
begin
  return (dcc.accepted + COUNT - dcc.link[l].fill.count) % COUNT;
end;

function room(l : link_t) : boolean;
var used : count_t;
begin
  used := (dcc.accepted + COUNT - decode(dcc.free_sync2)) % COUNT;
  return used < SLOTS;
end;

procedure output_event(aborted : boolean);
var position : slot_t;
var number : event_t;
begin
  position := dcc.read % SLOTS;
  assert dcc.pending_count > 0 "event output with no trigger accepted";
  number := dcc.link[0].slot[position].trigger;
  assert number = dcc.pending[0] "event out of trigger order";
  for l : link_t do
    assert dcc.link[l].slot[position].owner = READING "core read a slot it does not own";
    assert dcc.link[l].slot[position].trigger = number "slots of one event carry different triggers";
    if !aborted & !isundefined(dcc.link[l].slot[position].packet) then
      assert dcc.link[l].slot[position].packet = number "slot holds the packet of another event";
    end;
  end;
  for p := 0 to SLOTS - 2 do
    if p + 1 < dcc.pending_count then
      dcc.pending[p] := dcc.pending[p + 1];
    else
      undefine dcc.pending[p];
    end;
  end;
  undefine dcc.pending[SLOTS - 1];
  dcc.pending_count := dcc.pending_count - 1;
end;

-- clock edges
procedure link_edge(mix : count_t);
begin
  dcc.link_por2 := dcc.link_por1;
  dcc.link_por1 := true;
  dcc.request_sync2 := dcc.request_sync1;
  dcc.request_sync1 := dcc.request;

  if link_in_reset() then
    for l : link_t do
      for s : slot_t do
        assert dcc.link[l].slot[s].owner != READING "link reset while the core reads a slot";
      end;
    end;
    reset_link_logic();
    dcc.link_resetting := true;
  else
    dcc.link_resetting := false;
    if FAULT = 3 then
      dcc.armed := true;
    else
      dcc.armed := dcc.ready_sync2;
    end;
    dcc.ready_sync2 := dcc.ready_sync1;
    dcc.ready_sync1 := dcc.ready;
    dcc.free_sync2 := dcc.free_sync1;
    dcc.free_sync1 := sample(dcc.free, mix);
  end;

  settle(dcc.free);
end;

procedure core_edge(mix : 0..15);
begin
  dcc.core_por2 := dcc.core_por1;
  dcc.core_por1 := true;

  if dcc.core_por2 then
    dcc.ack_sync2 := dcc.ack_sync1;
    dcc.ack_sync1 := dcc.link_resetting;
    dcc.armed_sync2 := dcc.armed_sync1;
    dcc.armed_sync1 := dcc.armed;
    for l : link_t do
      dcc.fill_sync2[l] := dcc.fill_sync1[l];
      dcc.fill_sync1[l] := sample(dcc.link[l].fill, mix_of(mix, l));
    end;
  end;

  for l : link_t do
    settle(dcc.link[l].fill);
  end;
end;

-- trigger accept
procedure frame();
var fits : boolean;
var position : slot_t;
begin
  fits := true;
  for l : link_t do
    if !room(l) then
      fits := false;
    end;
  end;

  if fits then
    assert core_released() "trigger accepted while the core side is held";
    position := dcc.accepted % SLOTS;
    for l : link_t do
      assert dcc.link[l].slot[position].owner = FREE "link opened a slot it does not own";
      dcc.link[l].slot[position].owner := OPEN;
      dcc.link[l].slot[position].trigger := dcc.trigger;
    end;
    assert dcc.pending_count < SLOTS "trigger accepted without a slot";
    dcc.accepted := (dcc.accepted + 1) % COUNT;
    dcc.pending[dcc.pending_count] := dcc.trigger_seen;
    dcc.pending_count := dcc.pending_count + 1;
  end;

  dcc.trigger := (dcc.trigger + 1) % EVENTS;
  dcc.trigger_seen := (dcc.trigger_seen + 1) % EVENTS;
end;

-- packet matching
procedure header(l : link_t; number : event_t);
var position : slot_t;
var distance : event_t;
var done : boolean;
begin
  done := false;
  while !done & open_slots(l) > 0 do
    position := dcc.link[l].fill.count % SLOTS;
    distance := (number + EVENTS - dcc.link[l].slot[position].trigger) % EVENTS;
    if distance = 0 | FAULT = 1 then
      dcc.link[l].slot[position].packet := number;
      dcc.link[l].receiving := true;
      done := true;
    elsif distance < EVENTS / 2 then
      close_oldest(l, false);
    else
      done := true;
    end;
  end;
end;

-- event sequencer
function can_start() : boolean;
begin
  return core_released() & dcc.sequencer = WAIT
    & forall l : link_t do decode(dcc.fill_sync2[l]) != dcc.read endforall;
end;

procedure event_start();
var position : slot_t;
begin
  assert dcc.pending_count > 0 "phantom event started";
  position := dcc.read % SLOTS;
  for l : link_t do
    assert dcc.link[l].slot[position].owner = FILLED "core reads a slot that is not filled";
    dcc.link[l].slot[position].owner := READING;
  end;
  dcc.sequencer := READ;
  if FAULT = 5 then
    load(dcc.free, (dcc.free.count + 1) % COUNT);
  end;
end;

procedure event_end();
var position : slot_t;
begin
  output_event(false);
  position := dcc.read % SLOTS;
  for l : link_t do
    dcc.link[l].slot[position].owner := FREE;
    undefine dcc.link[l].slot[position].trigger;
    undefine dcc.link[l].slot[position].packet;
  end;
  dcc.read := (dcc.read + 1) % COUNT;
  if FAULT != 5 then
    load(dcc.free, (dcc.free.count + 1) % COUNT);
  end;
  dcc.sequencer := WAIT;
end;

-- register reset sequence
function can_disarm() : boolean;
begin
  return dcc.reset_state = DISARM & (!dcc.armed_sync2 | FAULT = 6);
end;

procedure disarmed();
var position : slot_t;
begin
  if dcc.sequencer = READ then
    output_event(true);
    position := dcc.read % SLOTS;
    for l : link_t do
      dcc.link[l].slot[position].owner := FILLED;
    end;
    dcc.sequencer := WAIT;
  end;
  dcc.request := true;
  dcc.reset_state := HOLD;
end;

procedure link_held();
begin
  dcc.read := 0;
  load(dcc.free, 0);
  dcc.reset_state := DRAIN;
end;

function counts_zero() : boolean;
begin
  return forall l : link_t do dcc.fill_sync1[l] = 0 & dcc.fill_sync2[l] = 0 endforall;
end;

-- one core cycle of the drain check, first enabled action only
procedure core_step();
begin
  if dcc.sequencer = READ then
    event_end();
  elsif can_start() then
    event_start();
  elsif can_disarm() then
    disarmed();
  elsif dcc.reset_state = HOLD & dcc.ack_sync2 then
    link_held();
  elsif dcc.reset_state = DRAIN & counts_zero() then
    dcc.request := false;
    dcc.reset_state := RELEASE;
  elsif dcc.reset_state = RELEASE & !dcc.ack_sync2 then
    dcc.ready := true;
    dcc.reset_state := ARMING;
  elsif dcc.reset_state = ARMING & dcc.armed_sync2 then
    dcc.reset_state := RUN;
  end;
end;

function idle() : boolean;
begin
  return dcc.rst_n & dcc.core_por2 & dcc.reset_state = RUN & dcc.armed & dcc.sequencer = WAIT & dcc.pending_count = 0
    & forall l : link_t do forall s : slot_t do dcc.link[l].slot[s].owner = FREE endforall endforall;
end;

startstate
begin
  dcc.rst_n := false;
  power_on_reset();
end;

-- reset pin
rule "rst_n falls"
  dcc.rst_n
==>
begin
  dcc.rst_n := false;
  power_on_reset();
end;

rule "rst_n rises"
  !dcc.rst_n
==>
begin
  dcc.rst_n := true;
end;

ruleset mix : count_t do
rule "link clock edge"
  dcc.rst_n & (mix = 0 | dcc.free.changed)
==>
begin
  link_edge(mix);
end;
end;

ruleset mix : 0..15 do
rule "core clock edge"
  dcc.rst_n & forall l : link_t do mix_of(mix, l) = 0 | dcc.link[l].fill.changed endforall
==>
begin
  core_edge(mix);
end;
end;

rule "lnk_frame"
  dcc.rst_n & !link_in_reset() & dcc.armed
==>
begin
  frame();
end;

ruleset l : link_t; number : event_t do
rule "packet header"
  dcc.rst_n & !link_in_reset() & !dcc.link[l].receiving
==>
begin
  header(l, number);
end;
end;

-- a short packet closes its slot like a complete one
ruleset l : link_t do
rule "packet ends"
  dcc.rst_n & !link_in_reset() & dcc.link[l].receiving
==>
begin
  close_oldest(l, true);
end;

-- timeout, alignment lost or link disabled
rule "closed without packet"
  dcc.rst_n & !link_in_reset() & open_slots(l) > 0
==>
begin
  close_oldest(l, false);
end;
end;

rule "event start"
  dcc.rst_n & can_start()
==>
begin
  event_start();
end;

rule "event end"
  dcc.rst_n & dcc.core_por2 & dcc.sequencer = READ
==>
begin
  event_end();
end;

rule "LINK_RST or CORE_RST written"
  dcc.rst_n & dcc.core_por2 & dcc.reset_state = RUN
==>
begin
  dcc.ready := false;
  dcc.reset_state := DISARM;
end;

rule "link side disarmed"
  dcc.rst_n & dcc.core_por2 & can_disarm()
==>
begin
  disarmed();
end;

rule "link domain in reset"
  dcc.rst_n & dcc.core_por2 & dcc.reset_state = HOLD & dcc.ack_sync2
==>
begin
  link_held();
end;

rule "counts read zero"
  dcc.rst_n & dcc.core_por2 & dcc.reset_state = DRAIN & counts_zero()
==>
begin
  dcc.request := false;
  dcc.reset_state := RELEASE;
end;

rule "link domain released"
  dcc.rst_n & dcc.core_por2 & dcc.reset_state = RELEASE & !dcc.ack_sync2
==>
begin
  dcc.ready := true;
  dcc.reset_state := ARMING;
end;

-- a reset written before the link side has armed waits here, because the
-- disarm must see armed fall and not a stale low
rule "link side armed"
  dcc.rst_n & dcc.core_por2 & dcc.reset_state = ARMING & dcc.armed_sync2
==>
begin
  dcc.reset_state := RUN;
end;

-- return to idle: stimulus stopped, every open slot closed by its packet or
-- timeout, both clocks in turn. the state is restored afterwards, so the
-- check adds no states
rule "returns to idle"
  true
==>
var saved : state_r;
var cycles : 0..DRAIN_CYCLES;
begin
  saved := dcc;
  cycles := 0;
  dcc.rst_n := true;
  while !idle() & cycles < DRAIN_CYCLES do
    link_edge(0);
    if !link_in_reset() then
      for l : link_t do
        if open_slots(l) > 0 then
          close_oldest(l, dcc.link[l].receiving);
        end;
      end;
    end;
    core_edge(0);
    if dcc.core_por2 then
      core_step();
    end;
    cycles := cycles + 1;
  end;
  assert idle() "no return to idle";
  dcc := saved;
end;
