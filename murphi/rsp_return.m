-- ============================================================================
-- rsp_return.m : response return of one link, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  TAGS     : 3;   -- tag slots, not a power of two
  ROB      : 2;   -- reorder buffer entries
  PTR_MOD  : 4;   -- entry pointers, free-running
  CNT_MOD  : 4;   -- slot counts, free-running
  GHOSTS   : 4;   -- request numbers kept for the order check
  MAX_LNG  : 2;   -- response data in entries
  RESET    : 0;   -- 0 none, 1 one lclk reset, 2 one cclk reset

type
  slot_t  : 0..TAGS-1;
  addr_t  : 0..ROB-1;
  ptr_t   : 0..PTR_MOD-1;
  cnt_t   : 0..CNT_MOD-1;
  code_t  : 0..7;
  ghost_t : 0..GHOSTS;       -- GHOSTS marks a request from before a reset
  lng_t   : 0..MAX_LNG;      -- entries of a response
  idx_t   : 0..MAX_LNG;      -- flit of a response, 0 the header
  part_t  : 0..MAX_LNG-1;    -- entry of a response

  -- a Gray-coded register and its two-flop synchronizer
  crossing_t : record
    prev  : code_t;    -- value before the last source edge, while it settles
    fresh : boolean;
    sync1 : code_t;
    sync2 : code_t;
  end;

  slot_entry_t : record
    base    : ptr_t;
    lng     : lng_t;
    req     : ghost_t;
    arrived : 0..MAX_LNG+1;  -- flits written
    answer  : ghost_t;       -- fields taken from the response (error, poison)
    queued  : boolean;       -- response not yet started by its quadrant
  end;

  flit_t : record
    slot : slot_t;
    idx  : idx_t;
    req  : ghost_t;    -- data of the flit, the request it answers
    addr : addr_t;
  end;

  cell_t : record
    req  : ghost_t;
    part : part_t;
  end;

  -- a response that a quadrant owes from before an lclk reset
  late_t : record
    queued : boolean;
    lng    : lng_t;
  end;

var
  -- reservation, write and completion on cclk
  alloc_ptr   : ptr_t;
  alloc_slot  : slot_t;
  alloc_cnt   : cnt_t;
  next_ghost  : ghost_t;
  table       : array [slot_t] of slot_entry_t;
  in_slot     : slot_t;     -- packet in progress at the crossbar output
  in_idx      : idx_t;
  in_late     : boolean;    -- that packet is owed from before an lclk reset
  late        : array [slot_t] of late_t;
  stage1      : flit_t;
  stage2      : flit_t;
  comp_ptr    : ptr_t;
  comp_cnt    : cnt_t;
  comp_slot   : slot_t;

  rob         : array [addr_t] of cell_t;

  -- release on lclk
  rel_ptr     : ptr_t;
  rel_cnt     : cnt_t;
  rel_idx     : idx_t;      -- next flit of the packet being released
  rel_lng     : lng_t;
  rel_ghost   : ghost_t;
  rel_slot    : slot_t;

  -- crossings
  comp_x      : crossing_t;
  compc_x     : crossing_t;
  relp_x      : crossing_t;
  relc_x      : crossing_t;

  -- resets
  resets_left : 0..1;
  core_closed : boolean;
  link_closed : boolean;

  -- reference state for the checks
  owner       : array [addr_t] of ghost_t;
  busy        : array [slot_t] of boolean;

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

-- A count moves by one, so its code changes in one bit and the sample is
-- either the old or the new value.
procedure sample_step(var x : crossing_t; now : 0..7; take_new : boolean);
var diff : 0..7;
begin
  x.sync2 := x.sync1;
  if x.fresh & !take_new then
    diff := now ^ x.prev;
    assert diff = 1 | diff = 2 | diff = 4 "count code changed in more than one bit";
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

procedure clear_crossing(var x : crossing_t);
begin
  x.fresh := false;
  undefine x.prev;
  x.sync1 := 0;
  x.sync2 := 0;
end;

-- ----------------------------------------------------------------------------
-- Counts seen on each side and the truth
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

function comp_cnt_seen() : cnt_t;
begin
  return binary(compc_x.sync2);
end;

-- A packet starts once its slot is seen complete, and each data flit once
-- its entry is seen complete
function packet_ready() : boolean;
begin
  return comp_cnt_seen() != rel_cnt;
end;

function entry_ready() : boolean;
begin
  return comp_seen() != rel_ptr;
end;

-- Responses that the quadrants still owe, as counted on cclk
function owed() : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for s : slot_t do
    if table[s].queued | late[s].queued then
      count := count + 1;
    end;
  end;
  if !isundefined(in_slot) then
    count := count + 1;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- cclk edge
-- ----------------------------------------------------------------------------
-- req: 0 for no request, else one whose response holds req - 1 entries
-- src: slot whose response flit enters this cycle, TAGS for none
-- old: that response is owed from before an lclk reset
ruleset req : 0..MAX_LNG+1; src : 0..TAGS; old : boolean; np : boolean; mc : code_t do
rule "cclk"
  (np | relp_x.fresh)
  & mask_ok(relc_x, gray(rel_cnt), mc)
  & (req = 0
     | (!core_closed & tags_used_seen() < TAGS & space_used_seen() + req - 1 <= ROB))
  & (src = TAGS
     ? !old
     : (!isundefined(in_slot) & src = in_slot & old = in_late)
       | (isundefined(in_slot) & !old & table[src].queued)
       | (isundefined(in_slot) & old & late[src].queued))
==>
var
  old_comp : ptr_t;
  old_cnt  : cnt_t;
  offset   : ptr_t;
  addr     : addr_t;
  lng      : lng_t;
begin
  old_comp := comp_ptr;
  old_cnt := comp_cnt;

  -- completion, on the state before this edge's write: one entry a cycle,
  -- and the slot with its last entry
  if !core_closed & comp_cnt != alloc_cnt
     & table[comp_slot].arrived = table[comp_slot].lng + 1 then
    offset := (comp_ptr + PTR_MOD - table[comp_slot].base) % PTR_MOD;
    if offset < table[comp_slot].lng then
      comp_ptr := (comp_ptr + 1) % PTR_MOD;
      offset := offset + 1;
    end;
    if offset = table[comp_slot].lng then
      comp_cnt := (comp_cnt + 1) % CNT_MOD;
      comp_slot := (comp_slot + 1) % TAGS;
    end;
  end;

  -- write stage, dropped while closed
  if !isundefined(stage2.slot) & !core_closed then
    if stage2.idx > 0 then
      assert owner[stage2.addr] = stage2.req "write outside the response's space";
      rob[stage2.addr].req := stage2.req;
      rob[stage2.addr].part := stage2.idx - 1;
    end;
    table[stage2.slot].arrived := table[stage2.slot].arrived + 1;
    if stage2.idx = table[stage2.slot].lng then
      table[stage2.slot].answer := stage2.req;
    end;
  end;

  -- tag lookup, unused while closed
  if !isundefined(stage1.slot) then
    stage2 := stage1;
    if !core_closed then
      assert !isundefined(table[stage1.slot].req) & table[stage1.slot].req = stage1.req
        "response for a slot that holds another request or none";
      if stage1.idx > 0 then
        stage2.addr := (table[stage1.slot].base + stage1.idx - 1) % ROB;
      end;
    end;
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
      in_late := old;
      if old then
        late[src].queued := false;
      else
        table[src].queued := false;
      end;
    end;
    stage1.slot := in_slot;
    stage1.idx := in_idx;
    undefine stage1.addr;
    if in_late then
      stage1.req := GHOSTS;
      lng := late[in_slot].lng;
    else
      stage1.req := table[in_slot].req;
      lng := table[in_slot].lng;
    end;
    if in_idx = lng then
      if in_late then
        undefine late[in_slot];
        late[in_slot].queued := false;
      end;
      undefine in_slot;
      undefine in_idx;
      undefine in_late;
    else
      in_idx := in_idx + 1;
    end;
  end;

  -- reservation
  if req > 0 then
    lng := req - 1;
    assert !busy[alloc_slot] "slot reserved twice";
    for i := 0 to MAX_LNG - 1 do
      if i < lng then
        addr := (alloc_ptr + i) % ROB;
        assert isundefined(owner[addr]) "space reserved before release";
        owner[addr] := next_ghost;
      end;
    end;
    busy[alloc_slot] := true;
    table[alloc_slot].base := alloc_ptr;
    table[alloc_slot].lng := lng;
    table[alloc_slot].req := next_ghost;
    table[alloc_slot].arrived := 0;
    undefine table[alloc_slot].answer;
    table[alloc_slot].queued := true;
    alloc_ptr := (alloc_ptr + lng) % PTR_MOD;
    alloc_slot := (alloc_slot + 1) % TAGS;
    alloc_cnt := (alloc_cnt + 1) % CNT_MOD;
    next_ghost := (next_ghost + 1) % GHOSTS;
  end;

  -- crossings
  source_edge(comp_x, gray(old_comp), gray(comp_ptr));
  source_edge(compc_x, gray(old_cnt), gray(comp_cnt));
  sample_step(relp_x, gray(rel_ptr), np);
  sample_bits(relc_x, gray(rel_cnt), mc);
end;
end;

-- ----------------------------------------------------------------------------
-- lclk edge
-- ----------------------------------------------------------------------------
-- header fields taken from the slot, which frees its tag
procedure take_slot();
begin
  busy[rel_slot] := false;
  undefine table[rel_slot];
  table[rel_slot].queued := false;
  rel_slot := (rel_slot + 1) % TAGS;
  rel_cnt := (rel_cnt + 1) % CNT_MOD;
end;

procedure end_packet();
begin
  rel_idx := 0;
  undefine rel_lng;
  rel_ghost := (rel_ghost + 1) % GHOSTS;
end;

-- go: the transmitter takes a flit in this cycle
ruleset go : boolean; nc : boolean; ns : boolean do
rule "lclk"
  (nc | comp_x.fresh) & (ns | compc_x.fresh)
==>
var
  old_ptr : ptr_t;
  old_cnt : cnt_t;
  addr    : addr_t;
begin
  old_ptr := rel_ptr;
  old_cnt := rel_cnt;

  -- header and tail formed from the slot, data read from the entries
  if go & !link_closed then
    if rel_idx = 0 then
      if packet_ready() then
        assert table[rel_slot].req = rel_ghost "slot holds another request at release";
        assert !isundefined(table[rel_slot].answer) "header formed before its response arrived";
        assert table[rel_slot].answer = rel_ghost "header fields of another response";
        rel_lng := table[rel_slot].lng;
        take_slot();
        if rel_lng = 0 then
          end_packet();
        else
          rel_idx := 1;
        end;
      end;
    elsif entry_ready() then
      addr := rel_ptr % ROB;
      assert !isundefined(rob[addr].req) "release of an empty entry";
      assert rob[addr].req = rel_ghost "response out of order or with foreign data";
      assert rob[addr].part = rel_idx - 1 "entry out of order";
      undefine rob[addr];
      undefine owner[addr];
      rel_ptr := (rel_ptr + 1) % PTR_MOD;
      if rel_idx = rel_lng then
        end_packet();
      else
        rel_idx := rel_idx + 1;
      end;
    end;
  end;

  -- crossings
  source_edge(relp_x, gray(old_ptr), gray(rel_ptr));
  source_edge(relc_x, gray(old_cnt), gray(rel_cnt));
  sample_step(comp_x, gray(comp_ptr), nc);
  sample_step(compc_x, gray(comp_cnt), ns);
end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------
-- Either reset closes both sides of the crossing. The handshake holds each
-- side's counts clear until the other side has seen them clear, so the
-- counts and their synchronizers restart from zero together.
procedure close_both();
begin
  core_closed := true;
  link_closed := true;
  alloc_ptr := 0;
  alloc_slot := 0;
  alloc_cnt := 0;
  comp_ptr := 0;
  comp_cnt := 0;
  comp_slot := 0;
  rel_ptr := 0;
  rel_cnt := 0;
  rel_idx := 0;
  undefine rel_lng;
  rel_slot := 0;
  rel_ghost := 0;
  next_ghost := 0;
  undefine rob;
  undefine owner;
  for s : slot_t do
    busy[s] := false;
  end;
  clear_crossing(comp_x);
  clear_crossing(compc_x);
  clear_crossing(relp_x);
  clear_crossing(relc_x);
end;

-- The quadrants keep working through an lclk reset and still owe the
-- responses of the slots that it clears.
rule "lclk reset"
  RESET = 1 & resets_left > 0
==>
begin
  resets_left := 0;
  close_both();
  for s : slot_t do
    if table[s].queued | (!isundefined(in_slot) & in_slot = s) then
      late[s].queued := table[s].queued;
      late[s].lng := table[s].lng;
    end;
  end;
  if !isundefined(in_slot) then
    in_late := true;
  end;
  undefine table;
  for s : slot_t do
    table[s].queued := false;
  end;
  if !isundefined(stage1.slot) then
    stage1.req := GHOSTS;
  end;
  if !isundefined(stage2.slot) then
    stage2.req := GHOSTS;
  end;
end;

-- The quadrants are reset with cclk and lose every response.
rule "cclk reset"
  RESET = 2 & resets_left > 0
==>
begin
  resets_left := 0;
  close_both();
  undefine table;
  for s : slot_t do
    table[s].queued := false;
  end;
  undefine late;
  for s : slot_t do
    late[s].queued := false;
  end;
  undefine in_slot;
  undefine in_idx;
  undefine in_late;
  undefine stage1;
  undefine stage2;
end;

-- cclk opens once every owed response has arrived and left the pipeline
rule "cclk side opens"
  core_closed & owed() = 0 & isundefined(stage1.slot) & isundefined(stage2.slot)
==>
begin
  core_closed := false;
end;

rule "lclk side opens"
  link_closed
==>
begin
  link_closed := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  alloc_ptr := 0;
  alloc_slot := 0;
  alloc_cnt := 0;
  next_ghost := 0;
  comp_ptr := 0;
  comp_cnt := 0;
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
  undefine in_late;
  undefine late;
  undefine stage1;
  undefine stage2;
  undefine rob;
  undefine owner;
  for s : slot_t do
    busy[s] := false;
    table[s].queued := false;
    late[s].queued := false;
  end;
  clear_crossing(comp_x);
  clear_crossing(compc_x);
  clear_crossing(relp_x);
  clear_crossing(relc_x);
  if RESET = 0 then
    resets_left := 0;
  else
    resets_left := 1;
  end;
  core_closed := false;
  link_closed := false;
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

invariant "lclk never sees a slot complete ahead of the truth"
  (comp_cnt_seen() + CNT_MOD - rel_cnt) % CNT_MOD
    <= (comp_cnt + CNT_MOD - rel_cnt) % CNT_MOD;

-- Both sides reopen after a reset into the start state of the run without
-- resets, where liveness is checked, so the reset runs rely on the deadlock
-- check alone.
liveness "every reserved response can be released"
  RESET != 0
  | (rel_ptr = alloc_ptr & rel_cnt = alloc_cnt & !core_closed & !link_closed);
