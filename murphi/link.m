-- ============================================================================
-- link.m : link protocol between two ends, as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH    : 2;   -- request buffer flits, the partner's tokens
  MAX_LNG  : 2;   -- data packet length in flits
  PTRS     : 4;   -- sequence pointer values
  RETRY    : 3;   -- retry buffer flits, one less than the pointer values
  TOTALS   : 4;   -- RTC values, above DEPTH
  CHAN     : 1;   -- packets in flight in each direction
  IDS      : 2;   -- data packet numbers kept for the order check
  FAULTS   : 1;   -- resets, CRC errors and poisoned packets in one run

type
  end_t   : 0..1;
  ptr_t   : 0..PTRS-1;
  tok_t   : 0..DEPTH;
  total_t : 0..TOTALS-1;
  lng_t   : 1..MAX_LNG;
  id_t    : 0..IDS-1;
  slot_t  : 0..CHAN-1;

  kind_t  : enum { DATA, PRET, TRET, IRTRY, INIT };
  rx_t    : enum { WAIT, RUN, ABORT };
  tx_t    : enum { SENDING, CLEARING, REPLAYING };

  packet_t : record
    kind   : kind_t;
    lng    : lng_t;
    frp    : ptr_t;
    rrp    : ptr_t;
    rtc    : total_t;   -- INIT: free entries
    start  : boolean;   -- IRTRY START_RETRY
    finish : boolean;   -- IRTRY CLEAR_ERROR, INIT answer
    id     : id_t;
    poison : boolean;
    bad    : boolean;   -- CRC fails at the receiver
  end;

  held_t : record       -- retry buffer, at the packet's first pointer
    lng    : lng_t;
    id     : id_t;
    poison : boolean;
  end;

  link_end_t : record
    -- transmitter
    wptr      : ptr_t;
    ack       : ptr_t;     -- last pointer acknowledged by the partner
    held      : array [ptr_t] of held_t;
    tokens    : tok_t;
    mode      : tx_t;
    rptr      : ptr_t;     -- next pointer to replay
    retry_req : boolean;   -- own receiver asks for a replay
    ack_due   : boolean;   -- last good pointer moved, not yet sent
    answer    : boolean;   -- INIT answer owed to the partner
    hold      : boolean;   -- answered, partner not yet heard out of INIT
    next_id   : id_t;
    -- receiver
    state     : rx_t;
    last_good : ptr_t;
    seen      : total_t;   -- last RTC total received
    expect    : id_t;
    loss_ok   : boolean;   -- a re-initialization may have lost packets
    -- request buffer
    used      : tok_t;
    returned  : total_t;   -- running total of tokens returned
    report    : boolean;   -- total moved, not yet sent
  end;

  channel_t : record
    count : 0..CHAN;
    pkt   : array [slot_t] of packet_t;
  end;

var
  node    : array [end_t] of link_end_t;
  chan    : array [end_t] of channel_t;   -- chan[e] carries packets from e
  faults  : 0..FAULTS;                    -- left in this run
  faulted : boolean;

-- ----------------------------------------------------------------------------
-- Pointers and the retry buffer
-- ----------------------------------------------------------------------------
function dist(low : ptr_t; high : ptr_t) : ptr_t;
begin
  return (high + PTRS - low) % PTRS;
end;

function retry_used(e : end_t) : ptr_t;
begin
  return (node[e].wptr + PTRS - node[e].ack - 1) % PTRS;
end;

-- RRP within [ack, wptr - 1]
function in_window(e : end_t; rrp : ptr_t) : boolean;
begin
  return dist(node[e].ack, rrp) <= retry_used(e);
end;

-- An acknowledge that passes the replay pointer moves it on, so that a
-- replay never reads an entry that has been freed.
procedure take_ack(e : end_t; rrp : ptr_t);
var p : ptr_t;
    n : lng_t;
begin
  if in_window(e, rrp) then
    p := (node[e].ack + 1) % PTRS;
    while p != (rrp + 1) % PTRS do
      assert !isundefined(node[e].held[p].lng) "acknowledge inside a packet";
      n := node[e].held[p].lng;
      undefine node[e].held[p];
      p := (p + n) % PTRS;
    end;
    if node[e].mode != SENDING
       & dist((node[e].ack + 1) % PTRS, node[e].rptr)
         <= dist((node[e].ack + 1) % PTRS, rrp) then
      node[e].rptr := (rrp + 1) % PTRS;
      if node[e].mode = REPLAYING & node[e].rptr = node[e].wptr then
        node[e].mode := SENDING;
        undefine node[e].rptr;
      end;
    end;
    node[e].ack := rrp;
  end;
end;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------
function room(e : end_t) : boolean;
begin
  return chan[e].count < CHAN;
end;

procedure push(e : end_t; p : packet_t);
begin
  chan[e].pkt[chan[e].count] := p;
  chan[e].count := chan[e].count + 1;
end;

function error_in_flight() : boolean;
begin
  for e : end_t do
    for i : slot_t do
      if i < chan[e].count then
        if chan[e].pkt[i].bad then
          return true;
        end;
        if chan[e].pkt[i].kind = DATA then
          if chan[e].pkt[i].poison then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function init_in_flight() : boolean;
begin
  for e : end_t do
    for i : slot_t do
      if i < chan[e].count then
        if chan[e].pkt[i].kind = INIT then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- no request, CLEAR_ERROR or replay under way for the receiver of e
function retry_lost(e : end_t) : boolean;
begin
  if node[1 - e].mode != SENDING then
    return false;
  end;
  for i : slot_t do
    if i < chan[e].count then
      if chan[e].pkt[i].kind = IRTRY & chan[e].pkt[i].start then
        return false;
      end;
    end;
    if i < chan[1 - e].count then
      if chan[1 - e].pkt[i].kind = IRTRY & chan[1 - e].pkt[i].finish then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Link state
-- ----------------------------------------------------------------------------
procedure clear_link(e : end_t);
begin
  node[e].wptr := 0;
  node[e].ack := PTRS - 1;
  undefine node[e].held;
  node[e].mode := SENDING;
  undefine node[e].rptr;
  node[e].retry_req := false;
  node[e].ack_due := false;
  node[e].last_good := PTRS - 1;
  node[e].loss_ok := true;
  node[1 - e].loss_ok := true;
end;

procedure enter_wait(e : end_t);
begin
  clear_link(e);
  node[e].state := WAIT;
  node[e].tokens := 0;
  node[e].returned := 0;
  node[e].report := false;
  undefine node[e].seen;
  node[e].answer := false;
  node[e].hold := false;
end;

procedure enter_abort(e : end_t);
begin
  node[e].state := ABORT;
  node[e].retry_req := true;
end;

procedure write_buffer(e : end_t; lng : lng_t);
begin
  assert node[e].used + lng <= DEPTH "request buffer overflow";
  node[e].used := node[e].used + lng;
end;

procedure return_tokens(e : end_t; count : tok_t);
begin
  node[e].returned := (node[e].returned + count) % TOTALS;
  node[e].report := true;
end;

procedure count_tokens(e : end_t; rtc : total_t);
var delta : total_t;
begin
  delta := (rtc + TOTALS - node[e].seen) % TOTALS;
  assert node[e].tokens + delta <= DEPTH "tokens above the buffer depth";
  node[e].tokens := node[e].tokens + delta;
  node[e].seen := rtc;
end;

-- every packet but INIT carries RRP and the RTC total
function stamped(e : end_t; kind : kind_t) : packet_t;
var p : packet_t;
begin
  undefine p;
  p.kind := kind;
  p.lng := 1;
  p.rrp := node[e].last_good;
  p.rtc := node[e].returned;
  p.bad := false;
  node[e].ack_due := false;
  node[e].report := false;
  return p;
end;

-- Entries freed since the exchange began are left out of RTC and counted
-- in the total, so that any one of several INITs sets the partner right.
-- Once the partner sends data it no longer takes an INIT, so an answer
-- that would go below zero carries zero.
procedure send_init(e : end_t; answer : boolean);
var p : packet_t;
begin
  undefine p;
  p.kind := INIT;
  p.lng := 1;
  if node[e].used + node[e].returned <= DEPTH then
    p.rtc := DEPTH - node[e].used - node[e].returned;
  else
    p.rtc := 0;
  end;
  p.finish := answer;
  p.bad := false;
  push(e, p);
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------
procedure retry_request(e : end_t; rrp : ptr_t);
begin
  if in_window(e, rrp) then
    take_ack(e, rrp);
    node[e].mode := CLEARING;
    node[e].rptr := (rrp + 1) % PTRS;
  else
    enter_wait(e);
  end;
end;

procedure receive(e : end_t; p : packet_t);
begin
  -- The partner sends nothing but INIT until it has our answer, and its
  -- repeated requests all arrive before its first other packet.
  if !p.bad & p.kind != INIT then
    node[e].hold := false;
    node[e].answer := false;
  end;

  -- INIT request
  if !p.bad & p.kind = INIT & !p.finish then
    if node[e].state != WAIT & !node[e].hold then
      clear_link(e);
      node[e].state := RUN;
      node[e].returned := 0;
      node[e].report := false;
    end;
    node[e].tokens := p.rtc;
    node[e].seen := 0;
    node[e].answer := true;
    node[e].hold := true;
    return;
  end;

  -- waiting for an INIT answer
  if node[e].state = WAIT then
    if !p.bad & p.kind = INIT then
      node[e].tokens := p.rtc;
      node[e].seen := 0;
      node[e].state := RUN;
      node[e].ack_due := true;
    end;
    return;
  end;

  -- CRC error
  if p.bad then
    if node[e].state = RUN then
      if p.kind = DATA then
        write_buffer(e, p.lng);
      end;
      enter_abort(e);
    elsif p.kind = DATA then
      return_tokens(e, p.lng);
    end;
    return;
  end;

  -- answers to an INIT that has been answered already
  if p.kind = INIT then
    return;
  end;

  -- tokens and acknowledge, from every packet with a good CRC
  count_tokens(e, p.rtc);
  if p.kind = IRTRY & p.start then
    retry_request(e, p.rrp);
    return;
  end;
  take_ack(e, p.rrp);

  -- link control
  if p.kind = IRTRY then
    if node[e].state = ABORT then
      node[e].state := RUN;
      node[e].retry_req := false;
    end;
    return;
  end;
  if p.kind != DATA then
    return;
  end;

  -- data
  if node[e].state = ABORT then
    return_tokens(e, p.lng);
    return;
  end;
  if p.frp != (node[e].last_good + p.lng) % PTRS then
    write_buffer(e, p.lng);
    enter_abort(e);
    return;
  end;
  node[e].last_good := p.frp;
  node[e].ack_due := true;
  write_buffer(e, p.lng);
  if !node[e].loss_ok then
    assert p.id = node[e].expect "data packet lost, repeated or out of order";
  end;
  node[e].expect := (p.id + 1) % IDS;
  node[e].loss_ok := false;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
function data_in_flight(e : end_t) : 0..CHAN*MAX_LNG;
var sum : 0..CHAN*MAX_LNG;
begin
  sum := 0;
  for i : slot_t do
    if i < chan[e].count then
      if chan[e].pkt[i].kind = DATA then
        sum := sum + chan[e].pkt[i].lng;
      end;
    end;
  end;
  return sum;
end;

function settled() : boolean;
begin
  return node[0].state != WAIT & node[1].state != WAIT
         & !node[0].answer & !node[1].answer
         & !init_in_flight();
end;

-- tokens held by e for the partner's buffer
function tokens_balance(e : end_t) : boolean;
var o : end_t;
begin
  o := 1 - e;
  return node[e].tokens + data_in_flight(e) + node[o].used
         + (node[o].returned + TOTALS - node[e].seen) % TOTALS = DEPTH;
end;

function quiet() : boolean;
begin
  return forall e : end_t do
    chan[e].count = 0 & node[e].state = RUN & node[e].mode = SENDING
    & !node[e].retry_req & !node[e].answer & !node[e].ack_due
    & !node[e].report & !node[e].hold
    & node[e].used = 0 & node[e].tokens = DEPTH
    & node[e].ack = (node[e].wptr + PTRS - 1) % PTRS
  end;
end;

-- a step other than new data or a fault
function can_move() : boolean;
begin
  return exists e : end_t do
    chan[e].count > 0
    | node[e].used > 0
    | (room(e) & (node[e].state = WAIT | node[e].answer))
    | (room(e) & node[e].state != WAIT & !node[e].answer
       & (node[e].ack_due | node[e].report | node[e].retry_req
          | node[e].mode = CLEARING
          | (node[e].mode = REPLAYING & !node[e].hold
             & node[e].tokens >= node[e].held[node[e].rptr].lng)))
    | (node[e].state = ABORT & !node[e].retry_req & retry_lost(e))
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
ruleset e : end_t do

  -- transmitter
  ruleset lng : lng_t; poison : boolean do
  rule "send data"
    node[e].state != WAIT & !node[e].answer & !node[e].hold
    & node[e].mode = SENDING & node[e].tokens >= lng
    & retry_used(e) + lng <= RETRY & room(e)
    & (!poison | (faults > 0 & !error_in_flight()))
  ==>
  var p : packet_t;
  begin
    p := stamped(e, DATA);
    p.lng := lng;
    p.frp := (node[e].wptr + lng - 1) % PTRS;
    p.id := node[e].next_id;
    p.poison := poison;
    node[e].held[node[e].wptr].lng := lng;
    node[e].held[node[e].wptr].id := node[e].next_id;
    node[e].held[node[e].wptr].poison := poison;
    node[e].wptr := (node[e].wptr + lng) % PTRS;
    node[e].tokens := node[e].tokens - lng;
    node[e].next_id := (node[e].next_id + 1) % IDS;
    if poison then
      faults := faults - 1;
      faulted := true;
    end;
    push(e, p);
  end;
  end;

  rule "send PRET or TRET"
    node[e].state != WAIT & !node[e].answer
    & (node[e].ack_due | node[e].report) & room(e)
  ==>
  begin
    if node[e].report then
      push(e, stamped(e, TRET));
    else
      push(e, stamped(e, PRET));
    end;
  end;

  rule "send IRTRY START_RETRY"
    node[e].state != WAIT & !node[e].answer & node[e].retry_req & room(e)
  ==>
  var p : packet_t;
  begin
    p := stamped(e, IRTRY);
    p.start := true;
    p.finish := false;
    push(e, p);
    node[e].retry_req := false;
  end;

  -- The repeat interval is longer than a round trip, so a repeat comes
  -- early only as a fault.
  rule "retry timer"
    node[e].state = ABORT & !node[e].retry_req
    & (retry_lost(e) | faults > 0)
  ==>
  begin
    if !retry_lost(e) then
      faults := faults - 1;
      faulted := true;
    end;
    node[e].retry_req := true;
  end;

  rule "send IRTRY CLEAR_ERROR"
    node[e].state != WAIT & !node[e].answer & node[e].mode = CLEARING
    & room(e)
  ==>
  var p : packet_t;
  begin
    p := stamped(e, IRTRY);
    p.start := false;
    p.finish := true;
    push(e, p);
    if node[e].rptr = node[e].wptr then
      node[e].mode := SENDING;
      undefine node[e].rptr;
    else
      node[e].mode := REPLAYING;
    end;
  end;

  rule "replay"
    node[e].state != WAIT & !node[e].answer & !node[e].hold
    & node[e].mode = REPLAYING & room(e)
    & node[e].tokens >= node[e].held[node[e].rptr].lng
  ==>
  var p : packet_t;
      h : held_t;
  begin
    h := node[e].held[node[e].rptr];
    p := stamped(e, DATA);
    p.lng := h.lng;
    p.frp := (node[e].rptr + h.lng - 1) % PTRS;
    p.id := h.id;
    p.poison := h.poison;
    node[e].tokens := node[e].tokens - h.lng;
    node[e].rptr := (node[e].rptr + h.lng) % PTRS;
    if node[e].rptr = node[e].wptr then
      node[e].mode := SENDING;
      undefine node[e].rptr;
    end;
    push(e, p);
  end;

  rule "send INIT"
    node[e].state = WAIT & room(e)
  ==>
  begin
    send_init(e, false);
  end;

  rule "answer INIT"
    node[e].answer & room(e)
  ==>
  begin
    send_init(e, true);
    node[e].answer := false;
    node[e].ack_due := true;
  end;

  -- request buffer read side
  rule "free a buffer entry"
    node[e].used > 0
  ==>
  begin
    node[e].used := node[e].used - 1;
    return_tokens(e, 1);
  end;

  -- receiver
  rule "receive"
    chan[1 - e].count > 0
  ==>
  var p : packet_t;
  begin
    p := chan[1 - e].pkt[0];
    for i : slot_t do
      if i + 1 < chan[1 - e].count then
        chan[1 - e].pkt[i] := chan[1 - e].pkt[i + 1];
      end;
    end;
    chan[1 - e].count := chan[1 - e].count - 1;
    undefine chan[1 - e].pkt[chan[1 - e].count];
    receive(e, p);
  end;

  -- faults
  -- The reset lasts longer than a round trip, so every packet in flight
  -- either way is taken or dropped before the first INIT leaves.
  rule "lclk reset"
    faults > 0 & chan[e].count = 0 & !node[1 - e].answer
  ==>
  begin
    faults := faults - 1;
    faulted := true;
    chan[1 - e].count := 0;
    undefine chan[1 - e].pkt;
    enter_wait(e);
    node[e].used := 0;
    send_init(e, false);
  end;

  ruleset i : slot_t do
  rule "CRC error"
    faults > 0 & i < chan[e].count & !error_in_flight()
  ==>
  begin
    faults := faults - 1;
    faulted := true;
    chan[e].pkt[i].bad := true;
  end;
  end;

end;

rule "no more faults"
  faults > 0
==>
begin
  faults := 0;
end;

-- ----------------------------------------------------------------------------
-- Start, as after an INIT exchange
-- ----------------------------------------------------------------------------
startstate
begin
  undefine node;
  undefine chan;
  for e : end_t do
    clear_link(e);
    node[e].state := RUN;
    node[e].tokens := DEPTH;
    node[e].answer := false;
    node[e].hold := false;
    node[e].next_id := 0;
    node[e].seen := 0;
    node[e].expect := 0;
    node[e].used := 0;
    node[e].returned := 0;
    node[e].report := false;
    chan[e].count := 0;
  end;
  for e : end_t do
    node[e].loss_ok := false;
  end;
  faults := FAULTS;
  faulted := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "tokens held, in flight, owed and in use add up to the depth"
  settled() -> (tokens_balance(0) & tokens_balance(1));

-- Draining is proved for runs without faults. After a fault, every state
-- with work pending must have a step that moves it on.
liveness "channels drain and every token returns"
  faulted | quiet();

invariant "work pending can move on"
  quiet() | can_move();
