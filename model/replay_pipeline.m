-- ----------------------------------------------------------------------------
-- replay_pipeline.m               acknowledge and replay pipeline by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  RETRY_BEATS : 6;
  SEQ_MOD     : 8;
  OUTSTANDING : 4;
  MAX_BEATS   : 2;

type
  addr_t  : 0..RETRY_BEATS-1;
  seq_t   : 0..SEQ_MOD-1;
  beat_t  : 0..MAX_BEATS-1;
  event_t : enum { NO_EVENT, ACK, FAIL, FIRST_ACK };

  beat_data_t : record
    seq  : seq_t;
    beat : beat_t;
    last : boolean;
  end;

  stage_t : record
    valid : boolean;
    data  : beat_data_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- retry data and sideband macros, one port
  ram        : array [addr_t] of beat_data_t;

  -- sequence table, start address per sequence number
  seq_table  : array [seq_t] of addr_t;

  -- retry buffer control
  head       : addr_t;
  tail       : addr_t;
  used       : 0..RETRY_BEATS;
  oldest_seq : seq_t;
  next_seq   : seq_t;

  -- cycle 6: acknowledge from decode
  ack_valid  : boolean;
  ack_first  : boolean;
  ack_num    : seq_t;

  -- cycle 7: replay read control
  replaying  : boolean;
  read_ptr   : addr_t;
  read_left  : 0..RETRY_BEATS;

  -- cycles 8 and 9: macro output and output register
  sram_out   : stage_t;
  out_reg    : stage_t;

  -- framer
  link_up    : boolean;
  new_seq    : seq_t;
  new_beat   : beat_t;
  new_length : 0..MAX_BEATS;

  -- far end and checks
  acked       : seq_t;
  transmitted : seq_t;
  live        : array [addr_t] of boolean;
  expect      : beat_data_t;
  replay_end  : seq_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function seq_distance(later : seq_t; earlier : seq_t) : seq_t;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function pipeline_empty() : boolean;
begin
  return !ack_valid & !sram_out.valid & !out_reg.valid & read_left = 0;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- The far end accepted every packet up to the acknowledge, so their beats
-- may be written again.
procedure far_end_acknowledges(ack : seq_t);
begin
  for a : addr_t do
    if live[a] then
      if seq_distance(ram[a].seq, acked) >= 1
         & seq_distance(ram[a].seq, acked) <= seq_distance(ack, acked) then
        live[a] := false;
      end;
    end;
  end;
  acked := ack;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Link up after the first training: nothing sent, number 1 next.
startstate
begin
  undefine ram;
  undefine seq_table;
  undefine expect;
  undefine replay_end;
  undefine ack_num;
  undefine read_ptr;
  undefine new_seq;
  undefine new_beat;

  head := 0;
  tail := 0;
  used := 0;
  oldest_seq := 1;
  next_seq := 1;

  ack_valid := false;
  ack_first := false;
  replaying := false;
  read_left := 0;
  clear_stage(sram_out);
  clear_stage(out_reg);

  link_up := true;
  new_length := 0;

  acked := 0;
  transmitted := 0;
  for a : addr_t do
    live[a] := false;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- One rule is one core cycle. Every stage reads the registers as they were
-- at the start of the cycle. The inputs are the decode event with its
-- acknowledge, the length of a packet that the fabric offers, and whether
-- the framer asks for a NOP slot at the next replayed packet boundary.
ruleset event : event_t; ack : seq_t; offer : 0..MAX_BEATS; nop_slot : boolean do
  rule "core cycle"
    ((event = NO_EVENT & ack = 0)
     | (event = ACK & link_up
        & seq_distance(ack, acked) <= seq_distance(transmitted, acked))
     | (event = FAIL & link_up & ack = 0)
     | (event = FIRST_ACK & !link_up & new_length = 0 & pipeline_empty()
        & seq_distance(ack, acked) <= seq_distance(transmitted, acked)))
    & (offer = 0 | new_length = 0)
    & (!nop_slot | replaying)
  ==>
  var
    cur_head      : addr_t;
    cur_tail      : addr_t;
    cur_used      : 0..RETRY_BEATS;
    cur_oldest    : seq_t;
    cur_next_seq  : seq_t;
    cur_link_up   : boolean;
    cur_replaying : boolean;
    writing       : boolean;
    reading       : boolean;
    next_sram_out : stage_t;
    new_head      : addr_t;
    released      : 0..RETRY_BEATS;
    b             : beat_data_t;
  begin
    cur_head := head;
    cur_tail := tail;
    cur_used := used;
    cur_oldest := oldest_seq;
    cur_next_seq := next_seq;
    cur_link_up := link_up;
    cur_replaying := replaying;
    writing := false;
    reading := false;
    clear_stage(next_sram_out);
    released := 0;

    -- cycle 9: replay select in the framer
    if out_reg.valid & cur_link_up then
      assert cur_replaying "replayed beat outside a replay";
      assert out_reg.data.seq = expect.seq & out_reg.data.beat = expect.beat
        "replayed beat out of order or with wrong data";
      if out_reg.data.last then
        transmitted := out_reg.data.seq;
        expect.seq := (expect.seq + 1) % SEQ_MOD;
        expect.beat := 0;
      else
        expect.beat := expect.beat + 1;
      end;
    end;

    -- cycle 6: release and replay start from the sequence table
    if ack_valid & (ack_num + 1) % SEQ_MOD != cur_oldest then
      if (ack_num + 1) % SEQ_MOD = cur_next_seq then
        new_head := cur_tail;
      else
        new_head := seq_table[(ack_num + 1) % SEQ_MOD];
      end;
      released := (new_head + RETRY_BEATS - cur_head) % RETRY_BEATS;
      if released = 0 then
        released := RETRY_BEATS;
      end;
      for a : addr_t do
        if (a + RETRY_BEATS - cur_head) % RETRY_BEATS < released then
          undefine ram[a];
        end;
      end;
      while oldest_seq != (ack_num + 1) % SEQ_MOD do
        undefine seq_table[oldest_seq];
        oldest_seq := (oldest_seq + 1) % SEQ_MOD;
      end;
      head := new_head;
    end;
    if ack_valid & ack_first & cur_link_up then
      replaying := true;
      read_ptr := head;
      read_left := cur_used - released;
      expect.seq := oldest_seq;
      expect.beat := 0;
      replay_end := cur_next_seq;
    end;

    -- New packets wait from the decode of the first acknowledge after
    -- training until the replay has left the pipeline.
    if new_length = 0 & cur_link_up & !cur_replaying & !(ack_valid & ack_first)
       & offer > 0
       & seq_distance(cur_next_seq, cur_oldest) < OUTSTANDING
       & cur_used + offer <= RETRY_BEATS then
      assert isundefined(replay_end) | expect.seq = replay_end
        "new packet sent ahead of replayed packets";
      new_length := offer;
      new_seq := cur_next_seq;
      new_beat := 0;
      seq_table[cur_next_seq] := cur_tail;
      next_seq := (cur_next_seq + 1) % SEQ_MOD;
    end;
    if new_length > 0 then
      writing := true;
      assert !(out_reg.valid & cur_link_up)
        "new beat and replayed beat selected in one cycle";
      undefine b;
      b.seq := new_seq;
      b.beat := new_beat;
      b.last := new_beat = new_length - 1;
      assert !live[cur_tail] "write over an unacknowledged retry entry";
      ram[cur_tail] := b;
      live[cur_tail] := true;
      tail := (cur_tail + 1) % RETRY_BEATS;
      if b.last then
        if cur_link_up then
          transmitted := new_seq;
        end;
        new_length := 0;
        undefine new_seq;
        undefine new_beat;
      else
        new_beat := new_beat + 1;
      end;
    end;
    used := cur_used - released + (writing ? 1 : 0);

    -- cycle 7: replay read, or a NOP slot at a packet boundary
    if cur_replaying & read_left > 0 then
      if !(nop_slot & ram[read_ptr].beat = 0) then
        reading := true;
        next_sram_out.valid := true;
        next_sram_out.data := ram[read_ptr];
        read_ptr := (read_ptr + 1) % RETRY_BEATS;
        read_left := read_left - 1;
      end;
    end;
    assert !(reading & writing) "retry macro read and written in one cycle";

    -- cycle 8: macro output, then the output register
    out_reg := sram_out;
    sram_out := next_sram_out;

    -- the replay ends when its last beat has left the output register
    if cur_replaying & read_left = 0 & !sram_out.valid & !out_reg.valid then
      replaying := false;
      assert expect.seq = replay_end "replay ended before every outstanding packet";
      undefine expect;
      undefine replay_end;
      undefine read_ptr;
    end;

    -- cycle 5: decode
    ack_valid := false;
    ack_first := false;
    undefine ack_num;
    if event = ACK | event = FIRST_ACK then
      far_end_acknowledges(ack);
      ack_valid := true;
      ack_first := event = FIRST_ACK;
      ack_num := ack;
      if event = FIRST_ACK then
        link_up := true;
        transmitted := ack;
      end;
    elsif event = FAIL then
      -- the replay in progress stops, and beats in flight are dropped
      link_up := false;
      replaying := false;
      read_left := 0;
      undefine read_ptr;
      undefine expect;
      undefine replay_end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "outstanding packets within the sequence space"
  seq_distance(next_seq, (acked + 1) % SEQ_MOD) <= OUTSTANDING;

invariant "used beats match the retry pointers"
  (tail + RETRY_BEATS - head) % RETRY_BEATS = used % RETRY_BEATS;

-- From every state the link can come up with every packet acknowledged.
liveness "every packet acknowledged with the link up"
  link_up & !replaying & pipeline_empty() & new_length = 0 & used = 0;

-- Reachability of the colliding cases
cover "replay of a full retry buffer"
  replaying & read_left = RETRY_BEATS - 1 & used = RETRY_BEATS;
cover "acknowledge during a replay"
  replaying & ack_valid & !ack_first;
cover "NOP slot in a replay"
  replaying & !sram_out.valid & read_left > 0 & !ack_valid;
cover "failure with beats in flight"
  !link_up & out_reg.valid;
cover "replay across the address wrap"
  replaying & read_ptr = 0 & read_left > 0 & head != 0;
cover "outstanding limit with room left"
  link_up & !replaying & seq_distance(next_seq, oldest_seq) = OUTSTANDING
  & used < RETRY_BEATS - 1;
cover "room limit below the outstanding limit"
  link_up & !replaying & seq_distance(next_seq, oldest_seq) < OUTSTANDING
  & used = RETRY_BEATS;
