-- Copy, dirty-line and commit protocol

const
  FRAMES : 1;
  SLOTS : 1;
  LINES : 2;
  ORDER_DELAY : 3;
  RECOPY_PASSES : 1;
  AXI_ERRORS : true;

  -- Each rule below is one the design follows. Setting one to false brings
  -- back the behaviour that the rule replaced, so the checks can be seen to
  -- fail on it.
  TAKEN_STATE : true;
  PENDING_SETS : true;
  READ_AFTER_CLEAR : true;
  PASS_WAITS_FOR_RESPONSES : true;
  FIRST_READ_DELAY : true;
  RECOPY_READ_DELAY : true;
  COMPARE_AFTER_INIT : true;
  FENCE_DRAINS_DIRTY_SETS : true;
  FENCE_DRAINS_STATE_SETS : true;
  FENCE_REOPENS_ON_DIRTY : true;
  ABORT_WAITS_FOR_RESPONSES : true;

  -- Order checks restate rules that are also guards. Turning them off lets a
  -- run go on to the data or message check that the broken rule defeats.
  ORDER_CHECKS : true;

type
  frame_t : 0..FRAMES-1;
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  lane_t : 0..1;
  delay_t : 0..ORDER_DELAY;
  pass_t : 0..RECOPY_PASSES;

  frame_state_t : enum { HOT, COLD, TAKEN, PARKED };
  phase_t : enum { FREE, INIT, COPY, COMMIT, ABORT };
  stage_t : enum { IDLE, READ, WRITE, RESPONSE };
  fence_t : enum { OPEN, DRAIN, PARK, REMAP };
  state_write_t : enum { ACCESS, PARK_MARK, RELEASE };

  transfer_t : record
    stage : stage_t;
    current : boolean;
    fault : boolean;
  end;

  slot_record_t : record
    phase : phase_t;
    frame : frame_t;
    compare : boolean;
    passes : pass_t;
    fault : boolean;
    init : array [line_t] of boolean;
    clearing : array [line_t] of boolean;
    cleared : array [line_t] of boolean;
    wait : array [line_t] of delay_t;
    todo : array [line_t] of boolean;
    copy_current : array [line_t] of boolean;
    transfer : array [line_t] of transfer_t;
  end;

  pending_set_t : record
    slot : slot_t;
    line : line_t;
  end;

  state_set_t : record
    kind : state_write_t;
    frame : frame_t;
  end;

  lane_record_t : record
    accepted : boolean;
    pending : pending_set_t;
    state_set : state_set_t;
  end;

var
  frame_state : array [frame_t] of frame_state_t;
  remapped : array [frame_t] of boolean;
  victim : frame_t;
  slot : array [slot_t] of slot_record_t;
  dirty : array [slot_t] of array [line_t] of boolean;
  lane : array [lane_t] of lane_record_t;
  write_age : array [frame_t] of array [line_t] of delay_t;
  port_busy : boolean;
  fence : fence_t;
  fence_slot : slot_t;

-- Queries

function owner(f : frame_t) : boolean;
begin
  for s : slot_t do
    if slot[s].phase != FREE & slot[s].frame = f then
      return true;
    end;
  end;
  return false;
end;

function idle_transfers(s : slot_t) : boolean;
begin
  for l : line_t do
    if slot[s].transfer[l].stage != IDLE then
      return false;
    end;
  end;
  return true;
end;

function any_dirty(s : slot_t) : boolean;
begin
  for l : line_t do
    if dirty[s][l] then
      return true;
    end;
  end;
  return false;
end;

function any_todo(s : slot_t) : boolean;
begin
  for l : line_t do
    if slot[s].todo[l] | slot[s].clearing[l] then
      return true;
    end;
  end;
  return false;
end;

function init_done(s : slot_t) : boolean;
begin
  for l : line_t do
    if slot[s].init[l] then
      return false;
    end;
  end;
  return true;
end;

function pending_to(s : slot_t; l : line_t) : boolean;
begin
  for n : lane_t do
    if !isundefined(lane[n].pending.slot) then
      if lane[n].pending.slot = s & lane[n].pending.line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function dirty_sets_drained() : boolean;
begin
  for n : lane_t do
    if !isundefined(lane[n].pending.slot) then
      return false;
    end;
  end;
  return true;
end;

function state_sets_drained() : boolean;
begin
  for n : lane_t do
    if !isundefined(lane[n].state_set.frame) then
      return false;
    end;
  end;
  return true;
end;

function no_write_due() : boolean;
begin
  for f : frame_t do
    for l : line_t do
      if !isundefined(write_age[f][l]) then
        if write_age[f][l] = ORDER_DELAY then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Slot bookkeeping

procedure release(s : slot_t);
begin
  if ORDER_CHECKS then
    assert idle_transfers(s) "slot released with AXI beats or responses outstanding";
  end;
  slot[s].phase := FREE;
  undefine slot[s].frame;
  slot[s].compare := false;
  slot[s].passes := 0;
  slot[s].fault := false;
  for l : line_t do
    slot[s].init[l] := false;
    slot[s].clearing[l] := false;
    slot[s].cleared[l] := false;
    undefine slot[s].wait[l];
    slot[s].todo[l] := false;
    slot[s].copy_current[l] := false;
  end;
end;

procedure start_recopy(s : slot_t);
begin
  if slot[s].passes = RECOPY_PASSES then
    slot[s].phase := ABORT;
  else
    slot[s].passes := slot[s].passes + 1;
    slot[s].phase := COPY;
    for l : line_t do
      if dirty[s][l] then
        slot[s].todo[l] := true;
        slot[s].clearing[l] := true;
        slot[s].cleared[l] := false;
        if READ_AFTER_CLEAR then
          undefine slot[s].wait[l];
        else
          slot[s].wait[l] := 0;
        end;
      end;
    end;
  end;
end;

-- Time

-- A cycle ends only when no write is due at the DDR5 controller, so every
-- accepted write lands within ORDER_DELAY cycles of its notification. Without
-- pending sets, a set is lost only when another write holds the port.
rule "cycle"
  no_write_due()
  & (PENDING_SETS | port_busy | dirty_sets_drained())
==>
begin
  for f : frame_t do
    for l : line_t do
      if !isundefined(write_age[f][l]) then
        write_age[f][l] := write_age[f][l] + 1;
      end;
    end;
  end;

  for s : slot_t do
    for l : line_t do
      if !isundefined(slot[s].wait[l]) then
        if slot[s].wait[l] < ORDER_DELAY then
          slot[s].wait[l] := slot[s].wait[l] + 1;
        end;
      end;
    end;

    -- enter the compare on the cycle after the last init clear
    if slot[s].phase = INIT & !COMPARE_AFTER_INIT & !slot[s].compare then
      slot[s].compare := true;
      for l : line_t do
        slot[s].wait[l] := 0;
      end;
    elsif slot[s].phase = INIT & init_done(s) then
      slot[s].phase := COPY;
      for l : line_t do
        slot[s].todo[l] := true;
        slot[s].cleared[l] := true;
      end;
      if COMPARE_AFTER_INIT then
        slot[s].compare := true;
        for l : line_t do
          slot[s].wait[l] := 0;
        end;
      end;
    end;
  end;

  for n : lane_t do
    lane[n].accepted := false;
    if !PENDING_SETS then
      undefine lane[n].pending;
    end;
  end;
  port_busy := false;
end;

-- Access lanes

-- A second write to a line in flight restarts its age, so the older write
-- may land as late as the newer one. This only widens the timing.
ruleset n : lane_t; f : frame_t; l : line_t do
  rule "write notification"
    fence = OPEN
    & !lane[n].accepted
    & isundefined(lane[n].pending.slot)
    & isundefined(lane[n].state_set.frame)
    & !remapped[f]
  ==>
  begin
    lane[n].accepted := true;
    lane[n].state_set.kind := ACCESS;
    lane[n].state_set.frame := f;
    write_age[f][l] := 0;
    for s : slot_t do
      if slot[s].phase != FREE & slot[s].compare & slot[s].frame = f then
        lane[n].pending.slot := s;
        lane[n].pending.line := l;
      end;
    end;
  end;
end;

-- Line data is kept as current or stale instead of as a version number. A
-- write that lands makes every copy of its line stale, in flight or already
-- in the slow frame.
ruleset f : frame_t; l : line_t do
  rule "write lands at the DDR5 controller"
    !isundefined(write_age[f][l])
  ==>
  begin
    undefine write_age[f][l];
    for s : slot_t do
      if slot[s].phase != FREE & slot[s].frame = f then
        slot[s].copy_current[l] := false;
        if slot[s].transfer[l].stage != IDLE then
          slot[s].transfer[l].current := false;
        end;
      end;
    end;
  end;
end;

-- Frame state bank

ruleset n : lane_t do
  rule "state write lands in the bank"
    !isundefined(lane[n].state_set.frame)
  ==>
  var f : frame_t;
  begin
    f := lane[n].state_set.frame;
    switch lane[n].state_set.kind
    case ACCESS:
      if frame_state[f] != TAKEN then
        frame_state[f] := HOT;
      end;
    case PARK_MARK:
      assert frame_state[f] = TAKEN "park mark on a frame that is not taken";
      frame_state[f] := PARKED;
    case RELEASE:
      if TAKEN_STATE then
        assert frame_state[f] = TAKEN "abort release on a frame that is not taken";
      end;
      frame_state[f] := HOT;
    end;
    undefine lane[n].state_set;
  end;
end;

ruleset f : frame_t do
  rule "sweep ages a hot frame"
    frame_state[f] = HOT
  ==>
  begin
    frame_state[f] := COLD;
  end;

  rule "sweep takes a cold frame"
    frame_state[f] = COLD & isundefined(victim)
  ==>
  begin
    assert !owner(f) & !remapped[f] "frame taken while it is being copied or after its remap";
    if TAKEN_STATE then
      frame_state[f] := TAKEN;
    else
      frame_state[f] := PARKED;
    end;
    victim := f;
  end;
end;

-- Dirty-line tracker write port

-- Slot initialization and re-copy clears each step through their words in
-- order, so only the word at the head of each walk can merge with a set.
function init_head(s : slot_t; l : line_t) : boolean;
begin
  for k : line_t do
    if slot[s].init[k] then
      return k = l;
    end;
  end;
  return false;
end;

function clear_head(s : slot_t; l : line_t) : boolean;
begin
  for k : line_t do
    if slot[s].clearing[k] then
      return k = l;
    end;
  end;
  return false;
end;

-- One write a cycle. Every request to the chosen word merges into it, and a
-- set wins over a clear.
ruleset s : slot_t; l : line_t do
  rule "dirty port write"
    !port_busy
    & (pending_to(s, l) | init_head(s, l) | clear_head(s, l))
  ==>
  var
    initializing : boolean;
    recopy_clear : boolean;
  begin
    port_busy := true;
    initializing := init_head(s, l);
    recopy_clear := clear_head(s, l);
    if pending_to(s, l) then
      dirty[s][l] := true;
      for n : lane_t do
        if !isundefined(lane[n].pending.slot) then
          if lane[n].pending.slot = s & lane[n].pending.line = l then
            undefine lane[n].pending;
          end;
        end;
      end;
    else
      dirty[s][l] := false;
    end;
    if initializing then
      slot[s].init[l] := false;
    end;
    if recopy_clear then
      slot[s].clearing[l] := false;
      slot[s].cleared[l] := true;
      if READ_AFTER_CLEAR then
        slot[s].wait[l] := 0;
      end;
    end;
  end;
end;

-- Copy control

ruleset s : slot_t do
  rule "slot takes a victim"
    slot[s].phase = FREE & !isundefined(victim)
  ==>
  begin
    assert !owner(victim) "frame placed in a second slot";
    slot[s].phase := INIT;
    slot[s].frame := victim;
    undefine victim;
    for l : line_t do
      slot[s].init[l] := true;
    end;
  end;
end;

ruleset s : slot_t; l : line_t do
  rule "read request"
    slot[s].phase = COPY
    & slot[s].todo[l]
    & !slot[s].fault
    & slot[s].transfer[l].stage = IDLE
    & (slot[s].cleared[l] | !READ_AFTER_CLEAR)
    & (slot[s].wait[l] = ORDER_DELAY
       | (slot[s].passes = 0 & !FIRST_READ_DELAY)
       | (slot[s].passes > 0 & !RECOPY_READ_DELAY))
  ==>
  begin
    if ORDER_CHECKS then
      assert slot[s].cleared[l] "read issued before its dirty bits were cleared";
      assert slot[s].wait[l] = ORDER_DELAY "read issued within the order delay";
    end;
    slot[s].todo[l] := false;
    slot[s].transfer[l].stage := READ;
    slot[s].transfer[l].current := true;
    slot[s].transfer[l].fault := false;
  end;

  rule "read data"
    slot[s].transfer[l].stage = READ
  ==>
  begin
    assert slot[s].phase != FREE & slot[s].phase != INIT "read data for a slot that expects none";
    slot[s].transfer[l].stage := WRITE;
  end;

  rule "read data with error"
    AXI_ERRORS & slot[s].transfer[l].stage = READ
  ==>
  begin
    assert slot[s].phase != FREE & slot[s].phase != INIT "read data for a slot that expects none";
    slot[s].transfer[l].stage := WRITE;
    slot[s].fault := true;
  end;

  rule "slow tier takes the write"
    slot[s].transfer[l].stage = WRITE
  ==>
  begin
    slot[s].copy_current[l] := slot[s].transfer[l].current;
    slot[s].transfer[l].stage := RESPONSE;
  end;

  rule "slow tier takes the write with error"
    AXI_ERRORS & slot[s].transfer[l].stage = WRITE
  ==>
  begin
    slot[s].copy_current[l] := slot[s].transfer[l].current;
    slot[s].transfer[l].stage := RESPONSE;
    slot[s].transfer[l].fault := true;
  end;

  rule "write response"
    slot[s].transfer[l].stage = RESPONSE
  ==>
  begin
    assert slot[s].phase = COPY | slot[s].phase = COMMIT | slot[s].phase = ABORT "write response for a slot that expects none";
    if slot[s].transfer[l].fault then
      slot[s].fault := true;
    end;
    slot[s].transfer[l].stage := IDLE;
    undefine slot[s].transfer[l].current;
    undefine slot[s].transfer[l].fault;
  end;
end;

ruleset s : slot_t do
  rule "pass ends with an error"
    slot[s].phase = COPY
    & slot[s].fault
    & (idle_transfers(s) | !ABORT_WAITS_FOR_RESPONSES)
  ==>
  begin
    slot[s].phase := ABORT;
  end;

  rule "pass ends"
    slot[s].phase = COPY
    & !slot[s].fault
    & !any_todo(s)
    & (idle_transfers(s) | !PASS_WAITS_FOR_RESPONSES)
  ==>
  begin
    if any_dirty(s) then
      start_recopy(s);
    else
      slot[s].phase := COMMIT;
    end;
  end;

  rule "abort releases the frame"
    slot[s].phase = ABORT
    & (idle_transfers(s) | !ABORT_WAITS_FOR_RESPONSES)
    & isundefined(lane[0].state_set.frame)
  ==>
  begin
    lane[0].state_set.kind := RELEASE;
    lane[0].state_set.frame := slot[s].frame;
    release(s);
  end;
end;

-- Commit unit

ruleset s : slot_t do
  rule "fence closes the lanes"
    slot[s].phase = COMMIT & fence = OPEN
  ==>
  begin
    fence := DRAIN;
    fence_slot := s;
  end;
end;

rule "fence checks the bitmap"
  fence = DRAIN
  & (dirty_sets_drained() | !FENCE_DRAINS_DIRTY_SETS)
  & (state_sets_drained() | !FENCE_DRAINS_STATE_SETS)
  & (FENCE_REOPENS_ON_DIRTY | !any_dirty(fence_slot))
==>
begin
  if any_dirty(fence_slot) then
    start_recopy(fence_slot);
    fence := OPEN;
    undefine fence_slot;
  else
    fence := PARK;
  end;
end;

rule "commit unit parks the frame"
  fence = PARK & isundefined(lane[0].state_set.frame)
==>
begin
  if TAKEN_STATE then
    lane[0].state_set.kind := PARK_MARK;
    lane[0].state_set.frame := slot[fence_slot].frame;
  end;
  fence := REMAP;
end;

rule "remap handshake"
  fence = REMAP
==>
var
  s : slot_t;
  f : frame_t;
begin
  s := fence_slot;
  f := slot[s].frame;
  if ORDER_CHECKS then
    assert idle_transfers(s) "remap before the last write response of the frame";
  end;
  for l : line_t do
    assert slot[s].copy_current[l] & isundefined(write_age[f][l]) "lost write: slow frame misses the newest data of a line";
  end;
  remapped[f] := true;
  fence := OPEN;
  undefine fence_slot;
  release(s);
end;

-- Start

startstate
begin
  for f : frame_t do
    frame_state[f] := HOT;
    remapped[f] := false;
    for l : line_t do
      undefine write_age[f][l];
    end;
  end;
  undefine victim;

  for s : slot_t do
    undefine slot[s];
    for l : line_t do
      slot[s].transfer[l].stage := IDLE;
      dirty[s][l] := false;
    end;
    release(s);
  end;

  for n : lane_t do
    lane[n].accepted := false;
    undefine lane[n].pending;
    undefine lane[n].state_set;
  end;
  port_busy := false;
  fence := OPEN;
  undefine fence_slot;
end;

-- Properties

liveness "every slot can drain and the fence can open"
  fence = OPEN & forall s : slot_t do slot[s].phase = FREE end;
