-- ============================================================================
-- fetch.m  Fetch tracker AXI read ordering
-- ============================================================================

-- Three IDs for four slots, so a returned ID is issued again while older
-- slots are still held. Sequence numbers run modulo twice the slot count, so
-- a stale tile in a reused slot is told apart from the one requested.

const
  SLOTS:  4;
  IDS:    3;
  SEQS:   8;
  RESETS: 2;

type
  slot_t:       0..SLOTS-1;
  id_t:         scalarset(IDS);
  seq_t:        0..SEQS-1;
  slot_state_t: enum { FREE, ISSUED, LANDED };

  slot_rec: record
    state: slot_state_t;
    tile:  seq_t;
  end;

  id_rec: record
    busy: boolean;
    slot: slot_t;
  end;

  read_rec: record
    busy:    boolean;
    address: seq_t;
  end;

  ar_rec: record
    valid:   boolean;
    id:      id_t;
    address: seq_t;
  end;

var
  slot:        array [slot_t] of slot_rec;
  tracker_id:  array [id_t] of id_rec;
  fabric:      array [id_t] of read_rec;
  ar:          ar_rec;
  issue_seq:   seq_t;
  head_seq:    seq_t;
  resets_left: 0..RESETS;

-- ============================================================================
-- Reset
-- ============================================================================

procedure reset_tracker();
begin
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].tile;
  endfor;
  for i: id_t do
    tracker_id[i].busy := false;
    undefine tracker_id[i].slot;
  endfor;
  ar.valid := false;
  undefine ar.id;
  undefine ar.address;
  issue_seq := 0;
  head_seq := 0;
end;

-- The port's ARESETn is core_rst_n, so the fabric stop drops every read
procedure reset_fabric();
begin
  for i: id_t do
    fabric[i].busy := false;
    undefine fabric[i].address;
  endfor;
end;

startstate "out of reset"
begin
  reset_tracker();
  reset_fabric();
  resets_left := RESETS;
end;

-- ============================================================================
-- AR channel
-- ============================================================================

-- Any free ID may be taken, which covers every allocation order
ruleset i: id_t do
  rule "AR issue"
    !ar.valid & !tracker_id[i].busy & slot[issue_seq % SLOTS].state = FREE
  ==>
  begin
    slot[issue_seq % SLOTS].state := ISSUED;
    tracker_id[i].busy := true;
    tracker_id[i].slot := issue_seq % SLOTS;
    ar.valid := true;
    ar.id := i;
    ar.address := issue_seq;
    issue_seq := (issue_seq + 1) % SEQS;
  endrule;
endruleset;

rule "AR accepted"
  ar.valid
==>
begin
  assert !fabric[ar.id].busy "AR with an ID that is outstanding";
  fabric[ar.id].busy := true;
  fabric[ar.id].address := ar.address;
  ar.valid := false;
  undefine ar.id;
  undefine ar.address;
endrule;

-- ============================================================================
-- R channel
-- ============================================================================

-- rready is 1 out of reset, so a return lands in the cycle it is offered
ruleset i: id_t do
  rule "R return"
    fabric[i].busy
  ==>
  var
    target: slot_t;
  begin
    assert tracker_id[i].busy "return with an ID that is not outstanding";
    target := tracker_id[i].slot;
    assert slot[target].state = ISSUED "return into a slot that is not waiting for it";
    slot[target].state := LANDED;
    slot[target].tile := fabric[i].address;
    tracker_id[i].busy := false;
    undefine tracker_id[i].slot;
    fabric[i].busy := false;
    undefine fabric[i].address;
  endrule;
endruleset;

-- ============================================================================
-- Release to dispatch
-- ============================================================================

rule "release to dispatch"
  slot[head_seq % SLOTS].state = LANDED
==>
begin
  assert slot[head_seq % SLOTS].tile = head_seq "released tile is not the one requested";
  slot[head_seq % SLOTS].state := FREE;
  undefine slot[head_seq % SLOTS].tile;
  head_seq := (head_seq + 1) % SEQS;
endrule;

-- ============================================================================
-- Core reset
-- ============================================================================

rule "core reset"
  resets_left > 0
==>
begin
  reset_tracker();
  reset_fabric();
  resets_left := resets_left - 1;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "fabric reads are outstanding in the tracker"
  forall i: id_t do
    fabric[i].busy -> tracker_id[i].busy
  endforall;

invariant "an outstanding ID points at a slot waiting for it"
  forall i: id_t do
    tracker_id[i].busy -> slot[tracker_id[i].slot].state = ISSUED
  endforall;

invariant "a waiting slot has exactly one read"
  forall s: slot_t do
    slot[s].state = ISSUED ->
      exists i: id_t do
        tracker_id[i].busy & tracker_id[i].slot = s &
        forall j: id_t do
          (tracker_id[j].busy & tracker_id[j].slot = s) -> j = i
        endforall
      endexists
  endforall;

invariant "no slot is held beyond the window of slots"
  forall s: slot_t do
    slot[s].state != FREE -> (s + SEQS - head_seq) % SLOTS < (issue_seq + SEQS - head_seq) % SEQS
  endforall;

-- With the reset spent, every issued tile must still reach dispatch
liveness "tracker drains"
  forall s: slot_t do
    slot[s].state = FREE
  endforall;
