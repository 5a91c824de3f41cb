-- ============================================================================
-- pipeline.m  Dispatch, lanes, register file and window credits
-- ============================================================================

-- One rule firing is one core_clk cycle. Ages count cycles from the
-- tile-buffer read issue (c0), which is also the dispatch pop. The output
-- buffer holds four windows instead of 64, enough for four tiles in flight
-- that each complete a window. Dispatch holds exactly as many credits as the
-- buffer has windows.
--
-- The state is kept relative to the next tile to dispatch: a tile is known
-- by the number of tiles dispatched after it, lanes by that number modulo
-- LANES, and register-file groups are rotated at every dispatch. This leaves
-- out the absolute sequence number, which only multiplies the states.

const
  LANES:          4;
  BUFFER:         4;
  CREDITS:        4;
  GROUPS:         4;
  TILE_REGISTERS: 2;
  REGISTER_LAST:  6;
  WRITE_FIRST:    8;
  ALIGN_AGE:      12;
  BUFFER_AGE:     ALIGN_AGE + 1;
  FAR:            15;

type
  age_t:      1..BUFFER_AGE;
  distance_t: 0..FAR;
  lane_t:     0..LANES-1;
  group_t:    0..GROUPS-1;
  sub_t:      0..3;
  offset_t:   0..3;
  count_t:    0..CREDITS;
  head_t:     enum { EMPTY, PLAIN, DONE };

  tile_rec: record
    valid: boolean;
    done:  boolean;
    first: boolean;
  end;

  entry_rec: record
    written:  boolean;
    distance: distance_t;
  end;

var
  pipe:     array [age_t] of tile_rec;
  rf:       array [group_t] of array [sub_t] of entry_rec;
  started:  boolean;
  credits:  count_t;
  buffered: count_t;

-- ============================================================================
-- Functions
-- ============================================================================

function group_of(distance: distance_t): group_t;
begin
  return (GROUPS - 1 - distance % GROUPS) % GROUPS;
end;

function windows_in_flight(): count_t;
var
  count: count_t;
begin
  count := 0;
  for a: age_t do
    if pipe[a].valid & pipe[a].done then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Sub-block sub of the tile that was dispatched distance tiles before the
-- newest one, read by the aligner in this cycle
procedure check_entry(distance: distance_t; sub: sub_t);
begin
  alias entry: rf[group_of(distance)][sub] do
    assert entry.written "window reads a sub-block that was never written";
    assert entry.distance <= distance "window reads a sub-block before it is written";
    assert entry.distance >= distance "register-file entry overwritten before it is read";
  endalias;
end;

procedure clear_tile(a: age_t);
begin
  pipe[a].valid := false;
  undefine pipe[a].done;
  undefine pipe[a].first;
end;

startstate "out of reset"
begin
  for a: age_t do
    clear_tile(a);
  endfor;
  for g: group_t do
    for s: sub_t do
      rf[g][s].written := false;
      undefine rf[g][s].distance;
    endfor;
  endfor;
  started := false;
  credits := CREDITS;
  buffered := 0;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

-- head: whether the next tile has landed and whether it completes a window.
-- offset: left edge mod 4 of the window that the tile at c12 completes,
-- chosen when it is read, which covers every row shape.
ruleset head: head_t; offset: offset_t; win_ready: boolean do
  rule "cycle"
    (offset = 0 | (pipe[ALIGN_AGE].valid & pipe[ALIGN_AGE].done & !pipe[ALIGN_AGE].first)) &
    (!win_ready | buffered > 0)
  ==>
  var
    behind:  array [age_t] of distance_t;
    count:   distance_t;
    pop:     boolean;
    leave:   boolean;
    parsing: 0..BUFFER_AGE;
    holding: 0..BUFFER_AGE;
    writing: 0..BUFFER_AGE;
    tile:    distance_t;
    moved:   array [group_t] of array [sub_t] of entry_rec;
  begin
    count := 0;
    for a: age_t do
      behind[a] := count;
      if pipe[a].valid then
        count := count + 1;
      endif;
    endfor;

    -- Lane stages
    for l: lane_t do
      parsing := 0;
      holding := 0;
      writing := 0;
      for a: age_t do
        if pipe[a].valid then
          if behind[a] % LANES = l then
            if a >= 2 & a <= 5 then
              parsing := parsing + 1;
            endif;
            if a >= 2 & a <= REGISTER_LAST then
              holding := holding + 1;
            endif;
            if a >= WRITE_FIRST & a <= WRITE_FIRST + 3 then
              writing := writing + 1;
            endif;
          endif;
        endif;
      endfor;
      assert parsing <= 1 "two tiles parse in one lane";
      assert holding <= TILE_REGISTERS "tile register taken while still in use";
      assert writing <= 1 "two register-file writes from one lane";
    endfor;

    -- Aligner read, before this cycle's writes
    if pipe[ALIGN_AGE].valid & pipe[ALIGN_AGE].done then
      tile := behind[ALIGN_AGE];
      for c: sub_t do
        if offset = 0 then
          check_entry(tile, c);
        elsif offset + c <= 3 then
          check_entry(tile + 1, offset + c);
        else
          check_entry(tile, offset + c - 4);
        endif;
      endfor;
    endif;

    -- Output buffer
    leave := buffered > 0 & win_ready;
    if pipe[BUFFER_AGE].valid & pipe[BUFFER_AGE].done then
      assert buffered < BUFFER "output buffer overflow";
      buffered := buffered + 1;
    endif;
    if leave then
      buffered := buffered - 1;
    endif;

    -- Dispatch, the only stall point
    pop := head != EMPTY & (head = PLAIN | credits > 0);
    for a: age_t do
      if a <= 3 & pipe[a].valid & behind[a] % LANES = LANES - 1 then
        pop := false;
      endif;
    endfor;
    if pop & head = DONE then
      credits := credits - 1;
    endif;
    if leave then
      assert credits < CREDITS "credit returned twice";
      credits := credits + 1;
    endif;

    -- Register-file writes at the end of the cycle
    for a: age_t do
      if a >= WRITE_FIRST & a <= WRITE_FIRST + 3 then
        if pipe[a].valid then
          rf[group_of(behind[a])][a - WRITE_FIRST].written := true;
          rf[group_of(behind[a])][a - WRITE_FIRST].distance := behind[a];
        endif;
      endif;
    endfor;

    -- A dispatch ages every entry by one tile and rotates the groups
    if pop then
      for g: group_t do
        for s: sub_t do
          moved[g][s] := rf[(g + 1) % GROUPS][s];
          if moved[g][s].written & moved[g][s].distance < FAR then
            moved[g][s].distance := moved[g][s].distance + 1;
          endif;
        endfor;
      endfor;
      rf := moved;
    endif;

    -- Advance
    for a := BUFFER_AGE to 2 by -1 do
      pipe[a] := pipe[a - 1];
    endfor;
    if pop then
      pipe[1].valid := true;
      pipe[1].done := head = DONE;
      pipe[1].first := !started;
      started := true;
    else
      clear_tile(1);
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits account for every window"
  credits + buffered + windows_in_flight() = CREDITS;
