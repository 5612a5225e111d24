-- ============================================================================
-- rsp_return.m : response return of one link, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  TAGS     : 3;   -- tag slots, not a power of two
  ROB      : 4;   -- reorder buffer flits
  PTR_MOD  : 8;   -- reorder pointers, free-running
  CNT_MOD  : 4;   -- released-tag counter, free-running
  GHOSTS   : 4;   -- request numbers kept for the order check
  MAX_LNG  : 2;   -- response length in flits

type
  slot_t  : 0..TAGS-1;
  addr_t  : 0..ROB-1;
  ptr_t   : 0..PTR_MOD-1;
  cnt_t   : 0..CNT_MOD-1;
  code_t  : 0..7;
  ghost_t : 0..GHOSTS-1;
  lng_t   : 1..MAX_LNG;
  idx_t   : 0..MAX_LNG-1;

  -- a Gray-coded register and its two-flop synchronizer
  crossing_t : record
    prev  : code_t;    -- value before the last source edge, while it settles
    fresh : boolean;
    sync1 : code_t;
    sync2 : code_t;
  end;

  entry_t : record
    base    : ptr_t;
    lng     : lng_t;
    req     : ghost_t;
    arrived : 0..MAX_LNG;
    queued  : boolean;  -- response not yet started by its quadrant
  end;

  flit_t : record
    slot : slot_t;
    idx  : idx_t;
    req  : ghost_t;    -- data of the flit, the request it answers
    addr : addr_t;
  end;

  cell_t : record
    req : ghost_t;
    idx : idx_t;
    lng : lng_t;       -- header flit only
  end;

var
  -- reservation, write and completion on cclk
  alloc_ptr  : ptr_t;
  alloc_slot : slot_t;
  alloc_cnt  : cnt_t;
  next_ghost : ghost_t;
  table      : array [slot_t] of entry_t;
  in_slot    : slot_t;     -- packet in progress at the crossbar output
  in_idx     : idx_t;
  stage1     : flit_t;
  stage2     : flit_t;
  comp_ptr   : ptr_t;
  comp_slot  : slot_t;

  rob        : array [addr_t] of cell_t;

  -- release on lclk
  rel_ptr    : ptr_t;
  rel_cnt    : cnt_t;
  rel_idx    : idx_t;      -- next flit of the packet being released
  rel_lng    : lng_t;
  rel_ghost  : ghost_t;
  rel_slot   : slot_t;

  -- crossings
  comp_x     : crossing_t;
  relp_x     : crossing_t;
  relc_x     : crossing_t;

  -- reference state for the checks
  owner      : array [addr_t] of ghost_t;
  busy       : array [slot_t] of boolean;

-- ----------------------------------------------------------------------------
-- Gray code
-- ----------------------------------------------------------------------------
function gray(b : code_t) : code_t;
begin
  return b ^ (b >> 1);
end;

function binary(g : code_t) : code_t;
var b : code_t;
begin
  b := g ^ (g >> 1);
  b := b ^ (g >> 2);
  return b;
end;

-- A sample taken while the source register settles reads each changed bit
-- as its old or its new value, chosen by the mask.
function mask_ok(x : crossing_t; now : 0..7; mask : 0..7) : boolean;
var diff : 0..7;
begin
  if !x.fresh then
    return mask = 0;
  end;
  diff := now ^ x.prev;
  return (mask & diff) = mask;
end;

procedure sample_bits(var x : crossing_t; now : 0..7; mask : 0..7);
var keep : 0..7;
    old  : 0..7;
begin
  x.sync2 := x.sync1;
  if x.fresh then
    keep := 7 - mask;
    old := x.prev;
    x.sync1 := (now & mask) | (old & keep);
  else
    x.sync1 := now;
  end;
  x.fresh := false;
  undefine x.prev;
end;

-- A pointer moves by one, so its code changes in one bit and the sample
-- is either the old or the new value.
procedure sample_step(var x : crossing_t; now : 0..7; take_new : boolean);
var diff : 0..7;
begin
  x.sync2 := x.sync1;
  if x.fresh & !take_new then
    diff := now ^ x.prev;
    assert diff = 1 | diff = 2 | diff = 4 "pointer code changed in more than one bit";
    x.sync1 := x.prev;
  else
    x.sync1 := now;
  end;
  x.fresh := false;
  undefine x.prev;
end;

procedure source_edge(var x : crossing_t; before : code_t; after : code_t);
begin
  if before = after then
    x.fresh := false;
    undefine x.prev;
  else
    x.fresh := true;
    x.prev := before;
  end;
end;

-- ----------------------------------------------------------------------------
-- Counts seen on cclk and the truth
-- ----------------------------------------------------------------------------
function tags_used_seen() : 0..2*CNT_MOD;
var released : code_t;
begin
  released := binary(relc_x.sync2);
  return (alloc_cnt + 2 * CNT_MOD - released) % CNT_MOD;
end;

function tags_used_true() : 0..2*CNT_MOD;
begin
  return (alloc_cnt + CNT_MOD - rel_cnt) % CNT_MOD;
end;

function space_used_seen() : 0..2*PTR_MOD;
var released : code_t;
begin
  released := binary(relp_x.sync2);
  return (alloc_ptr + PTR_MOD - released) % PTR_MOD;
end;

function space_used_true() : 0..2*PTR_MOD;
begin
  return (alloc_ptr + PTR_MOD - rel_ptr) % PTR_MOD;
end;

function comp_seen() : ptr_t;
begin
  return binary(comp_x.sync2);
end;

-- ----------------------------------------------------------------------------
-- cclk edge
-- ----------------------------------------------------------------------------
-- req: length of a new request's response, 0 for none
-- src: slot whose response flit enters this cycle, TAGS for none
ruleset req : 0..MAX_LNG; src : 0..TAGS; np : boolean; mc : code_t do
rule "cclk"
  (np | relp_x.fresh)
  & mask_ok(relc_x, gray(rel_cnt), mc)
  & (req = 0 | (tags_used_seen() < TAGS & space_used_seen() + req <= ROB))
  & (src = TAGS
     | (!isundefined(in_slot) & src = in_slot)
     | (isundefined(in_slot) & table[src].queued))
==>
var
  old_comp : ptr_t;
  offset   : ptr_t;
  addr     : addr_t;
begin
  old_comp := comp_ptr;

  -- completion, on the counts before this edge's write
  if comp_ptr != alloc_ptr & table[comp_slot].arrived = table[comp_slot].lng then
    offset := (comp_ptr + PTR_MOD - table[comp_slot].base) % PTR_MOD;
    comp_ptr := (comp_ptr + 1) % PTR_MOD;
    if offset + 1 = table[comp_slot].lng then
      comp_slot := (comp_slot + 1) % TAGS;
    end;
  end;

  -- write stage
  if !isundefined(stage2.slot) then
    assert owner[stage2.addr] = stage2.req "write outside the response's space";
    rob[stage2.addr].req := stage2.req;
    rob[stage2.addr].idx := stage2.idx;
    if stage2.idx = 0 then
      rob[stage2.addr].lng := table[stage2.slot].lng;
    end;
    table[stage2.slot].arrived := table[stage2.slot].arrived + 1;
  end;

  -- tag lookup
  if !isundefined(stage1.slot) then
    assert table[stage1.slot].req = stage1.req "slot holds another request";
    stage2 := stage1;
    stage2.addr := (table[stage1.slot].base + stage1.idx) % ROB;
  else
    undefine stage2;
  end;

  -- input register
  if src = TAGS then
    undefine stage1;
  else
    if isundefined(in_slot) then
      in_slot := src;
      in_idx := 0;
      table[src].queued := false;
    end;
    stage1.slot := in_slot;
    stage1.idx := in_idx;
    stage1.req := table[in_slot].req;
    undefine stage1.addr;
    if in_idx + 1 = table[in_slot].lng then
      undefine in_slot;
      undefine in_idx;
    else
      in_idx := in_idx + 1;
    end;
  end;

  -- reservation
  if req > 0 then
    assert !busy[alloc_slot] "slot reserved twice";
    for i := 0 to MAX_LNG - 1 do
      if i < req then
        addr := (alloc_ptr + i) % ROB;
        assert isundefined(owner[addr]) "space reserved before release";
        owner[addr] := next_ghost;
      end;
    end;
    busy[alloc_slot] := true;
    table[alloc_slot].base := alloc_ptr;
    table[alloc_slot].lng := req;
    table[alloc_slot].req := next_ghost;
    table[alloc_slot].arrived := 0;
    table[alloc_slot].queued := true;
    alloc_ptr := (alloc_ptr + req) % PTR_MOD;
    alloc_slot := (alloc_slot + 1) % TAGS;
    alloc_cnt := (alloc_cnt + 1) % CNT_MOD;
    next_ghost := (next_ghost + 1) % GHOSTS;
  end;

  -- crossings
  source_edge(comp_x, gray(old_comp), gray(comp_ptr));
  sample_step(relp_x, gray(rel_ptr), np);
  sample_bits(relc_x, gray(rel_cnt), mc);
end;
end;

-- ----------------------------------------------------------------------------
-- lclk edge
-- ----------------------------------------------------------------------------
-- go: the transmitter takes a flit in this cycle
ruleset go : boolean; nc : boolean do
rule "lclk"
  nc | comp_x.fresh
==>
var
  old_ptr : ptr_t;
  old_cnt : cnt_t;
  addr    : addr_t;
begin
  old_ptr := rel_ptr;
  old_cnt := rel_cnt;

  -- release
  if go & rel_ptr != comp_seen() then
    addr := rel_ptr % ROB;
    assert !isundefined(rob[addr].req) "release of an empty entry";
    assert rob[addr].req = rel_ghost "response out of order or with foreign data";
    assert rob[addr].idx = rel_idx "flit out of order";
    if rel_idx = 0 then
      rel_lng := rob[addr].lng;
    end;
    undefine rob[addr];
    undefine owner[addr];
    rel_ptr := (rel_ptr + 1) % PTR_MOD;
    if rel_idx + 1 = rel_lng then
      rel_idx := 0;
      undefine rel_lng;
      busy[rel_slot] := false;
      rel_slot := (rel_slot + 1) % TAGS;
      rel_ghost := (rel_ghost + 1) % GHOSTS;
      rel_cnt := (rel_cnt + 1) % CNT_MOD;
    else
      rel_idx := rel_idx + 1;
    end;
  end;

  -- crossings
  source_edge(relp_x, gray(old_ptr), gray(rel_ptr));
  source_edge(relc_x, gray(old_cnt), gray(rel_cnt));
  sample_step(comp_x, gray(comp_ptr), nc);
end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate
begin
  alloc_ptr := 0;
  alloc_slot := 0;
  alloc_cnt := 0;
  next_ghost := 0;
  comp_ptr := 0;
  comp_slot := 0;
  rel_ptr := 0;
  rel_cnt := 0;
  rel_idx := 0;
  undefine rel_lng;
  rel_ghost := 0;
  rel_slot := 0;
  undefine table;
  undefine in_slot;
  undefine in_idx;
  undefine stage1;
  undefine stage2;
  undefine rob;
  undefine owner;
  for s : slot_t do
    busy[s] := false;
    table[s].queued := false;
  end;
  comp_x.fresh := false;
  undefine comp_x.prev;
  comp_x.sync1 := 0;
  comp_x.sync2 := 0;
  relp_x := comp_x;
  relc_x := comp_x;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "free tags seen on cclk never exceed the truth"
  tags_used_seen() >= tags_used_true();

invariant "free space seen on cclk never exceeds the truth"
  space_used_seen() >= space_used_true();

invariant "release never reads past completion"
  (comp_seen() + PTR_MOD - rel_ptr) % PTR_MOD
    <= (comp_ptr + PTR_MOD - rel_ptr) % PTR_MOD;

liveness "every reserved response can be released"
  rel_ptr = alloc_ptr & rel_cnt = alloc_cnt;
