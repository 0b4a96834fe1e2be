-- ---------------------------------------------------------------------------
-- vpf_protocol.m : slab rotation message model
-- ---------------------------------------------------------------------------

const
  LANES      : 2;
  SLABS      : 4;
  MAX_SLOTS  : 2;
  MAX_BRICKS : 4;
  IN_ENTRIES : 3;
  BUFFERED   : 5;
  OUT_ENTRIES: 2;
  WINDOWS    : 2;
  READS      : 2;
  REQ_DEPTH  : 1;
  SEQ_DEPTH  : 10;

type
  lane_t   : 0..LANES-1;
  slab_t   : 0..SLABS-1;
  count_t  : 0..SLABS;
  region_t : 0..2;
  slot_t   : 0..MAX_SLOTS-1;
  slots_t  : 1..MAX_SLOTS;
  brick_t  : 0..MAX_BRICKS-1;
  ns_t     : 1..2;
  kind_t   : enum { FILL, RESULT };
  phase_t  : enum { QUEUED, FETCHING, WINDOWED, BLENDED };

  word_t : record
    kind : kind_t;
    slab : slab_t;
  end;

  entry_t : record
    slab    : slab_t;
    brick   : brick_t;
    phase   : phase_t;
    sent    : 0..2;
    recv    : 0..2;
    written : boolean;
    output  : boolean;
  end;

  request_t : record
    lane   : lane_t;
    region : region_t;
    slot   : slot_t;
  end;

  lane_state_t : record
    entry      : array [0..BUFFERED-1] of entry_t;
    entries    : 0..BUFFERED;
    writing    : boolean;
    write_slab : slab_t;
  end;

  req_chan_t : record
    msg  : array [0..REQ_DEPTH-1] of request_t;
    msgs : 0..REQ_DEPTH;
  end;

var
  -- Banks and lanes
  bank     : array [lane_t] of array [region_t] of array [slot_t] of word_t;
  lane     : array [lane_t] of lane_state_t;
  req_chan : array [lane_t] of req_chan_t;

  -- Geometry latched per volume
  latched    : count_t;
  volumes    : count_t;
  slots      : array [slab_t] of slots_t;
  volume_of  : array [slab_t] of slab_t;
  vol_start  : array [slab_t] of slab_t;
  vol_ns     : array [slab_t] of ns_t;

  -- Volume input and output order
  in_slab   : count_t;
  in_brick  : brick_t;
  seq       : array [0..SEQ_DEPTH-1] of lane_t;
  seqs      : 0..SEQ_DEPTH;
  out_slab  : count_t;
  out_brick : brick_t;

  -- Barriers
  hist_cnt : count_t;
  rd_cnt   : array [lane_t] of count_t;
  wr_cnt   : array [lane_t] of count_t;

  -- Fill engine and fill port
  fill_slab   : count_t;
  fill_brick  : brick_t;
  offer_valid : boolean;

  -- Spill engine and spill port
  spill_slab  : count_t;
  spill_brick : brick_t;

  -- DMA
  loop_dma   : boolean;
  recv_slab  : count_t;
  recv_brick : brick_t;

-- ---------------------------------------------------------------------------
-- Region roles and geometry
-- ---------------------------------------------------------------------------

function hist_region(g: slab_t): region_t;
begin
  return (3 - g % 3) % 3;
end;

function result_region(g: slab_t): region_t;
begin
  return (4 - g % 3) % 3;
end;

function bricks(g: slab_t): 0..MAX_BRICKS;
begin
  return LANES * slots[g];
end;

function bank_of(j: brick_t): lane_t;
begin
  return j % LANES;
end;

function slot_of(j: brick_t): slot_t;
begin
  return j / LANES;
end;

function last_of_lane(g: slab_t; j: brick_t): boolean;
begin
  return slot_of(j) = slots[g] - 1;
end;

-- Window of brick j: its own brick, then its partner in the other bank
function target(j: brick_t; i: 0..1): brick_t;
begin
  if i = 0 then return j; endif;
  return j - j % 2 + (1 - j % 2);
end;

function reads_cnt(): count_t;
var m: count_t;
begin
  m := SLABS;
  for l: lane_t do
    if rd_cnt[l] < m then m := rd_cnt[l]; endif;
  endfor;
  return m;
end;

function results_cnt(): count_t;
var m: count_t;
begin
  m := SLABS;
  for l: lane_t do
    if wr_cnt[l] < m then m := wr_cnt[l]; endif;
  endfor;
  return m;
end;

-- ---------------------------------------------------------------------------
-- Region use in one bank
-- ---------------------------------------------------------------------------

-- A bank region is in use by an engine from its first to its last access of
-- that bank, so the lowest and highest brick index of the bank bound it.
function spilling(b: lane_t; r: region_t): boolean;
begin
  if spill_slab >= latched | results_cnt() <= spill_slab then return false; endif;
  return result_region(spill_slab) = r
       & spill_brick > b
       & spill_brick <= LANES * (slots[spill_slab] - 1) + b;
end;

function filling(b: lane_t; r: region_t): boolean;
begin
  if fill_slab >= latched then return false; endif;
  return hist_region(fill_slab) = r
       & fill_brick > b
       & fill_brick <= LANES * (slots[fill_slab] - 1) + b;
end;

function writing(b: lane_t; r: region_t): boolean;
begin
  return lane[b].writing & result_region(lane[b].write_slab) = r;
end;

function reads_pending(b: lane_t; r: region_t): boolean;
begin
  return exists i: 0..REQ_DEPTH-1 do
    i < req_chan[b].msgs & req_chan[b].msg[i].region = r
  endexists;
end;

-- Fill word gate: the word holds no unspilled results of slab f-2
function fill_gate(f: slab_t; j: brick_t): boolean;
begin
  if f < 2 then return true; endif;
  if spill_slab > f - 2 then return true; endif;
  if slot_of(j) >= slots[f - 2] then return true; endif;
  return spill_slab = f - 2 & LANES * slot_of(j) + bank_of(j) < spill_brick;
end;

-- DMA that returns spill as the next volume's fill
function dma_may_offer(f: slab_t; j: brick_t): boolean;
var v: count_t;
var prev: slab_t;
var s: slab_t;
var g: slab_t;
begin
  if !loop_dma then return true; endif;
  if f < latched then
    v := volume_of[f];
    s := f - vol_start[v];
  else
    v := volumes;
    s := 0;
  endif;
  if v = 0 then return true; endif;
  prev := v - 1;
  if s >= vol_ns[prev] then return true; endif;
  g := vol_start[prev] + s;
  if j >= bricks(g) then return true; endif;
  return recv_slab > g | (recv_slab = g & recv_brick > j);
end;

-- ---------------------------------------------------------------------------
-- Channel helpers
-- ---------------------------------------------------------------------------

-- Every history word of a slab is dead once reads_done is set for it, so it
-- is cleared to keep the state space small. A late read then finds no data.
procedure retire_history();
var g: count_t;
begin
  g := SLABS;
  for m: lane_t do
    if rd_cnt[m] < g then g := rd_cnt[m]; endif;
  endfor;
  for b: lane_t do
    for r: region_t do
      for k: slot_t do
        if !isundefined(bank[b][r][k].kind) & bank[b][r][k].kind = FILL then
          if bank[b][r][k].slab < g then undefine bank[b][r][k]; endif;
        endif;
      endfor;
    endfor;
  endfor;
end;

-- Barrier pulses reach the slab controller in slab order
procedure slab_pulse(l: lane_t; read: boolean; g: slab_t);
begin
  if read then
    if g != rd_cnt[l] | rd_cnt[l] >= hist_cnt then
      error "unexpected read-done pulse";
    endif;
    rd_cnt[l] := rd_cnt[l] + 1;
    retire_history();
  else
    if g != wr_cnt[l] | wr_cnt[l] >= rd_cnt[l] then
      error "unexpected write-done pulse";
    endif;
    wr_cnt[l] := wr_cnt[l] + 1;
  endif;
end;

procedure pop_request(b: lane_t);
begin
  for i: 0..REQ_DEPTH-1 do
    if i + 1 < req_chan[b].msgs then
      req_chan[b].msg[i] := req_chan[b].msg[i + 1];
    endif;
  endfor;
  req_chan[b].msgs := req_chan[b].msgs - 1;
  undefine req_chan[b].msg[req_chan[b].msgs];
end;

procedure pop_entry(l: lane_t);
begin
  for i: 0..BUFFERED-1 do
    if i + 1 < lane[l].entries then
      lane[l].entry[i] := lane[l].entry[i + 1];
    endif;
  endfor;
  lane[l].entries := lane[l].entries - 1;
  undefine lane[l].entry[lane[l].entries];
end;

procedure pop_seq();
begin
  for i: 0..SEQ_DEPTH-1 do
    if i + 1 < seqs then
      seq[i] := seq[i + 1];
    endif;
  endfor;
  seqs := seqs - 1;
  undefine seq[seqs];
end;

-- Oldest entry in a phase, or BUFFERED when none
function first_in(l: lane_t; p: phase_t): 0..BUFFERED;
begin
  for i: 0..BUFFERED-1 do
    if i < lane[l].entries & lane[l].entry[i].phase = p then return i; endif;
  endfor;
  return BUFFERED;
end;

function count_in(l: lane_t; p: phase_t): 0..BUFFERED;
var n: 0..BUFFERED;
begin
  n := 0;
  for i: 0..BUFFERED-1 do
    if i < lane[l].entries & lane[l].entry[i].phase = p then n := n + 1; endif;
  endfor;
  return n;
end;

function out_used(l: lane_t): 0..BUFFERED;
var n: 0..BUFFERED;
begin
  n := 0;
  for i: 0..BUFFERED-1 do
    if i < lane[l].entries & lane[l].entry[i].phase = BLENDED then n := n + 1; endif;
  endfor;
  return n;
end;

function first_unwritten(l: lane_t): 0..BUFFERED;
begin
  for i: 0..BUFFERED-1 do
    if i < lane[l].entries & !lane[l].entry[i].written then return i; endif;
  endfor;
  return BUFFERED;
end;

function first_unsent(l: lane_t): 0..BUFFERED;
begin
  for i: 0..BUFFERED-1 do
    if i < lane[l].entries & !lane[l].entry[i].output then return i; endif;
  endfor;
  return BUFFERED;
end;

procedure window_return(l: lane_t; w: word_t);
var i: 0..BUFFERED;
begin
  i := first_in(l, FETCHING);
  if i = BUFFERED then
    error "window return with no fetch in progress";
  endif;
  alias e: lane[l].entry[i] do
    if w.kind != FILL | w.slab != e.slab then
      error "history read returned another slab";
    endif;
    e.recv := e.recv + 1;
    if e.recv = READS then
      e.phase := WINDOWED;
      undefine e.sent;
      undefine e.recv;
      if last_of_lane(e.slab, e.brick) then
        slab_pulse(l, true, e.slab);
      endif;
    endif;
  endalias;
end;

-- Entry that may send its next window request, or BUFFERED when none
function next_fetch(l: lane_t): 0..BUFFERED;
var i: 0..BUFFERED;
begin
  i := first_in(l, FETCHING);
  if i < BUFFERED then
    if lane[l].entry[i].sent < READS then
      return i;
    endif;
    return BUFFERED;
  endif;
  i := first_in(l, QUEUED);
  if i < BUFFERED & count_in(l, WINDOWED) < WINDOWS & hist_cnt > lane[l].entry[i].slab then
    return i;
  endif;
  return BUFFERED;
end;

function fetch_ready(l: lane_t): boolean;
var i: 0..BUFFERED;
var b: lane_t;
begin
  i := next_fetch(l);
  if i = BUFFERED then return false; endif;
  b := bank_of(target(lane[l].entry[i].brick, lane[l].entry[i].sent));
  return b = l | req_chan[b].msgs < REQ_DEPTH;
end;

-- An entry leaves the lane once its result is written and sent
procedure retire(l: lane_t);
begin
  if lane[l].entries > 0 & lane[l].entry[0].written & lane[l].entry[0].output then
    pop_entry(l);
  endif;
end;

-- Slot server read for a window, local or over the crossbar
procedure bank_read(b: lane_t; r: region_t; k: slot_t; l: lane_t);
begin
  if spilling(b, r) then
    error "history read from a region being spilled";
  endif;
  if filling(b, r) then
    error "history read from a region being refilled";
  endif;
  if writing(b, r) then
    error "history read from a region being written with results";
  endif;
  if isundefined(bank[b][r][k].kind) then
    error "history read of a word never written";
  endif;
  window_return(l, bank[b][r][k]);
end;

-- ---------------------------------------------------------------------------
-- Volume input
-- ---------------------------------------------------------------------------

-- The first brick of a volume waits for the geometry latched by its fill
rule "input brick"
  in_slab < latched
  & lane[bank_of(in_brick)].entries - out_used(bank_of(in_brick)) < IN_ENTRIES
  & seqs < SEQ_DEPTH
==>
var l: lane_t;
begin
  l := bank_of(in_brick);
  alias e: lane[l].entry[lane[l].entries] do
    e.slab    := in_slab;
    e.brick   := in_brick;
    e.phase   := QUEUED;
    e.sent    := 0;
    e.recv    := 0;
    e.written := false;
    e.output  := false;
  endalias;
  lane[l].entries := lane[l].entries + 1;
  seq[seqs] := l;
  seqs := seqs + 1;

  if in_brick + 1 < bricks(in_slab) then
    in_brick := in_brick + 1;
  else
    in_slab  := in_slab + 1;
    in_brick := 0;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Lane
-- ---------------------------------------------------------------------------

ruleset l: lane_t do

  -- Window fetch, one brick at a time, into a free window buffer
  rule "fetch request"
    fetch_ready(l)
  ==>
  var t: brick_t;
  var b: lane_t;
  begin
    alias e: lane[l].entry[next_fetch(l)] do
      t := target(e.brick, e.sent);
      b := bank_of(t);
      e.phase := FETCHING;
      e.sent  := e.sent + 1;
      if b = l then
        bank_read(b, hist_region(e.slab), slot_of(t), l);
      else
        req_chan[b].msg[req_chan[b].msgs].lane   := l;
        req_chan[b].msg[req_chan[b].msgs].region := hist_region(e.slab);
        req_chan[b].msg[req_chan[b].msgs].slot   := slot_of(t);
        req_chan[b].msgs := req_chan[b].msgs + 1;
      endif;
    endalias;
  endrule;

  -- SAD and select; the window is freed at select
  rule "select and blend"
    first_in(l, WINDOWED) < BUFFERED
    & out_used(l) < OUT_ENTRIES
  ==>
  begin
    lane[l].entry[first_in(l, WINDOWED)].phase := BLENDED;
  endrule;

  -- Result write into W(g) = H(g-1) waits for reads_done[g-1]
  rule "result write"
    first_unwritten(l) < BUFFERED
    & lane[l].entry[first_unwritten(l)].phase = BLENDED
    & (lane[l].entry[first_unwritten(l)].slab = 0
       | reads_cnt() >= lane[l].entry[first_unwritten(l)].slab)
  ==>
  var r: region_t;
  var k: slot_t;
  begin
    alias e: lane[l].entry[first_unwritten(l)] do
      r := result_region(e.slab);
      k := slot_of(e.brick);
      if reads_pending(l, r) then
        error "result write into a region with history reads pending";
      endif;
      if spilling(l, r) | filling(l, r) then
        error "result write into a region in use by the DMA";
      endif;
      if !isundefined(bank[l][r][k].kind) & bank[l][r][k].kind = RESULT then
        error "result write over unspilled results";
      endif;
      bank[l][r][k].kind := RESULT;
      bank[l][r][k].slab := e.slab;
      e.written := true;
      if last_of_lane(e.slab, e.brick) then
        lane[l].writing := false;
        undefine lane[l].write_slab;
        slab_pulse(l, false, e.slab);
      else
        lane[l].writing    := true;
        lane[l].write_slab := e.slab;
      endif;
    endalias;
    retire(l);
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Bank slot server
-- ---------------------------------------------------------------------------

ruleset b: lane_t do

  rule "bank read"
    req_chan[b].msgs > 0
  ==>
  begin
    alias m: req_chan[b].msg[0] do
      bank_read(b, m.region, m.slot, m.lane);
    endalias;
    pop_request(b);
  endrule;

endruleset;

-- ---------------------------------------------------------------------------
-- Output in arrival order
-- ---------------------------------------------------------------------------

rule "output brick"
  seqs > 0
  & first_unsent(seq[0]) < BUFFERED
  & lane[seq[0]].entry[first_unsent(seq[0])].phase = BLENDED
==>
begin
  alias e: lane[seq[0]].entry[first_unsent(seq[0])] do
    if e.slab != out_slab | e.brick != out_brick then
      error "output out of brick order";
    endif;
    e.output := true;
    if out_brick + 1 < bricks(out_slab) then
      out_brick := out_brick + 1;
    else
      out_slab  := out_slab + 1;
      out_brick := 0;
    endif;
  endalias;
  retire(seq[0]);
  pop_seq();
end;

-- ---------------------------------------------------------------------------
-- Fill engine
-- ---------------------------------------------------------------------------

-- The DMA raises the first beat of a volume; the geometry is latched then
rule "fill volume start"
  !offer_valid
  & fill_slab = latched
  & fill_slab < SLABS
  & dma_may_offer(fill_slab, 0)
==>
begin
  offer_valid := true;
end;

ruleset s: slots_t; n: ns_t do
  rule "latch geometry"
    offer_valid & fill_slab = latched & latched < SLABS
  ==>
  begin
    vol_start[volumes] := latched;
    vol_ns[volumes]    := n;
    for i: 0..1 do
      if i < n & latched < SLABS then
        slots[latched]     := s;
        volume_of[latched] := volumes;
        latched := latched + 1;
      endif;
    endfor;
    volumes := volumes + 1;
  endrule;
endruleset;

rule "fill write"
  fill_slab < latched
  & fill_gate(fill_slab, fill_brick)
  & (offer_valid | dma_may_offer(fill_slab, fill_brick))
==>
var b: lane_t;
var k: slot_t;
var r: region_t;
begin
  b := bank_of(fill_brick);
  k := slot_of(fill_brick);
  r := hist_region(fill_slab);
  if reads_pending(b, r) then
    error "fill write into a region with history reads pending";
  endif;
  if writing(b, r) then
    error "fill write into a region being written with results";
  endif;
  if !isundefined(bank[b][r][k].kind) & bank[b][r][k].kind = RESULT then
    error "word refilled before it was spilled";
  endif;
  bank[b][r][k].kind := FILL;
  bank[b][r][k].slab := fill_slab;

  if fill_brick + 1 < bricks(fill_slab) then
    fill_brick := fill_brick + 1;
  else
    fill_slab  := fill_slab + 1;
    fill_brick := 0;
  endif;
  offer_valid := false;
end;

-- hist_ready[f] also waits for the spill of slab f-2 to finish, because the
-- per-word gate lets a smaller slab f be complete while the spill of a
-- larger slab f-2 still reads the same region.
rule "history ready"
  hist_cnt < fill_slab
  & (hist_cnt < 2 | spill_slab + 1 >= hist_cnt)
==>
begin
  hist_cnt := hist_cnt + 1;
end;

-- ---------------------------------------------------------------------------
-- Spill engine
-- ---------------------------------------------------------------------------

-- The DMA takes spill beats without holding them back
procedure dma_spill_receive(g: slab_t; j: brick_t; w: word_t);
begin
  if g != recv_slab | j != recv_brick then
    error "spill out of brick order";
  endif;
  if w.kind != RESULT | w.slab != g then
    error "spill returned data of another slab";
  endif;
  if recv_brick + 1 < bricks(recv_slab) then
    recv_brick := recv_brick + 1;
  else
    recv_slab  := recv_slab + 1;
    recv_brick := 0;
  endif;
end;


rule "spill read"
  spill_slab < SLABS
  & results_cnt() > spill_slab
==>
var b: lane_t;
var k: slot_t;
var r: region_t;
begin
  b := bank_of(spill_brick);
  k := slot_of(spill_brick);
  r := result_region(spill_slab);
  if reads_pending(b, r) then
    error "spill read from a region with history reads pending";
  endif;
  if isundefined(bank[b][r][k].kind) then
    error "spill read of a word never written";
  endif;
  dma_spill_receive(spill_slab, spill_brick, bank[b][r][k]);
  undefine bank[b][r][k];

  if spill_brick + 1 < bricks(spill_slab) then
    spill_brick := spill_brick + 1;
  else
    spill_slab  := spill_slab + 1;
    spill_brick := 0;
  endif;
end;

-- ---------------------------------------------------------------------------
-- End of the run
-- ---------------------------------------------------------------------------

rule "all slabs done"
  out_slab = SLABS & recv_slab = SLABS & hist_cnt = SLABS
  & (forall l: lane_t do lane[l].entries = 0 endforall)
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

ruleset mode: boolean do
  startstate "core reset"
  begin
    undefine bank;
    undefine lane;
    undefine req_chan;
    for l: lane_t do
      lane[l].entries := 0;
      lane[l].writing := false;
      req_chan[l].msgs := 0;
      rd_cnt[l] := 0;
      wr_cnt[l] := 0;
    endfor;

    latched := 0;
    volumes := 0;
    undefine slots;
    undefine volume_of;
    undefine vol_start;
    undefine vol_ns;

    in_slab   := 0;
    in_brick  := 0;
    undefine seq;
    seqs      := 0;
    out_slab  := 0;
    out_brick := 0;

    hist_cnt := 0;

    fill_slab   := 0;
    fill_brick  := 0;
    offer_valid := false;

    spill_slab  := 0;
    spill_brick := 0;

    loop_dma   := mode;
    recv_slab  := 0;
    recv_brick := 0;
  endstartstate;
endruleset;
