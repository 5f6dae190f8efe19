-- ----------------------------------------------------------------------------
-- link_messages.m                 link ends exchanging packets and credits
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  VC_COUNT    : 2;   -- 0 posted, 1 nonposted
  ENTRIES     : 2;   -- receive command entries per VC
  SEQ_MOD     : 4;
  OUTSTANDING : 2;
  GHOST_MOD   : 4;
  WIRE_DEPTH  : 2;
  BACK_DEPTH  : 2;
  INGRESS_MAX : 1;

type
  vc_t      : 0..VC_COUNT-1;
  seq_t     : 0..SEQ_MOD-1;
  ghost_t   : 0..GHOST_MOD-1;
  credit_t  : 0..ENTRIES;
  link_t    : enum { TRAIN, ACTIVE, DISCONNECT };
  rx_t      : enum { SEARCH, WAIT_NOP, ACCEPT };
  kind_t    : enum { PKT, NOP };

  packet_t : record
    vc            : vc_t;
    passpw        : boolean;
    ghost         : ghost_t;
    posted_before : ghost_t;
  end;

  message_t : record
    kind   : kind_t;
    packet : packet_t;
    discon : boolean;
    ack    : seq_t;
    credit : array [vc_t] of credit_t;
  end;

  entry_t : record
    packet       : packet_t;
    posted_ahead : 0..ENTRIES;
  end;

  buffer_t : record
    entry : array [0..ENTRIES-1] of entry_t;
    count : 0..ENTRIES;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- sending end A
  a_link        : link_t;
  a_rx          : rx_t;
  a_nop_sent    : boolean;
  a_discon_sent : boolean;
  a_far         : array [vc_t] of credit_t;
  a_reserved    : array [vc_t] of credit_t;
  a_ingress     : array [0..INGRESS_MAX-1] of packet_t;
  a_ingress_count : 0..INGRESS_MAX;
  a_retry       : array [0..OUTSTANDING-1] of packet_t;
  a_retry_count : 0..OUTSTANDING;
  a_sent_count  : 0..OUTSTANDING;
  a_next_seq    : seq_t;

  -- fabric source at A
  fabric_grants : array [vc_t] of credit_t;
  source_next   : array [vc_t] of ghost_t;

  -- receiving end B
  b_link        : link_t;
  b_rx          : rx_t;
  b_nop_sent    : boolean;
  b_discon_sent : boolean;
  b_buffer      : array [vc_t] of buffer_t;
  b_last        : seq_t;
  b_ack_sent    : seq_t;
  b_advertise   : array [vc_t] of credit_t;

  -- fabric sink at B
  sink_next     : array [vc_t] of ghost_t;

  -- channels
  wire          : array [0..WIRE_DEPTH-1] of message_t;
  wire_count    : 0..WIRE_DEPTH;
  back          : array [0..BACK_DEPTH-1] of message_t;
  back_count    : 0..BACK_DEPTH;

-- ============================================================================
-- Helpers
-- ============================================================================

function ghost_distance(later : ghost_t; earlier : ghost_t) : ghost_t;
begin
  return (later + GHOST_MOD - earlier) % GHOST_MOD;
end;

function replay_need(vc : vc_t) : 0..OUTSTANDING;
var n : 0..OUTSTANDING;
begin
  n := 0;
  for i : 0..OUTSTANDING-1 do
    if i >= a_sent_count & i < a_retry_count then
      if a_retry[i].vc = vc then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A nonposted packet keeps the number of the first posted packet issued
-- after it until every posted packet before it has left at the sink.
procedure clear_copy(var p : packet_t);
begin
  if !isundefined(p.posted_before) then
    if p.posted_before = sink_next[0] then
      undefine p.posted_before;
    end;
  end;
end;

procedure clear_posted_before();
begin
  for i : 0..INGRESS_MAX-1 do
    if i < a_ingress_count then clear_copy(a_ingress[i]); end;
  end;
  for i : 0..OUTSTANDING-1 do
    if i < a_retry_count then clear_copy(a_retry[i]); end;
  end;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count then
      if wire[i].kind = PKT then clear_copy(wire[i].packet); end;
    end;
  end;
  for i : 0..ENTRIES-1 do
    if i < b_buffer[1].count then clear_copy(b_buffer[1].entry[i].packet); end;
  end;
end;

procedure push_wire(m : message_t);
begin
  assert wire_count < WIRE_DEPTH "wire overflow";
  wire[wire_count] := m;
  wire_count := wire_count + 1;
end;

procedure pop_wire();
begin
  for i : 0..WIRE_DEPTH-1 do
    if i + 1 < wire_count then
      wire[i] := wire[i+1];
    end;
  end;
  undefine wire[wire_count-1];
  wire_count := wire_count - 1;
end;

procedure push_back(m : message_t);
begin
  assert back_count < BACK_DEPTH "back channel overflow";
  back[back_count] := m;
  back_count := back_count + 1;
end;

procedure pop_back();
begin
  for i : 0..BACK_DEPTH-1 do
    if i + 1 < back_count then
      back[i] := back[i+1];
    end;
  end;
  undefine back[back_count-1];
  back_count := back_count - 1;
end;

function nop(discon : boolean) : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := NOP;
  m.discon := discon;
  return m;
end;

-- B's NOP returns the advertised credits and the last accepted number
function credit_nop() : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := NOP;
  m.discon := false;
  m.ack := b_last;
  for v : vc_t do
    m.credit[v] := b_advertise[v];
  end;
  return m;
end;

-- ============================================================================
-- Disconnect and training
-- ============================================================================

-- Far-end credits are cleared as soon as the receiver starts to discard, so
-- no fabric credit is granted from them during the disconnect.
procedure a_disconnect();
begin
  a_rx := SEARCH;
  if a_link != DISCONNECT then
    a_link := DISCONNECT;
    a_discon_sent := false;
    for v : vc_t do
      a_far[v] := 0;
    end;
  end;
end;

procedure b_disconnect();
begin
  b_rx := SEARCH;
  if b_link != DISCONNECT then
    b_link := DISCONNECT;
    b_discon_sent := false;
  end;
end;

-- ============================================================================
-- Credit accounting
-- ============================================================================

-- Credits that A holds, or will still receive or use, against B's entries.
-- Messages that a discarding receiver will drop are not counted.
function live_credits(vc : vc_t) : 0..4*ENTRIES+WIRE_DEPTH+BACK_DEPTH*ENTRIES;
var
  total : 0..4*ENTRIES+WIRE_DEPTH+BACK_DEPTH*ENTRIES;
  mode  : rx_t;
  keep  : boolean;
begin
  total := 0;

  -- NOPs towards A
  mode := a_rx;
  keep := true;
  for i : 0..BACK_DEPTH-1 do
    if i < back_count then
      if mode != SEARCH then
        if back[i].discon then
          mode := SEARCH;
          keep := false;
          total := 0;
        else
          mode := ACCEPT;
          total := total + back[i].credit[vc];
        end;
      end;
    end;
  end;
  if keep then
    total := total + a_far[vc];
  end;

  -- packets towards B
  mode := b_rx;
  for i : 0..WIRE_DEPTH-1 do
    if i < wire_count then
      if wire[i].kind = NOP then
        if wire[i].discon then
          mode := SEARCH;
        elsif mode = WAIT_NOP then
          mode := ACCEPT;
        end;
      elsif mode = ACCEPT & wire[i].packet.vc = vc then
        total := total + 1;
      end;
    end;
  end;

  if b_link != DISCONNECT then
    total := total + b_advertise[vc];
  end;
  return total;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Both ends start just past the training marker, as after reset, with every
-- entry free.
startstate
begin
  undefine a_ingress;
  undefine a_retry;
  undefine b_buffer;
  undefine wire;
  undefine back;

  a_link := TRAIN;
  a_rx := WAIT_NOP;
  a_nop_sent := false;
  a_discon_sent := false;
  a_ingress_count := 0;
  a_retry_count := 0;
  a_sent_count := 0;
  a_next_seq := 1;

  b_link := TRAIN;
  b_rx := WAIT_NOP;
  b_nop_sent := false;
  b_discon_sent := false;
  b_last := 0;
  b_ack_sent := 0;

  for v : vc_t do
    a_far[v] := 0;
    a_reserved[v] := 0;
    fabric_grants[v] := 0;
    source_next[v] := 0;
    sink_next[v] := 0;
    b_buffer[v].count := 0;
    b_advertise[v] := ENTRIES;
  end;

  wire_count := 0;
  back_count := 0;
end;

-- ============================================================================
-- Fabric source at A
-- ============================================================================

-- A grants a fabric credit only from far-end credits beyond those already
-- reserved for granted packets and for packets still to be replayed.
ruleset vc : vc_t do
  rule "A grants a fabric credit"
    a_far[vc] > a_reserved[vc] + replay_need(vc)
  ==>
  begin
    a_reserved[vc] := a_reserved[vc] + 1;
    fabric_grants[vc] := fabric_grants[vc] + 1;
  end;
end;

ruleset vc : vc_t; passpw : boolean do
  rule "fabric offers a packet"
    fabric_grants[vc] > 0 & a_ingress_count < INGRESS_MAX
    & (vc = 1 | passpw = false)
  ==>
  var p : packet_t;
  begin
    undefine p;
    p.vc := vc;
    p.ghost := source_next[vc];
    if vc = 1 then
      p.passpw := passpw;
      if !passpw & source_next[0] != sink_next[0] then
        p.posted_before := source_next[0];
      end;
    end;
    a_ingress[a_ingress_count] := p;
    a_ingress_count := a_ingress_count + 1;
    source_next[vc] := (source_next[vc] + 1) % GHOST_MOD;
    fabric_grants[vc] := fabric_grants[vc] - 1;
  end;
end;

-- ============================================================================
-- Transmitter A
-- ============================================================================

rule "A sends a training NOP"
  a_link = TRAIN & !a_nop_sent & wire_count < WIRE_DEPTH
==>
begin
  push_wire(nop(false));
  a_nop_sent := true;
end;

rule "A link up"
  a_link = TRAIN & a_nop_sent & a_rx = ACCEPT
==>
begin
  a_link := ACTIVE;
end;

rule "A sends a DISCON NOP"
  a_link = DISCONNECT & !a_discon_sent & wire_count < WIRE_DEPTH
==>
begin
  push_wire(nop(true));
  a_discon_sent := true;
end;

rule "A replays a packet"
  a_link = ACTIVE & a_sent_count < a_retry_count
  & wire_count < WIRE_DEPTH & a_far[a_retry[a_sent_count].vc] > 0
==>
var m : message_t;
begin
  undefine m;
  m.kind := PKT;
  m.packet := a_retry[a_sent_count];
  a_far[m.packet.vc] := a_far[m.packet.vc] - 1;
  a_sent_count := a_sent_count + 1;
  push_wire(m);
end;

rule "A sends a new packet"
  a_link = ACTIVE & a_sent_count = a_retry_count
  & a_retry_count < OUTSTANDING & a_ingress_count > 0
  & wire_count < WIRE_DEPTH
==>
var m : message_t;
begin
  undefine m;
  m.kind := PKT;
  m.packet := a_ingress[0];
  assert a_far[m.packet.vc] > 0 "reserved packet without a far-end credit";
  a_far[m.packet.vc] := a_far[m.packet.vc] - 1;
  a_reserved[m.packet.vc] := a_reserved[m.packet.vc] - 1;

  for i : 0..INGRESS_MAX-1 do
    if i + 1 < a_ingress_count then
      a_ingress[i] := a_ingress[i+1];
    end;
  end;
  undefine a_ingress[a_ingress_count-1];
  a_ingress_count := a_ingress_count - 1;

  a_retry[a_retry_count] := m.packet;
  a_retry_count := a_retry_count + 1;
  a_sent_count := a_sent_count + 1;
  a_next_seq := (a_next_seq + 1) % SEQ_MOD;
  push_wire(m);
end;

-- ============================================================================
-- Receiver A (NOPs from B)
-- ============================================================================

procedure a_take_ack(ack : seq_t);
var
  oldest   : seq_t;
  released : 0..SEQ_MOD-1;
begin
  oldest := (a_next_seq + SEQ_MOD - a_retry_count) % SEQ_MOD;
  released := (ack + 1 + SEQ_MOD - oldest) % SEQ_MOD;
  assert released <= a_retry_count "acknowledge outside the outstanding packets";
  assert released <= a_sent_count "acknowledge of a packet not sent since training";
  for r : 1..OUTSTANDING do
    if r <= released then
      for i : 0..OUTSTANDING-1 do
        if i + 1 < a_retry_count then
          a_retry[i] := a_retry[i+1];
        end;
      end;
      undefine a_retry[a_retry_count-1];
      a_retry_count := a_retry_count - 1;
      a_sent_count := a_sent_count - 1;
    end;
  end;
end;

procedure a_take_credits(m : message_t);
begin
  for v : vc_t do
    assert a_far[v] + m.credit[v] <= ENTRIES "far-end credits above the receive entries";
    a_far[v] := a_far[v] + m.credit[v];
  end;
end;

ruleset corrupt : boolean do
  rule "A receives"
    back_count > 0
  ==>
  var m : message_t;
  begin
    m := back[0];
    pop_back();

    if m.kind = PKT then
      error "A: packet on the acknowledge direction";

    elsif a_rx = SEARCH then
      -- discarded until training

    elsif corrupt | m.discon then
      a_disconnect();

    elsif a_rx = WAIT_NOP then
      -- The first NOP after training fixes the replay start.
      a_sent_count := a_retry_count;
      a_take_ack(m.ack);
      a_sent_count := 0;
      a_take_credits(m);
      a_rx := ACCEPT;

    else
      a_take_ack(m.ack);
      a_take_credits(m);
    end;
  end;
end;

-- ============================================================================
-- Transmitter B (NOPs only)
-- ============================================================================

rule "B sends a training NOP"
  b_link = TRAIN & !b_nop_sent & back_count < BACK_DEPTH
==>
begin
  push_back(credit_nop());
  b_ack_sent := b_last;
  for v : vc_t do
    b_advertise[v] := 0;
  end;
  b_nop_sent := true;
end;

rule "B link up"
  b_link = TRAIN & b_nop_sent & b_rx = ACCEPT
==>
begin
  b_link := ACTIVE;
end;

rule "B sends a credit NOP"
  b_link != DISCONNECT & b_nop_sent & back_count < BACK_DEPTH
  & (b_last != b_ack_sent | b_advertise[0] > 0 | b_advertise[1] > 0)
==>
begin
  push_back(credit_nop());
  b_ack_sent := b_last;
  for v : vc_t do
    b_advertise[v] := 0;
  end;
end;

rule "B sends a DISCON NOP"
  b_link = DISCONNECT & !b_discon_sent & back_count < BACK_DEPTH
==>
begin
  push_back(nop(true));
  b_discon_sent := true;
end;

-- ============================================================================
-- Training
-- ============================================================================

-- Training is taken as one step of both ends, once both have sent their
-- DISCON NOP and the link is quiet. Each receiver is then past the other
-- end's marker. B loads its credits from its free entries, and A starts
-- from none.
rule "link retrains"
  a_link = DISCONNECT & a_discon_sent & b_link = DISCONNECT & b_discon_sent
  & wire_count = 0 & back_count = 0
==>
begin
  a_link := TRAIN;
  a_rx := WAIT_NOP;
  a_nop_sent := false;
  for v : vc_t do
    a_far[v] := 0;
  end;

  b_link := TRAIN;
  b_rx := WAIT_NOP;
  b_nop_sent := false;
  for v : vc_t do
    b_advertise[v] := ENTRIES - b_buffer[v].count;
  end;
end;

-- ============================================================================
-- Receiver B
-- ============================================================================

procedure b_accept(p : packet_t);
var e : entry_t;
begin
  assert b_link != DISCONNECT "packet accepted between a receive error and the replay";
  assert b_buffer[p.vc].count < ENTRIES "packet accepted without a free entry";
  e.packet := p;
  if p.vc = 1 then
    e.posted_ahead := b_buffer[0].count;
  else
    e.posted_ahead := 0;
  end;
  b_buffer[p.vc].entry[b_buffer[p.vc].count] := e;
  b_buffer[p.vc].count := b_buffer[p.vc].count + 1;
  b_last := (b_last + 1) % SEQ_MOD;
end;

ruleset corrupt : boolean do
  rule "B receives"
    wire_count > 0
  ==>
  var m : message_t;
  begin
    m := wire[0];
    pop_wire();

    if b_rx = SEARCH then
      -- discarded until training

    elsif corrupt then
      -- this packet and every later one are dropped until replay
      b_disconnect();

    elsif m.kind = NOP then
      if m.discon then
        b_disconnect();
      elsif b_rx = WAIT_NOP then
        b_rx := ACCEPT;
      else
        error "B: NOP from A after link-up";
      end;

    elsif b_rx = WAIT_NOP then
      error "B: packet before link-up";

    else
      b_accept(m.packet);
    end;
  end;
end;

-- ============================================================================
-- Fabric sink at B
-- ============================================================================

-- A packet leaves its buffer, and only then is its link credit released.
ruleset vc : vc_t do
  rule "fabric takes a packet"
    b_buffer[vc].count > 0
    & (vc = 0 | b_buffer[vc].entry[0].packet.passpw
       | b_buffer[vc].entry[0].posted_ahead = 0)
  ==>
  var e : entry_t;
  begin
    e := b_buffer[vc].entry[0];
    for i : 0..ENTRIES-1 do
      if i + 1 < b_buffer[vc].count then
        b_buffer[vc].entry[i] := b_buffer[vc].entry[i+1];
      end;
    end;
    undefine b_buffer[vc].entry[b_buffer[vc].count-1];
    b_buffer[vc].count := b_buffer[vc].count - 1;

    -- loss, duplication and order within the VC
    assert e.packet.ghost = sink_next[vc] "packet lost, duplicated or out of order";
    sink_next[vc] := (sink_next[vc] + 1) % GHOST_MOD;

    -- PassPW rule: every posted packet issued before it has left
    if vc = 1 then
      assert isundefined(e.packet.posted_before)
        "nonposted packet passed an earlier posted packet";
    end;

    if vc = 0 then
      clear_posted_before();
      for i : 0..ENTRIES-1 do
        if i < b_buffer[1].count then
          if b_buffer[1].entry[i].posted_ahead > 0 then
            b_buffer[1].entry[i].posted_ahead := b_buffer[1].entry[i].posted_ahead - 1;
          end;
        end;
      end;
    end;

    b_advertise[vc] := b_advertise[vc] + 1;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "fabric credits within the receive entries"
  forall v : vc_t do
    ghost_distance(source_next[v], sink_next[v]) + fabric_grants[v] <= ENTRIES
  end;

invariant "link credits within the free entries"
  forall v : vc_t do
    live_credits(v) <= ENTRIES - b_buffer[v].count
  end;

invariant "reservations covered by far-end credits"
  a_link != ACTIVE
  | forall v : vc_t do a_reserved[v] + replay_need(v) <= a_far[v] end;

-- From every state the link can drain and get every credit back.
liveness "link drains with all credits returned"
  a_link = ACTIVE & b_link = ACTIVE
  & wire_count = 0 & back_count = 0
  & a_ingress_count = 0 & a_retry_count = 0
  & forall v : vc_t do
      b_buffer[v].count = 0 & a_far[v] = ENTRIES
    end;

-- Reachability of the colliding cases
cover "replay of every outstanding packet"
  a_link = ACTIVE & a_sent_count = 0 & a_retry_count = OUTSTANDING;
cover "good packet behind a failed one"
  b_link = DISCONNECT & b_rx = SEARCH & wire_count > 0 & wire[0].kind = PKT;
cover "credit NOP dropped by a failing receiver"
  a_rx = SEARCH & back_count > 0 & back[0].kind = NOP & !back[0].discon
  & back[0].credit[0] + back[0].credit[1] > 0;
cover "nonposted packet held behind a posted one"
  b_buffer[1].count > 0 & b_buffer[1].entry[0].posted_ahead > 0
  & !b_buffer[1].entry[0].packet.passpw;
cover "posted buffer full with no credit left"
  b_buffer[0].count = ENTRIES & a_far[0] = 0 & a_reserved[0] = 0;
cover "outstanding packets across the sequence wrap"
  a_next_seq = 1 & a_retry_count = OUTSTANDING;
cover "retraining with occupied receive entries"
  a_link = TRAIN & b_link = TRAIN & b_buffer[0].count > 0 & b_buffer[1].count > 0;
