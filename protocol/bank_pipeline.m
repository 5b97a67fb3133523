-- Bank read-merge-write pipeline

const
  WORDS : 2;
  FRAMES : 2;
  THRESHOLD : 1;
  -- Ages of cold frames stop here instead of 7. Ages at or above the
  -- threshold all behave alike.
  AGE_LIMIT : 1;
  HAND_GAP : 4;
  WAIT_LIMIT : 9;

  -- Each rule below is one the design follows. Setting one to false brings
  -- back the behaviour that the rule replaced, so the checks can be seen to
  -- fail on it.
  FORWARDING : true;
  SCOREBOARD : true;
  HAND_ANNOUNCE : true;
  LANE_ROUND_ROBIN : true;
  SET_CANCELS_VICTIM : true;

  -- Inputs. ACCESS_SETS false leaves only park marks and abort releases on
  -- the set lanes, so one check can fail ahead of the others. PARK_AFTER_TAKE
  -- true holds a park or release until its take is in the SRAM.
  ACCESS_SETS : true;
  PARK_AFTER_TAKE : false;

type
  word_t : 0..WORDS-1;
  frame_t : 0..FRAMES-1;
  lane_t : 0..1;
  age_t : 0..7;
  wait_t : 0..WAIT_LIMIT;
  ahead_t : 0..2;
  rest_t : 0..HAND_GAP-3;

  frame_state_t : record
    ref : boolean;
    age : age_t;
  end;
  bank_word_t : array [frame_t] of frame_state_t;
  flags_t : array [frame_t] of boolean;

  update_t : enum { NONE, SET, PARK, RELEASE };

  request_t : record
    valid : boolean;
    word : word_t;
    update : array [frame_t] of update_t;
    sweep : boolean;
    take : boolean;
    expected : bank_word_t;
    expected_flags : flags_t;
  end;

  lane_request_t : record
    word : word_t;
    frame : frame_t;
    kind : update_t;
    wait : wait_t;
  end;

var
  sram : array [word_t] of bank_word_t;
  reference : array [word_t] of bank_word_t;

  granted_1 : boolean;
  granted_2 : boolean;
  bank_input : request_t;
  sram_read : request_t;
  merge : request_t;
  read_data : bank_word_t;
  write_back : request_t;
  write_data : bank_word_t;
  flags : flags_t;
  response : request_t;
  response_flags : flags_t;

  lane : array [lane_t] of lane_request_t;
  priority : lane_t;

  hand_ahead : ahead_t;
  hand_rest : rest_t;
  hand_word : word_t;
  hand_take : boolean;

-- Frame state

-- Only word 0 holds tracked frames. The others take part in the scheduling
-- alone.
function tracked(w : word_t) : boolean;
begin
  return w = 0;
end;

function taken(s : frame_state_t) : boolean;
begin
  return s.ref & s.age = 6;
end;

function parked(s : frame_state_t) : boolean;
begin
  return s.ref & s.age = 7;
end;

function hot() : frame_state_t;
var s : frame_state_t;
begin
  s.ref := true;
  s.age := 0;
  return s;
end;

-- One frame's update in one grant. A set and a sweep in one grant give
-- ref 1, age 0 and no victim.
function next_state(s : frame_state_t; u : update_t; sweep : boolean; take : boolean) : frame_state_t;
var n : frame_state_t;
begin
  n := s;
  switch u
  case SET:
    if !taken(s) then
      n := hot();
    end;
  case PARK:
    assert taken(s) "park mark on a frame that is not taken";
    n.age := 7;
  case RELEASE:
    assert taken(s) "abort release on a frame that is not taken";
    n := hot();
  case NONE:
    if sweep & !taken(s) & !parked(s) then
      if s.ref then
        n.ref := false;
      else
        if s.age < AGE_LIMIT then
          n.age := s.age + 1;
        end;
        if n.age >= THRESHOLD & take then
          n.ref := true;
          n.age := 6;
        end;
      end;
    end;
  end;
  return n;
end;

function victim(s : frame_state_t; u : update_t; sweep : boolean) : boolean;
begin
  return u = NONE & sweep & !s.ref & (s.age = AGE_LIMIT | s.age + 1 >= THRESHOLD);
end;

-- Requests

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure add_lane(var r : request_t; n : lane_t);
begin
  r.update[lane[n].frame] := lane[n].kind;
  undefine lane[n];
end;

-- A second lane joins a grant when it names the same word, and the same
-- frame only with the same kind.
function joins(r : request_t; n : lane_t) : boolean;
begin
  if isundefined(lane[n].word) then
    return false;
  end;
  if lane[n].word != r.word then
    return false;
  end;
  return r.update[lane[n].frame] = NONE | r.update[lane[n].frame] = lane[n].kind;
end;

procedure start_request(var r : request_t; w : word_t);
begin
  r.valid := true;
  r.word := w;
  r.sweep := false;
  r.take := false;
  for f : frame_t do
    r.update[f] := NONE;
  end;
end;

-- Apply a grant to the reference word, in grant order
procedure grant(var r : request_t);
var w : bank_word_t;
begin
  w := reference[r.word];
  for f : frame_t do
    r.expected_flags[f] := victim(w[f], r.update[f], r.sweep);
    r.expected[f] := next_state(w[f], r.update[f], r.sweep, r.take);
  end;
  reference[r.word] := r.expected;
end;

-- Checks on each SRAM write

procedure check_write(r : request_t; d : bank_word_t);
var e : frame_state_t;
begin
  for f : frame_t do
    e := r.expected[f];
    if e != d[f] then
      assert !(e.ref & e.age = 0) "lost set: a granted set is missing from the word written after it";
      assert e.ref & !taken(e) "lost sweep update";
    end;
  end;
  assert r.expected = d "updates to one word applied out of grant order";
end;

-- Requests from outside

-- A lane or the hand fills an empty register at any point in a cycle, and
-- the scheduler sees it at the next clock edge.
-- The commit unit parks or releases only a taken frame.
ruleset w : word_t; f : frame_t; k : update_t do
  rule "set lane 0 request"
    isundefined(lane[0].word)
    & k != NONE
    & (tracked(w) | f = 0)
    & ((k = SET & ACCESS_SETS)
       | (k != SET & tracked(w) & taken(reference[w][f])
          & (taken(sram[w][f]) | !PARK_AFTER_TAKE)))
  ==>
  begin
    lane[0].word := w;
    lane[0].frame := f;
    lane[0].kind := k;
    lane[0].wait := 0;
  end;
end;

ruleset w : word_t; f : frame_t do
  rule "set lane 1 request"
    ACCESS_SETS
    & isundefined(lane[1].word)
    & (tracked(w) | f = 0)
  ==>
  begin
    lane[1].word := w;
    lane[1].frame := f;
    lane[1].kind := SET;
    lane[1].wait := 0;
  end;
end;

ruleset take : boolean do
  rule "hand announces its next request"
    isundefined(hand_ahead) & hand_rest = 0
    & (tracked(hand_word) | !take)
  ==>
  begin
    hand_ahead := 2;
    hand_take := take;
  end;
end;

-- Clock edge

rule "cycle"
  true
==>
var
  request : request_t;
  next_read_data : bank_word_t;
  next_write_data : bank_word_t;
  next_flags : flags_t;
  base : bank_word_t;
  first : lane_t;
  second : lane_t;
  blocked : boolean;
  hand_now : boolean;
begin
  -- check the SRAM port
  assert !(sram_read.valid & write_back.valid) "SRAM port read and written in one cycle";

  -- read at t+2
  undefine next_read_data;
  if sram_read.valid & tracked(sram_read.word) then
    next_read_data := sram[sram_read.word];
  end;

  -- forward, merge and compare at t+3
  undefine next_flags;
  undefine next_write_data;
  if merge.valid & tracked(merge.word) then
    base := read_data;
    if FORWARDING & write_back.valid then
      if write_back.word = merge.word then
        base := write_data;
      end;
    end;
    for g : frame_t do
      if SET_CANCELS_VICTIM then
        next_flags[g] := victim(base[g], merge.update[g], merge.sweep);
      else
        next_flags[g] := victim(base[g], NONE, merge.sweep);
      end;
      next_write_data[g] := next_state(base[g], merge.update[g], merge.sweep, merge.take);
    end;
  end;

  -- write at t+4
  if write_back.valid & tracked(write_back.word) then
    check_write(write_back, write_data);
    sram[write_back.word] := write_data;
  end;

  -- hand response at t+5
  if response.valid & response.sweep & tracked(response.word) then
    assert response_flags = response.expected_flags "victim flags differ from the grant-order result";
  end;

  -- grant at t
  clear_request(request);
  blocked := SCOREBOARD & granted_2;
  hand_now := !isundefined(hand_ahead) & hand_ahead = 0;
  if LANE_ROUND_ROBIN then
    first := priority;
  else
    first := 0;
  end;
  second := 1 - first;

  if hand_now then
    assert !blocked "hand slipped: its slot was taken by an earlier grant";
    start_request(request, hand_word);
    request.sweep := true;
    request.take := hand_take;
    if joins(request, first) then
      add_lane(request, first);
    end;
    if joins(request, second) then
      add_lane(request, second);
    end;
  elsif !blocked & !(HAND_ANNOUNCE & !isundefined(hand_ahead) & hand_ahead = 2) then
    if isundefined(lane[first].word) then
      first := second;
      second := 1 - first;
    end;
    if !isundefined(lane[first].word) then
      start_request(request, lane[first].word);
      add_lane(request, first);
      if joins(request, second) then
        add_lane(request, second);
      end;
      priority := 1 - first;
    end;
  end;
  if request.valid & tracked(request.word) then
    grant(request);
  end;

  -- advance the pipeline
  response := write_back;
  response_flags := flags;
  write_back := merge;
  write_data := next_write_data;
  flags := next_flags;
  merge := sram_read;
  read_data := next_read_data;
  sram_read := bank_input;
  bank_input := request;
  granted_2 := granted_1;
  granted_1 := request.valid;

  -- advance the hand
  if hand_now then
    undefine hand_ahead;
    undefine hand_take;
    hand_word := (hand_word + 1) % WORDS;
    hand_rest := HAND_GAP - 3;
  elsif !isundefined(hand_ahead) then
    hand_ahead := hand_ahead - 1;
  elsif hand_rest > 0 then
    hand_rest := hand_rest - 1;
  end;

  -- count lane waits
  for n : lane_t do
    if !isundefined(lane[n].word) then
      assert lane[n].wait < WAIT_LIMIT "set lane starved";
      lane[n].wait := lane[n].wait + 1;
    end;
  end;
end;

-- Start

startstate
begin
  for w : word_t do
    for f : frame_t do
      sram[w][f].ref := false;
      sram[w][f].age := 0;
    end;
  end;
  reference := sram;
  granted_1 := false;
  granted_2 := false;
  clear_request(bank_input);
  clear_request(sram_read);
  clear_request(merge);
  clear_request(write_back);
  clear_request(response);
  undefine read_data;
  undefine write_data;
  undefine flags;
  undefine response_flags;
  undefine lane;
  priority := 0;
  undefine hand_ahead;
  hand_rest := 0;
  hand_word := 0;
  undefine hand_take;
end;
