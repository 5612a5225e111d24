-- ============================================================================
-- link.m : link protocol between two ends, as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  DEPTH       : 2;   -- request buffer flits, the partner's tokens
  MAX_LNG     : 2;   -- data packet length in flits
  PTRS        : 4;   -- sequence pointer values
  RETRY       : 3;   -- retry buffer flits, fewer than the pointer values
  TOTALS      : 3;   -- values of the control packets' token total, above DEPTH
  CHAN        : 1;   -- packets in flight in each direction
  IDS         : 2;   -- data packet numbers kept for the order check
  FAULTS      : 2;   -- faults in one run, the second only with KIND 4 or 8
  KIND        : 0;   -- faults: 0 none, 1 a CRC error, 2 an lclk reset,
                     -- 3 misframing or a lost packet, 4 a CRC error and
                     -- another in the replay that follows, 5 bring-up of
                     -- both ends from lclk reset with one fault of kind 1,
                     -- 2 or 3, 6 a START_RETRY outside the window, 7 none
                     -- with images in data, 8 a raised LNG and another on
                     -- the data packet expected next
  IMAGES      : 0;   -- 1 lets data flits read as packets of one flit

  -- wrong designs, each changed in a run that must fail
  RECLAIM     : 0;   -- 1 takes back every entry after RRP, replayed or not
  ANSWER_HOLD : 1;   -- 0 leaves INIT wait on an answer without hold
  FLIT_CHECK  : 1;   -- 0 frames a valid one-flit packet into an open packet
  ROOM_CHECK  : 1;   -- 0 writes a header longer than the free entries
  CLOSE_FIRST : 1;   -- 0 lets the first INIT leave before the closure
  INIT_FROZEN : 1;   -- 0 counts a packet failed in the exchange as taken
  KEPT        : 2;   -- 1 keeps the failing place alone, 2 every image place
  PROOF       : 1;   -- 0 keeps places without the CRC and FRP of the packet
  KEPT_HEADER : 1;   -- 0 passes kept places under any header of the kept LNG
  GROUP       : 1;   -- 0 takes IRTRY and INIT as single flits, and acts on
                     -- images while flits are framed alone

type
  end_t   : scalarset(2);
  ptr_t   : 0..PTRS-1;
  tok_t   : 0..DEPTH;
  total_t : 0..TOTALS-1;
  lng_t   : 1..MAX_LNG;
  framed_t : 0..MAX_LNG;
  place_t : 1..MAX_LNG-1;   -- data flits, the header at place 0
  images_t : array [place_t] of boolean;
  mask_t  : 0..3;           -- image places of a new packet, MAX_LNG 3 at most
  -- fields of an image acted on, a single value under the group rule
  image_rrp_t : 0..(PTRS - 1) * (1 - GROUP);
  image_rtc_t : 0..(TOTALS - 1) * (1 - GROUP);
  id_t    : 0..IDS-1;
  slot_t  : 0..CHAN-1;

  kind_t  : enum { DATA, PRET, TRET, IRTRY, INIT };
  rx_t    : enum { OFF, WAIT, RUN, ABORT };
  tx_t    : enum { SENDING, CLEARING, REPLAYING };

  packet_t : record
    kind   : kind_t;
    lng    : lng_t;
    frp    : ptr_t;
    rrp    : ptr_t;
    rtc    : total_t;   -- INIT: free entries, else the token total
    start  : boolean;   -- IRTRY START_RETRY
    finish : boolean;   -- IRTRY CLEAR_ERROR, INIT answer
    id     : id_t;
    images : images_t;  -- data flits that read as packets of one flit
    bad    : boolean;   -- CRC fails at the receiver
    framed : framed_t;  -- bad packet: request buffer entries the receiver writes
    absorbs : boolean;  -- bad packet: takes the next packet in as its own flits
  end;

  header_t : record     -- CMD, TAG, SLID and CUB of a header
    kind   : kind_t;
    id     : id_t;      -- data only
  end;

  held_t : record       -- retry buffer, at the packet's first pointer
    lng    : lng_t;
    id     : id_t;
    images : images_t;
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
    owed      : tok_t;     -- tokens freed and not yet sent
    total     : total_t;   -- tokens returned, running total
    -- receiver
    state     : rx_t;
    last_good : ptr_t;
    expect    : id_t;
    loss_ok   : boolean;   -- packets from before a re-initialization may
                           -- still arrive, and are not checked
    reinit    : boolean;   -- in INIT wait after its own lclk reset or an
                           -- out-of-window START_RETRY
    closing   : tok_t;     -- entries of the packet open when that
                           -- START_RETRY arrived, not yet written
    kept_lng  : framed_t;  -- LNG kept after a one-flit failure, 0 none
    kept_head : header_t;  -- rest of the header kept with it
    kept      : images_t;  -- places kept with it
    refused   : boolean;   -- a legal packet failed the one-flit check at
                           -- this last good pointer
    open_lng  : framed_t;  -- raised header framed over later packets
    open_head : header_t;  -- its header as sent
    rest      : framed_t;  -- its flits still to come
    cut       : framed_t;  -- place of the flit that failed it, 0 none
    found     : images_t;  -- its image places, for designs without proof
    -- request buffer
    used      : tok_t;
    withheld  : tok_t;     -- entries of a failed packet, newest in the buffer
    returned  : total_t;   -- tokens freed since the INIT exchange began,
                           -- kept only while an INIT may still be sent
  end;

  channel_t : record
    count   : 0..CHAN;
    pkt     : array [slot_t] of packet_t;
  end;

var
  node    : array [end_t] of link_end_t;
  chan    : array [end_t] of channel_t;   -- chan[e] carries packets from e
  faults  : 0..FAULTS;                    -- left in this run

-- ----------------------------------------------------------------------------
-- Pointers and the retry buffer
-- ----------------------------------------------------------------------------
-- The ends form a scalarset, so that states that differ only by swapping
-- them are explored once
function other(e : end_t) : end_t;
var result : end_t;
begin
  for o : end_t do
    if o != e then
      result := o;
    end;
  end;
  return result;
end;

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
    if node[e].mode != SENDING & rrp != node[e].ack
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

function active(e : end_t) : boolean;
begin
  return node[e].state = RUN | node[e].state = ABORT;
end;

-- error abort and INIT wait, where each flit is framed alone
function alone(e : end_t) : boolean;
begin
  return node[e].state = ABORT | node[e].state = WAIT;
end;

-- Under the group rule IRTRY and INIT leave as 9 equal flits in a row and
-- are taken at the ninth, which no data can reach. A group is one message
-- here, lost whole when one of its flits fails. Left out: the count that a
-- lost group leaves, which lets the next group of the same kind be taken
-- up to 8 flits early, and images of the same kind just ahead of a group,
-- which do the same. Either way the group taken is one the partner sent.
function group(p : packet_t) : boolean;
begin
  return p.kind = IRTRY | p.kind = INIT;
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

procedure pop(e : end_t; var p : packet_t);
begin
  p := chan[e].pkt[0];
  for i : slot_t do
    if i + 1 < chan[e].count then
      chan[e].pkt[i] := chan[e].pkt[i + 1];
    end;
  end;
  chan[e].count := chan[e].count - 1;
  undefine chan[e].pkt[chan[e].count];
end;

function error_in_flight() : boolean;
begin
  for e : end_t do
    if node[e].rest > 0 then
      return true;
    end;
    for i : slot_t do
      if i < chan[e].count then
        if chan[e].pkt[i].bad then
          return true;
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

function data_in_channel(e : end_t) : boolean;
begin
  for i : slot_t do
    if i < chan[e].count then
      if chan[e].pkt[i].kind = DATA then
        return true;
      end;
    end;
  end;
  return false;
end;

-- No request, CLEAR_ERROR or replay under way for the receiver of e. The
-- repeat interval is longer than a round trip and a replay, so the timer
-- fires only then.
function retry_lost(e : end_t) : boolean;
begin
  if node[other(e)].mode != SENDING then
    return false;
  end;
  for i : slot_t do
    if i < chan[e].count then
      if chan[e].pkt[i].kind = IRTRY & chan[e].pkt[i].start then
        return false;
      end;
    end;
    if i < chan[other(e)].count then
      if chan[other(e)].pkt[i].kind = IRTRY & chan[other(e)].pkt[i].finish then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Link state
-- ----------------------------------------------------------------------------
procedure drop_places(e : end_t);
begin
  node[e].kept_lng := 0;
  undefine node[e].kept_head;
  undefine node[e].kept;
end;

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
  node[e].withheld := 0;
  node[e].owed := 0;
  node[e].total := 0;
  drop_places(e);
  node[e].refused := false;
end;

procedure enter_wait(e : end_t);
begin
  clear_link(e);
  node[e].state := WAIT;
  node[e].tokens := 0;
  node[e].returned := 0;
  node[e].answer := false;
  node[e].hold := false;
end;

-- A re-initialization that an end starts itself may lose the data held in
-- either retry buffer or in flight. Data from the end that starts it is
-- expected again from its next packet.
procedure excuse_loss(e : end_t);
var o : end_t;
begin
  o := other(e);
  node[o].expect := node[e].next_id;
  node[o].loss_ok := true;
  node[e].reinit := true;
end;

procedure enter_abort(e : end_t);
begin
  node[e].state := ABORT;
  node[e].retry_req := true;
end;

-- The entries of a failed packet are kept, as the newest in the buffer, and
-- return no token.
procedure write_failed(e : end_t; framed : framed_t);
begin
  assert node[e].used + framed <= DEPTH "request buffer overflow";
  node[e].used := node[e].used + framed;
  node[e].withheld := framed;
end;

-- Entries written for a failed packet framed as sent. A packet of one flit
-- has its verdict before it is written.
function as_sent(p : packet_t) : framed_t;
begin
  if p.kind = DATA & p.lng > 1 then
    return p.lng;
  end;
  return 0;
end;

procedure write_buffer(e : end_t; lng : lng_t);
begin
  assert node[e].used + lng <= DEPTH "request buffer overflow";
  node[e].used := node[e].used + lng;
end;

procedure take_tokens(e : end_t; count : tok_t);
begin
  assert node[e].tokens + count <= DEPTH "tokens above the buffer depth";
  node[e].tokens := node[e].tokens + count;
end;

-- The receiver's last total is kept at zero by moving the partner's total
-- and those in flight, which saves a factor in the states. A packet that
-- reaches e after the partner entered INIT wait carries a total from before
-- the partner restarted its own, and e restarts its last total when it
-- takes the partner's INIT, so nothing is moved then.
procedure take_total(e : end_t; rtc : total_t);
var o : end_t;
begin
  o := other(e);
  assert rtc <= DEPTH "token total moved by more than the depth";
  take_tokens(e, rtc);
  if node[o].state = WAIT then
    return;
  end;
  node[o].total := (node[o].total + TOTALS - rtc) % TOTALS;
  for i : slot_t do
    if i < chan[o].count then
      if chan[o].pkt[i].kind != INIT then
        chan[o].pkt[i].rtc := (chan[o].pkt[i].rtc + TOTALS - rtc) % TOTALS;
      end;
    end;
  end;
end;

-- image places of a new packet, bit k - 1 of the mask for place k
function images_masks(lng : lng_t) : 1..4;
var count : 1..4;
begin
  count := 1;
  for k : place_t do
    if k < lng then
      count := count * 2;
    end;
  end;
  return count;
end;

function image_places(lng : lng_t; mask : mask_t) : images_t;
var images : images_t;
    rest : mask_t;
begin
  undefine images;
  rest := mask;
  for k : place_t do
    if k < lng then
      images[k] := rest % 2 = 1;
      rest := rest / 2;
    end;
  end;
  return images;
end;

-- Every packet but INIT carries RRP and returns the owed tokens in the
-- running total, replayed packets included.
function stamped(e : end_t; kind : kind_t) : packet_t;
var p : packet_t;
begin
  undefine p;
  p.kind := kind;
  p.lng := 1;
  p.rrp := node[e].last_good;
  node[e].total := (node[e].total + node[e].owed) % TOTALS;
  node[e].owed := 0;
  p.rtc := node[e].total;
  p.bad := false;
  node[e].ack_due := false;
  return p;
end;

-- Entries freed since the exchange began are left out of RTC and sent as
-- tokens, so that any one of several INITs sets the partner right. The
-- entries of a packet that failed after the first INIT return no token and
-- count as free, which gives the RTC of the first INIT again. Once the
-- partner sends data it no longer takes an INIT, so an answer that would go
-- below zero carries zero.
procedure send_init(e : end_t; answer : boolean);
var p : packet_t;
    taken : 0..2*DEPTH;
begin
  undefine p;
  p.kind := INIT;
  p.lng := 1;
  taken := node[e].used - node[e].withheld + node[e].returned;
  if INIT_FROZEN = 0 then
    taken := node[e].used + node[e].returned;
  end;
  if taken <= DEPTH then
    p.rtc := DEPTH - taken;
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
-- Flits after RRP that cost tokens since the last replay began come back,
-- because the partner returns none for them and they cost tokens again as
-- they are replayed. A replay cut short by a new request has sent only
-- part of the buffer again.
function reinit_request(e : end_t; p : packet_t) : boolean;
begin
  return !p.bad & p.kind = IRTRY & p.start & active(e)
         & !in_window(e, p.rrp);
end;

-- Re-initialization may find the receiver inside a data packet that the
-- partner sent after the START_RETRY. Its entries are closed with filler,
-- and the partner has paid for them.
procedure retry_request(e : end_t; rrp : ptr_t; closed : framed_t);
var sent : ptr_t;
begin
  if in_window(e, rrp) then
    take_ack(e, rrp);
    if node[e].mode = SENDING | RECLAIM = 1 then
      sent := node[e].wptr;
    else
      sent := node[e].rptr;
    end;
    take_tokens(e, dist((rrp + 1) % PTRS, sent));
    node[e].mode := CLEARING;
    node[e].rptr := (rrp + 1) % PTRS;
  else
    enter_wait(e);
    excuse_loss(e);
    node[e].closing := closed;
    node[other(e)].tokens := node[other(e)].tokens - closed;
  end;
end;

-- ----------------------------------------------------------------------------
-- One-flit check
-- ----------------------------------------------------------------------------
-- A header is named by its CMD, LNG, TAG, SLID and CUB, here by its kind,
-- its LNG and the number of a data packet.
function header(p : packet_t) : header_t;
var h : header_t;
begin
  undefine h;
  h.kind := p.kind;
  if p.kind = DATA then
    h.id := p.id;
  end;
  return h;
end;

function same_header(e : end_t; h : header_t) : boolean;
begin
  if h.kind != node[e].kept_head.kind then
    return false;
  end;
  return h.kind != DATA | h.id = node[e].kept_head.id;
end;

function passes(e : end_t; h : header_t; lng : framed_t; place : place_t)
  : boolean;
begin
  if node[e].kept_lng = 0 | node[e].kept_lng != lng then
    return false;
  end;
  if KEPT_HEADER = 1 & !same_header(e, h) then
    return false;
  end;
  return node[e].kept[place];
end;

-- first place of an open packet that fails the check, 0 none
function first_image(e : end_t; p : packet_t) : framed_t;
begin
  if FLIT_CHECK = 0 | p.kind != DATA then
    return 0;
  end;
  for place : place_t do
    if place < p.lng then
      if p.images[place] & !passes(e, header(p), p.lng, place) then
        return place;
      end;
    end;
  end;
  return 0;
end;

-- Release 1.3 kept the failing place alone and dropped the one before.
procedure keep(e : end_t; h : header_t; lng : framed_t; images : images_t;
               place : place_t);
begin
  node[e].kept_lng := lng;
  node[e].kept_head := h;
  undefine node[e].kept;
  for k : place_t do
    if k < lng then
      if KEPT = 1 then
        node[e].kept[k] := k = place;
      else
        node[e].kept[k] := images[k];
      end;
    end;
  end;
end;

-- Verdict at the last flit of a packet failed by the one-flit check. Only
-- a fault fails the proof, and the places it drops may cost legal data one
-- more failure at the same pointer, so the replay bound starts again.
procedure prove(e : end_t; proved : boolean; h : header_t; lng : framed_t;
                images : images_t; place : place_t);
begin
  if proved | PROOF = 0 then
    keep(e, h, lng, images, place);
  else
    drop_places(e);
    node[e].refused := false;
  end;
end;

-- The flits after the image are followed to the last by LNG and none is
-- acted on, RRP and RTC of the tail included.
procedure refuse(e : end_t; p : packet_t; place : place_t);
var legal : boolean;
begin
  legal := p.frp = (node[e].last_good + p.lng) % PTRS;
  if legal then
    assert !node[e].refused
      "legal data failed the one-flit check twice at one pointer";
    node[e].refused := true;
  end;
  prove(e, legal, header(p), p.lng, p.images, place);
  write_failed(e, p.lng);
  enter_abort(e);
end;

-- A header whose LNG an error raised takes the next flits in as its own.
procedure open_packet(e : end_t; p : packet_t);
begin
  node[e].open_lng := p.framed;
  node[e].open_head := header(p);
  node[e].rest := p.framed - 1;
  node[e].cut := 0;
  undefine node[e].found;
end;

-- A flit that reads as a packet of one flit: a whole one-flit packet with
-- a good CRC, or an image in the data of a longer one
function reads_alone(p : packet_t; flit : framed_t) : boolean;
begin
  if flit = 0 | group(p) then
    return p.lng = 1 & !p.bad;
  end;
  return p.images[flit];
end;

-- The raised packet's CRC never holds at its last flit, so it drops the
-- places kept before, and only a design without the proof keeps its own.
-- A group outlasts any rest, so its first flits fail the open packet and
-- the group is still taken after it.
procedure absorb(e : end_t; p : packet_t);
var flit : framed_t;
    size : framed_t;
    place : place_t;
begin
  flit := 0;
  size := p.lng;
  if GROUP = 1 & group(p) then
    size := node[e].rest;
  end;
  while flit < size & node[e].rest > 0 do
    place := node[e].open_lng - node[e].rest;
    if node[e].cut = 0 & reads_alone(p, flit) then
      if PROOF = 0 then
        node[e].found[place] := true;
      end;
      if FLIT_CHECK = 1
         & !passes(e, node[e].open_head, node[e].open_lng, place) then
        node[e].cut := place;
      else
        assert p.kind = DATA
          "control packet written into the request buffer";
      end;
    end;
    node[e].rest := node[e].rest - 1;
    flit := flit + 1;
  end;
  if node[e].rest = 0 then
    if node[e].cut > 0 then
      if PROOF = 0 then
        for k : place_t do
          if k < node[e].open_lng & isundefined(node[e].found[k]) then
            node[e].found[k] := false;
          end;
        end;
      end;
      prove(e, false, node[e].open_head, node[e].open_lng, node[e].found,
            node[e].cut);
    end;
    node[e].open_lng := 0;
    undefine node[e].open_head;
    node[e].cut := 0;
    undefine node[e].found;
  end;
end;

-- ----------------------------------------------------------------------------
-- Images framed alone
-- ----------------------------------------------------------------------------
-- Without the group rule a data packet that arrives while flits are framed
-- alone acts on its first image as on the packet of one flit that it
-- holds. The packet is chosen as the data arrives, so a replay may hold
-- another. Left out: images after the first, images in a packet whose CRC
-- fails, and flits after an image that ends the framing alone read as a
-- header that opens a packet. Here those flits fail as a packet of one flit.

-- first image place of a good data packet, 0 none
function image_place(p : packet_t) : framed_t;
begin
  if p.bad | p.kind != DATA then
    return 0;
  end;
  for k : place_t do
    if k < p.lng then
      if p.images[k] then
        return k;
      end;
    end;
  end;
  return 0;
end;

-- One choice for each distinct action. A read image gives its RTC alone,
-- a PRET acts as a TRET, and an INIT carries no RRP.
function image_fields(kind : kind_t; flag : boolean; rrp : ptr_t;
                      rtc : total_t) : boolean;
begin
  switch kind
  case DATA:
    return !flag & rrp = 0;
  case TRET:
    return !flag;
  case IRTRY:
    return true;
  case INIT:
    return rrp = 0 & rtc <= DEPTH;
  end;
  return false;
end;

-- IRTRY: flag is START_RETRY, else CLEAR_ERROR. INIT: flag is an answer.
function image_packet(kind : kind_t; flag : boolean; rrp : ptr_t;
                      rtc : total_t) : packet_t;
var p : packet_t;
begin
  undefine p;
  p.kind := kind;
  p.lng := 1;
  p.rtc := rtc;
  p.bad := false;
  if kind != INIT then
    p.rrp := rrp;
  end;
  if kind = IRTRY then
    p.start := flag;
    p.finish := !flag;
  end;
  if kind = INIT then
    p.finish := flag;
  end;
  return p;
end;

procedure receive(e : end_t; p : packet_t; closed : framed_t);
var o : end_t;
    place : framed_t;
begin
  o := other(e);

  -- dropped in lclk reset
  if node[e].state = OFF then
    return;
  end;

  -- Flits framed alone end no hold and give no RRP or RTC, so only a
  -- taken group is acted on there.
  if GROUP = 1 & alone(e) & !group(p) then
    return;
  end;

  -- Every packet from the partner's side of a re-initialization is ahead
  -- of its first INIT.
  if !p.bad & p.kind = INIT then
    node[e].loss_ok := false;
  end;

  -- The partner sends nothing but INIT until it has our answer, and its
  -- repeated requests all arrive before its first other packet.
  if !p.bad & p.kind != INIT then
    node[e].hold := false;
    node[e].answer := false;
    if node[e].state != WAIT then
      undefine node[e].returned;
    end;
  end;

  -- INIT request
  -- The partner sends requests only in INIT wait, and leaves it only on
  -- the answer to the first that resets the link.
  if !p.bad & p.kind = INIT & !p.finish then
    if node[e].state != WAIT & !node[e].hold then
      assert node[o].state = WAIT
        "link state reset while the partner is out of INIT wait";
      clear_link(e);
      node[e].state := RUN;
      node[e].returned := 0;
      if node[o].reinit then
        node[o].expect := node[e].next_id;
      end;
    end;
    node[e].tokens := p.rtc;
    node[e].answer := true;
    node[e].hold := true;
    return;
  end;

  -- waiting for an INIT answer
  if node[e].state = WAIT then
    if !p.bad & p.kind = INIT then
      node[e].tokens := p.rtc;
      node[e].state := RUN;
      node[e].ack_due := true;
      node[e].reinit := false;
      if ANSWER_HOLD = 1 then
        node[e].hold := true;
      elsif !node[e].hold then
        undefine node[e].returned;
      end;
    end;
    return;
  end;

  -- CRC error, or a packet framed wrongly after a flit error
  if p.bad then
    if node[e].state = RUN then
      assert node[e].withheld = 0 "second failed packet in the buffer";
      if p.kind = DATA & p.framed = p.lng then
        place := first_image(e, p);
        if place > 0 then
          prove(e, false, header(p), p.lng, p.images, place);
        end;
      end;
      write_failed(e, p.framed);
      enter_abort(e);
    end;
    return;
  end;

  -- answers to an INIT that has been answered already
  if p.kind = INIT then
    return;
  end;

  -- data that fails the one-flit check
  if p.kind = DATA & node[e].state = RUN then
    place := first_image(e, p);
    if place > 0 then
      refuse(e, p, place);
      return;
    end;
  end;

  -- the token total, from every packet whose CRC holds
  take_total(e, p.rtc);

  -- link control
  if p.kind = PRET | p.kind = TRET then
    take_ack(e, p.rrp);
    return;
  end;
  if p.kind = IRTRY then
    if p.start then
      retry_request(e, p.rrp, closed);
      return;
    end;
    take_ack(e, p.rrp);
    if node[e].state = ABORT then
      node[e].state := RUN;
      node[e].retry_req := false;
    end;
    return;
  end;

  -- data, discarded in error abort without a token
  if node[e].state = ABORT then
    return;
  end;
  if p.frp != (node[e].last_good + p.lng) % PTRS then
    write_failed(e, p.lng);
    enter_abort(e);
    return;
  end;
  node[e].last_good := p.frp;
  drop_places(e);
  node[e].refused := false;
  node[e].ack_due := true;
  write_buffer(e, p.lng);
  take_ack(e, p.rrp);
  if !node[e].loss_ok then
    assert p.id = node[e].expect "data packet lost, repeated or out of order";
    node[e].expect := (p.id + 1) % IDS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
function settled() : boolean;
begin
  return (forall e : end_t do active(e) & !node[e].answer end)
         & !init_in_flight();
end;

-- Flits after the partner's last good pointer that cost e a token, sent
-- and not yet taken back
function spent(e : end_t) : ptr_t;
var o : end_t;
begin
  o := other(e);
  if node[e].mode = SENDING then
    return dist(node[o].last_good, node[e].wptr) - 1;
  end;
  return dist(node[o].last_good, node[e].rptr) - 1;
end;

-- tokens held by e for the partner's buffer
function tokens_balance(e : end_t) : boolean;
var o : end_t;
begin
  o := other(e);
  return node[e].tokens + spent(e)
         + node[o].used - node[o].withheld + node[o].owed
         + node[o].total = DEPTH;
end;

function quiet() : boolean;
begin
  return forall e : end_t do
    chan[e].count = 0 & node[e].state = RUN & node[e].mode = SENDING
    & !node[e].retry_req & !node[e].answer & !node[e].ack_due
    & node[e].owed = 0 & !node[e].hold & node[e].closing = 0
    & node[e].used = 0 & node[e].tokens = DEPTH
    & node[e].ack = (node[e].wptr + PTRS - 1) % PTRS
  end;
end;

-- A data packet of one flit lost after the last data is found only by the
-- next data packet, so new data counts as a step then.
function loss_found_by_data(e : end_t) : boolean;
begin
  return node[e].mode = SENDING & node[other(e)].state = RUN
         & !data_in_channel(e)
         & node[other(e)].last_good != (node[e].wptr + PTRS - 1) % PTRS
         & node[e].tokens >= 1 & retry_used(e) + 1 <= RETRY & room(e);
end;

-- a step other than new data or a fault
function can_move() : boolean;
begin
  return exists e : end_t do
    chan[e].count > 0
    | node[e].used > 0
    | node[e].closing > 0
    | (room(e) & (node[e].state = OFF | node[e].state = WAIT
                  | node[e].answer))
    | (room(e) & active(e) & !node[e].answer
       & (node[e].ack_due | node[e].owed > 0
          | (node[e].retry_req & node[e].withheld = 0)
          | node[e].mode = CLEARING
          | (node[e].mode = REPLAYING & !node[e].hold
             & node[e].tokens >= node[e].held[node[e].rptr].lng)))
    | (node[e].state = ABORT & !node[e].retry_req & retry_lost(e))
    | loss_found_by_data(e)
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------
ruleset e : end_t do

  -- transmitter
  ruleset lng : lng_t; mask : mask_t do
  rule "send data"
    active(e) & !node[e].answer & !node[e].hold
    & node[e].mode = SENDING & node[e].tokens >= lng
    & retry_used(e) + lng <= RETRY & room(e)
    & (IMAGES = 0 | lng = 1 | lng = MAX_LNG)
    & (mask = 0 | IMAGES = 1 & mask < images_masks(lng))
  ==>
  var p : packet_t;
  begin
    p := stamped(e, DATA);
    p.lng := lng;
    p.frp := (node[e].wptr + lng - 1) % PTRS;
    p.id := node[e].next_id;
    p.images := image_places(lng, mask);
    node[e].held[node[e].wptr].lng := lng;
    node[e].held[node[e].wptr].id := node[e].next_id;
    node[e].held[node[e].wptr].images := p.images;
    node[e].wptr := (node[e].wptr + lng) % PTRS;
    node[e].tokens := node[e].tokens - lng;
    node[e].next_id := (node[e].next_id + 1) % IDS;
    push(e, p);
  end;
  end;

  rule "send PRET or TRET"
    active(e) & !node[e].answer
    & (node[e].ack_due | node[e].owed > 0) & room(e)
  ==>
  begin
    if node[e].owed > 0 then
      push(e, stamped(e, TRET));
    else
      push(e, stamped(e, PRET));
    end;
  end;

  -- The request waits until the read side has freed every entry of the
  -- failed packet, whose tokens the partner takes back itself.
  rule "send IRTRY START_RETRY"
    active(e) & !node[e].answer & node[e].retry_req
    & node[e].withheld = 0 & room(e)
  ==>
  var p : packet_t;
  begin
    p := stamped(e, IRTRY);
    p.start := true;
    p.finish := false;
    push(e, p);
    node[e].retry_req := false;
  end;

  rule "retry timer"
    node[e].state = ABORT & !node[e].retry_req & retry_lost(e)
  ==>
  begin
    node[e].retry_req := true;
  end;

  rule "send IRTRY CLEAR_ERROR"
    active(e) & !node[e].answer & node[e].mode = CLEARING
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
    active(e) & !node[e].answer & !node[e].hold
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
    p.images := h.images;
    node[e].tokens := node[e].tokens - h.lng;
    node[e].rptr := (node[e].rptr + h.lng) % PTRS;
    if node[e].rptr = node[e].wptr then
      node[e].mode := SENDING;
      undefine node[e].rptr;
    end;
    push(e, p);
  end;

  -- The first INIT of the exchange waits for the closure, so that its RTC
  -- counts those entries as taken.
  rule "send INIT"
    node[e].state = WAIT & room(e)
    & (node[e].closing = 0 | CLOSE_FIRST = 0)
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

  rule "close the open packet"
    node[e].closing > 0
  ==>
  begin
    assert node[e].used + node[e].closing <= DEPTH "request buffer overflow";
    node[e].used := node[e].used + node[e].closing;
    node[e].closing := 0;
  end;

  -- request buffer read side, oldest entry first
  rule "free a buffer entry"
    node[e].used > 0
  ==>
  begin
    if node[e].used > node[e].withheld then
      node[e].owed := node[e].owed + 1;
      if !isundefined(node[e].returned) then
        node[e].returned := (node[e].returned + 1) % TOTALS;
      end;
    else
      node[e].withheld := node[e].withheld - 1;
    end;
    node[e].used := node[e].used - 1;
  end;

  -- receiver
  ruleset closed : framed_t do
  rule "receive"
    chan[other(e)].count > 0
    & !(GROUP = 0 & node[e].rest = 0 & alone(e)
        & image_place(chan[other(e)].pkt[0]) > 0)
    & (closed = 0
       | node[e].rest = 0 & node[e].state = RUN
         & reinit_request(e, chan[other(e)].pkt[0])
         & closed <= node[other(e)].tokens)
  ==>
  var p : packet_t;
      cut : boolean;
  begin
    pop(other(e), p);
    cut := false;
    if node[e].rest > 0 then
      absorb(e, p);
      if GROUP = 1 & group(p) & !p.bad then
        receive(e, p, 0);
      end;
    else
      -- A header longer than the free entries fails as a packet of one
      -- flit, and the next flit is then framed alone.
      if p.bad & node[e].state = RUN & p.framed > 0 then
        if ROOM_CHECK = 1 & p.framed > DEPTH - node[e].used then
          p.framed := 0;
        elsif p.absorbs & GROUP = 1 & group(p) then
          cut := true;
        elsif p.absorbs then
          open_packet(e, p);
        end;
      end;
      receive(e, p, closed);

      -- A raised flit of a group takes in the next flits of its own group,
      -- which fail it by the one-flit check.
      if cut & PROOF = 1 then
        drop_places(e);
        node[e].refused := false;
      end;
    end;
  end;
  end;

  -- The image is acted on while the packet is still in the channel, so
  -- that its RTC moves the packet's own. Flits after an image that ends
  -- the framing alone are read as a header that fails.
  ruleset kind : kind_t; flag : boolean; rrp : image_rrp_t; rtc : image_rtc_t do
  rule "receive data framed alone"
    GROUP = 0 & chan[other(e)].count > 0 & node[e].rest = 0 & alone(e)
    & image_place(chan[other(e)].pkt[0]) > 0
    & image_fields(kind, flag, rrp, rtc)
  ==>
  var p : packet_t;
      place : framed_t;
  begin
    place := image_place(chan[other(e)].pkt[0]);
    receive(e, image_packet(kind, flag, rrp, rtc), 0);
    pop(other(e), p);
    if alone(e) then
      receive(e, p, 0);
    elsif place < p.lng - 1 then
      enter_abort(e);
    end;
  end;
  end;

  rule "leave lclk reset"
    node[e].state = OFF & room(e)
  ==>
  begin
    node[e].state := WAIT;
    send_init(e, false);
  end;

  -- faults
  -- The reset lasts longer than a round trip, so every packet in flight
  -- either way is taken or dropped before the end leaves it.
  rule "lclk reset"
    (KIND = 2 | KIND = 5) & faults = FAULTS & node[e].state != OFF
    & chan[e].count = 0 & !node[other(e)].answer
  ==>
  begin
    faults := faults - 1;
    chan[other(e)].count := 0;
    undefine chan[other(e)].pkt;
    node[e].open_lng := 0;
    undefine node[e].open_head;
    node[e].rest := 0;
    node[e].cut := 0;
    undefine node[e].found;
    enter_wait(e);
    node[e].state := OFF;
    node[e].used := 0;
    node[e].withheld := 0;
    node[e].closing := 0;
    excuse_loss(e);
  end;

  -- A flit error fails the CRC. In a packet of one flit it may also raise
  -- the LNG, so that the receiver frames the next flits into the packet
  -- or closes it after RX_TIMEOUT. In a longer packet it may cut the LNG,
  -- so that nothing is written. Kind 8 raises it again on the data packet
  -- that the receiver expects next, the replay of a raised read among them.
  ruleset i : slot_t; framed : framed_t; swallow : boolean do
  rule "CRC error"
    i < chan[e].count & !error_in_flight()
    & ((KIND = 1 | KIND = 4 | KIND = 5) & faults = FAULTS & !swallow
       & framed = as_sent(chan[e].pkt[i])
       | (KIND = 3 | KIND = 5) & faults = FAULTS
         & (framed = 0 & !swallow
            | framed >= 2 & chan[e].pkt[i].lng = 1)
       | KIND = 4 & faults = FAULTS - 1 & !swallow
         & framed = as_sent(chan[e].pkt[i])
         & chan[e].pkt[i].kind = DATA & node[e].mode = REPLAYING
       | KIND = 8 & faults = FAULTS & framed >= 2 & chan[e].pkt[i].lng = 1
       | KIND = 8 & faults = FAULTS - 1 & framed >= 2
         & chan[e].pkt[i].lng = 1 & chan[e].pkt[i].kind = DATA
         & chan[e].pkt[i].frp = (node[other(e)].last_good + 1) % PTRS)
  ==>
  begin
    faults := faults - 1;
    chan[e].pkt[i].bad := true;
    chan[e].pkt[i].framed := framed;
    chan[e].pkt[i].absorbs := swallow;
  end;
  end;

  -- An RRP outside the window stands for a partner that has lost its link
  -- state without an lclk reset. The packet is taken as it is sent, so that
  -- the window cannot move under it.
  ruleset rrp : ptr_t; closed : framed_t do
  rule "START_RETRY outside the window"
    KIND = 6 & faults = FAULTS & active(e) & !node[e].answer
    & chan[e].count = 0 & active(other(e)) & !in_window(other(e), rrp)
    & (closed = 0
       | node[other(e)].state = RUN & closed <= node[e].tokens)
  ==>
  var p : packet_t;
  begin
    faults := faults - 1;
    p := stamped(e, IRTRY);
    p.rrp := rrp;
    p.start := true;
    p.finish := false;
    receive(other(e), p, closed);
  end;
  end;

  -- A lost flit of a longer packet ends as a CRC error or a timeout, so
  -- only data packets of one flit vanish whole.
  ruleset i : slot_t do
  rule "lost packet"
    (KIND = 3 | KIND = 5) & faults = FAULTS & i < chan[e].count & !error_in_flight()
    & chan[e].pkt[i].kind = DATA & chan[e].pkt[i].lng = 1
  ==>
  begin
    faults := faults - 1;
    for j : slot_t do
      if j >= i & j + 1 < chan[e].count then
        chan[e].pkt[j] := chan[e].pkt[j + 1];
      end;
    end;
    chan[e].count := chan[e].count - 1;
    undefine chan[e].pkt[chan[e].count];
  end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Start, as after an INIT exchange, or in lclk reset for a bring-up
-- ----------------------------------------------------------------------------
startstate
begin
  undefine node;
  undefine chan;
  for e : end_t do
    if KIND = 5 then
      enter_wait(e);
      node[e].state := OFF;
    else
      clear_link(e);
      node[e].state := RUN;
      node[e].tokens := DEPTH;
      node[e].answer := false;
      node[e].hold := false;
    end;
    node[e].next_id := 0;
    node[e].expect := 0;
    node[e].loss_ok := false;
    node[e].reinit := false;
    node[e].closing := 0;
    node[e].used := 0;
    chan[e].count := 0;
    node[e].open_lng := 0;
    node[e].rest := 0;
    node[e].cut := 0;
  end;
  faults := FAULTS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "tokens held, spent, in use and owed add up to the depth"
  settled() -> forall e : end_t do tokens_balance(e) end;

invariant "a replay never waits for tokens"
  forall e : end_t do
    (settled() & node[e].mode = REPLAYING)
    -> node[e].tokens >= node[e].held[node[e].rptr].lng
  end;

-- Draining is proved for runs without faults. After a fault, every state
-- with work pending must have a step other than new data that moves it on.
liveness "channels drain and every token returns"
  KIND != 0 | quiet();

invariant "work pending can move on"
  quiet() | can_move();

invariant "the write side never sees fewer free entries than the partner's tokens"
  forall e : end_t do
    (node[e].state = RUN & active(other(e)))
    -> node[other(e)].tokens <= DEPTH - node[e].used
  end;
