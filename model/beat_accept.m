-- SIZES
const
  SKP_INTERVAL: 8;       -- 512 scaled down, so x1 takes a SKP after every flit
  EIEOS_INTERVAL: 2;     -- 32 scaled down
  OS_WORDS: 4;
  SKID_DEPTH: 2;
  BOARD_DEPTH: 5;
  LAG_MAX: 24;
  AGE_MAX: 15;
  PIPE_STAGES: 2;        -- partition input and PIPE output registers after the lane register

type
  width_t: enum { X16, X8, X1 };
  offer_t: enum { NO_BEAT, DATA_0, DATA_1, CFG_OTHER, CFG_X16, CFG_X8, CFG_X1 };
  os_t: enum { OS_EIEOS, OS_SKP, OS_WMARK };
  tag_t: 0..1;
  os_list_t: record
    count: 0..3;
    kind: array [0..2] of os_t;
    mark_width: width_t;
  end;
  entry_t: record
    data: boolean;
    tag: tag_t;
    after: os_list_t;
  end;
  slot_t: enum { SLOT_DATA, SLOT_FILL, SLOT_MARK };
  board_t: record
    slot: slot_t;
    tag: tag_t;
    width: width_t;
    age: 0..AGE_MAX;
  end;

var
  revision: 0..1;        -- 0 is revision A, 1 is revision B

  -- PORT
  ready: boolean;
  held: offer_t;         -- offer kept while ready is low
  phase: 0..1;           -- next data beat is the first (0) or second (1) half of a flit

  -- BEAT ACCEPT
  lag: 0..LAG_MAX;       -- committed lane cycles beyond the slot of a beat taken next
  width: width_t;
  skp_count: 0..SKP_INTERVAL;
  eieos_count: 0..EIEOS_INTERVAL - 1;

  -- SAMPLE AND SKID
  sample_valid: boolean;
  sample: entry_t;
  skid_count: 0..SKID_DEPTH;
  skid: array [0..SKID_DEPTH - 1] of entry_t;

  -- BEAT REGISTER AND ORDERED SETS
  beat_left: 0..16;
  beat_tag: tag_t;
  beat_after: os_list_t;
  os_queue: os_list_t;
  os_word: 0..OS_WORDS - 1;
  lane_width: width_t;
  lane_phase: 0..1;
  lane_since_skp: 0..SKP_INTERVAL;
  after_mark: boolean;

  -- SCOREBOARD
  board_count: 0..BOARD_DEPTH;
  board: array [0..BOARD_DEPTH - 1] of board_t;

function slot_len(w: width_t): 1..16;
begin
  switch w
    case X16: return 1;
    case X8:  return 2;
    case X1:  return 16;
  endswitch;
end;

-- Revision B measures the next flit as at least the marker's own 4 words. At x16 a
-- flit is 2 cycles, and a SKP could otherwise fall right behind the marker.
function next_flit(w: width_t): 1..32;
begin
  if 2 * slot_len(w) > OS_WORDS then
    return 2 * slot_len(w);
  endif;
  return OS_WORDS;
end;

function is_data(o: offer_t): boolean;
begin
  return o = DATA_0 | o = DATA_1;
end;

function is_cfg(o: offer_t): boolean;
begin
  return o = CFG_OTHER | o = CFG_X16 | o = CFG_X8 | o = CFG_X1;
end;

function cfg_width(o: offer_t): width_t;
begin
  switch o
    case CFG_X16: return X16;
    case CFG_X8:  return X8;
    else          return X1;
  endswitch;
end;

procedure add_os(var list: os_list_t; kind: os_t);
begin
  list.kind[list.count] := kind;
  list.count := list.count + 1;
end;

procedure clear_os(var list: os_list_t);
begin
  list.count := 0;
  undefine list.kind;
  undefine list.mark_width;
end;

procedure add_skp(var list: os_list_t; scheduled: boolean);
begin
  if scheduled & eieos_count = EIEOS_INTERVAL - 1 then
    add_os(list, OS_EIEOS);
    eieos_count := 0;
  elsif scheduled then
    eieos_count := eieos_count + 1;
  endif;
  add_os(list, OS_SKP);
  skp_count := 0;
end;

procedure count_cycles(n: 0..16);
begin
  if skp_count + n >= SKP_INTERVAL then
    skp_count := SKP_INTERVAL;
  else
    skp_count := skp_count + n;
  endif;
end;

procedure board_pop();
begin
  for i: 0..BOARD_DEPTH - 2 do
    if i + 1 < board_count then
      board[i] := board[i + 1];
    else
      undefine board[i];
    endif;
  endfor;
  undefine board[BOARD_DEPTH - 1];
  board_count := board_count - 1;
end;

procedure board_push(slot: slot_t; tag: tag_t; w: width_t);
begin
  assert board_count < BOARD_DEPTH "scoreboard overflow";
  board[board_count].slot := slot;
  board[board_count].age := 0;
  if slot = SLOT_DATA then
    board[board_count].tag := tag;
  endif;
  if slot = SLOT_MARK then
    board[board_count].width := w;
  endif;
  board_count := board_count + 1;
end;

procedure lane_count();
begin
  if lane_since_skp < SKP_INTERVAL then
    lane_since_skp := lane_since_skp + 1;
  endif;
end;

-- LANE REGISTER
procedure emit_word();
var kind: os_t;
var filling: boolean;
var marking: boolean;
begin
  if os_queue.count > 0 then
    kind := os_queue.kind[0];
    if os_word = 0 then
      assert lane_phase = 0 "ordered set starts inside a flit";
      filling := board_count > 0 & board[0].slot = SLOT_FILL;
      marking := board_count > 0 & board[0].slot = SLOT_MARK;
      assert !(revision = 1 & after_mark & kind != OS_WMARK & !filling & !marking) "revision B schedules a SKP right behind the width marker";
      after_mark := false;
      if kind = OS_WMARK then
        assert board_count > 0 & board[0].slot = SLOT_MARK "width marker without a handshake";
        assert board[0].width = os_queue.mark_width "width marker carries the wrong width";
        board_pop();
        lane_width := os_queue.mark_width;
      elsif kind = OS_SKP & filling then
        board_pop();
      endif;
    endif;
    if os_word = OS_WORDS - 1 then
      os_word := 0;
      after_mark := kind = OS_WMARK;
      if kind = OS_SKP then
        lane_since_skp := 0;
      else
        lane_count();
      endif;
      for i: 0..1 do
        if i + 1 < os_queue.count then
          os_queue.kind[i] := os_queue.kind[i + 1];
        else
          undefine os_queue.kind[i];
        endif;
      endfor;
      undefine os_queue.kind[2];
      os_queue.count := os_queue.count - 1;
      if os_queue.count = 0 then
        clear_os(os_queue);
      endif;
    else
      os_word := os_word + 1;
      lane_count();
    endif;

  elsif beat_left > 0 then
    after_mark := false;
    lane_count();
    if beat_left = slot_len(lane_width) then
      assert !(lane_phase = 0 & lane_since_skp >= SKP_INTERVAL) "SKP ordered set overdue at a flit boundary";
      assert board_count > 0 "data beat that was never taken";
      assert board[0].slot = SLOT_DATA "empty flit slot not filled by a SKP ordered set";
      assert board[0].tag = beat_tag "beat lost, duplicated or reordered";
      assert board[0].age + PIPE_STAGES = 5 "beat latency is not 5 cycles";
      board_pop();
    endif;
    beat_left := beat_left - 1;
    if beat_left = 0 then
      lane_phase := 1 - lane_phase;
      os_queue := beat_after;
      clear_os(beat_after);
      undefine beat_tag;
    endif;

  else
    error "lanes carry no word";
  endif;
end;

-- BEAT REGISTER LOAD
procedure load_beat();
begin
  if os_queue.count = 0 & beat_left = 0 & skid_count > 0 then
    if skid[0].data then
      beat_tag := skid[0].tag;
      beat_after := skid[0].after;
      beat_left := slot_len(lane_width);
    else
      os_queue := skid[0].after;
    endif;
    for i: 0..SKID_DEPTH - 2 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      else
        undefine skid[i];
      endif;
    endfor;
    undefine skid[SKID_DEPTH - 1];
    skid_count := skid_count - 1;
  endif;
  assert skid_count = 0 "beat waits in the skid";
end;

procedure skid_push();
begin
  if sample_valid then
    assert skid_count < SKID_DEPTH "skid overflow";
    skid[skid_count] := sample;
    skid_count := skid_count + 1;
  endif;
  sample_valid := false;
  undefine sample;
end;

-- BEAT ACCEPT AND READY
procedure accept(o: offer_t);
var after: os_list_t;
var commit: 0..LAG_MAX + 1;
var due_soon: boolean;
begin
  clear_os(after);
  commit := 0;

  if is_data(o) then
    commit := slot_len(width);
    count_cycles(commit);
    if phase = 1 & skp_count >= SKP_INTERVAL then
      add_skp(after, true);
    endif;
    phase := 1 - phase;

  elsif o = NO_BEAT | o = CFG_OTHER then
    add_skp(after, false);

  else
    due_soon := skp_count + next_flit(width) >= SKP_INTERVAL;
    after.mark_width := cfg_width(o);
    if revision = 1 & due_soon then
      add_skp(after, true);
      add_os(after, OS_WMARK);
      count_cycles(OS_WORDS);
    else
      add_os(after, OS_WMARK);
      count_cycles(OS_WORDS);
      if skp_count >= SKP_INTERVAL then
        add_skp(after, true);
      endif;
    endif;
    width := cfg_width(o);
  endif;

  -- ready stays low until the lanes reach the slot of a beat taken then
  commit := commit + OS_WORDS * after.count;
  lag := commit - 1;

  sample_valid := true;
  sample.data := is_data(o);
  if is_data(o) then
    sample.tag := (o = DATA_1 ? 1 : 0);
  endif;
  sample.after := after;
end;

-- CLOCK EDGE
ruleset o: offer_t do
  rule "edge"
    (held = NO_BEAT | o = held)
    & !(is_cfg(o) & phase = 1)
    & !(ready & o = NO_BEAT & phase = 1)
  ==>
  begin
    for i: 0..BOARD_DEPTH - 1 do
      if i < board_count & board[i].age < AGE_MAX then
        board[i].age := board[i].age + 1;
      endif;
    endfor;

    emit_word();
    load_beat();
    skid_push();

    if ready then
      if is_data(o) then
        board_push(SLOT_DATA, (o = DATA_1 ? 1 : 0), X16);
      elsif is_cfg(o) & o != CFG_OTHER then
        board_push(SLOT_MARK, 0, cfg_width(o));
      else
        board_push(SLOT_FILL, 0, X16);
      endif;
      accept(o);
      held := NO_BEAT;
    else
      lag := lag - 1;
      held := o;
    endif;

    ready := lag = 0;
  end;
end;

ruleset r: 0..1 do
  startstate "reset"
  begin
    revision := r;
    ready := false;
    held := NO_BEAT;
    phase := 0;
    width := X16;
    skp_count := 0;
    eieos_count := 0;
    sample_valid := false;
    undefine sample;
    skid_count := 0;
    undefine skid;
    beat_left := 0;
    undefine beat_tag;
    clear_os(beat_after);

    -- start-up EIEOS and SKP take the lanes for the first 8 cycles
    clear_os(os_queue);
    add_os(os_queue, OS_EIEOS);
    add_os(os_queue, OS_SKP);
    os_word := 0;
    lag := 2 * OS_WORDS - 3;

    lane_width := X16;
    lane_phase := 0;
    lane_since_skp := 0;
    after_mark := false;
    board_count := 0;
    undefine board;
  end;
end;

-- CHECKS
invariant "width agrees between accept and lanes once the pipeline is empty"
  (board_count = 0 & os_queue.count = 0 & beat_left = 0) -> lane_width = width;

liveness "ready rises again" ready;
