-- ---------------------------------------------------------------------------
-- vpf_pipeline.m : lane pipeline against the slab barriers
-- ---------------------------------------------------------------------------

const
  IN_ENTRIES  : 3;
  WINDOWS     : 2;
  OUT_ENTRIES : 2;
  FETCH_LEN   : 2;
  SAD_LEN     : 2;
  BLEND_LEN   : 1;
  MAX_SLOTS   : 2;

type
  tag_t    : 0..7;
  seq_t    : 0..7;
  -- Slab numbers are held relative to the slabs this lane has written
  offset_t : -2..7;
  timer_t  : 0..3;
  slots_t  : 1..MAX_SLOTS;
  win_t    : 0..WINDOWS-1;
  wstate_t : enum { FREE, FILLING, FULL };

  brick_t : record
    seq  : seq_t;
    slab : offset_t;
    last : boolean;
  end;

  window_t : record
    state : wstate_t;
    brick : brick_t;
  end;

  stage_t : record
    busy  : boolean;
    timer : timer_t;
    win   : win_t;
    brick : brick_t;
  end;

  result_t : record
    brick    : brick_t;
    complete : boolean;
    written  : boolean;
    sent     : boolean;
  end;

  pipe_t : record
    -- Input buffer, oldest first; fetched counts entries past fetch
    in_buf   : array [0..IN_ENTRIES-1] of brick_t;
    in_count : 0..IN_ENTRIES;
    fetched  : 0..IN_ENTRIES;

    fetch    : stage_t;
    window   : array [win_t] of window_t;
    sad      : stage_t;
    blend    : stage_t;

    -- Result buffer, oldest first
    out_buf   : array [0..OUT_ENTRIES-1] of result_t;
    out_count : 0..OUT_ENTRIES;
    writeback : boolean;
    sending   : boolean;

    -- Ports: slab_hist and slab_reads as the lane sees them
    base_tag  : tag_t;
    hist      : offset_t;
    reads     : offset_t;

    -- Slab controller view of this lane
    rd_done   : offset_t;

    -- Volume input: slab and slot of the next brick, sequence numbers
    in_slab   : offset_t;
    in_slot   : 0..MAX_SLOTS-1;
    in_slots  : slots_t;
    in_seq    : seq_t;
    sad_seq   : seq_t;
    wb_seq    : seq_t;
    out_seq   : seq_t;

    retired   : boolean;
  end;

var
  p : pipe_t;

-- ---------------------------------------------------------------------------
-- Tag compares as the RTL makes them
-- ---------------------------------------------------------------------------

function tag_of(o: offset_t): tag_t;
begin
  return (p.base_tag + o + 8) % 8;
end;

-- hist_ready[g]: slab_hist - g mod 8 in 1..3
function hist_ready(g: offset_t): boolean;
var d: tag_t;
begin
  d := (tag_of(p.hist) - tag_of(g) + 8) % 8;
  if (d >= 1 & d <= 3) != (p.hist > g) then
    error "3-bit slab_hist compare aliased";
  endif;
  return d >= 1 & d <= 3;
end;

-- reads_done[g-1]: slab_reads - g mod 8 in 0..3
function reads_done_before(g: offset_t): boolean;
var d: tag_t;
begin
  d := (tag_of(p.reads) - tag_of(g) + 8) % 8;
  if (d <= 3) != (p.reads >= g) then
    error "3-bit slab_reads compare aliased";
  endif;
  return d <= 3;
end;

-- Window that the SAD engine takes next, in brick order
function next_window(): 0..WINDOWS;
begin
  for w: win_t do
    if p.window[w].state = FULL & p.window[w].brick.seq = p.sad_seq then return w; endif;
  endfor;
  return WINDOWS;
end;

function first_unwritten(): 0..OUT_ENTRIES;
begin
  for i: 0..OUT_ENTRIES-1 do
    if i < p.out_count & !p.out_buf[i].written then return i; endif;
  endfor;
  return OUT_ENTRIES;
end;

function first_unsent(): 0..OUT_ENTRIES;
begin
  for i: 0..OUT_ENTRIES-1 do
    if i < p.out_count & p.out_buf[i].complete & !p.out_buf[i].sent then return i; endif;
  endfor;
  return OUT_ENTRIES;
end;

-- Every slab number moves down by one when this lane finishes a slab
procedure rebase();
begin
  p.base_tag := (p.base_tag + 1) % 8;
  p.hist     := p.hist - 1;
  p.reads    := p.reads - 1;
  p.rd_done  := p.rd_done - 1;
  p.in_slab  := p.in_slab - 1;
  for i: 0..IN_ENTRIES-1 do
    if i < p.in_count then p.in_buf[i].slab := p.in_buf[i].slab - 1; endif;
  endfor;
  for w: win_t do
    if p.window[w].state != FREE then
      p.window[w].brick.slab := p.window[w].brick.slab - 1;
    endif;
  endfor;
  if p.fetch.busy then p.fetch.brick.slab := p.fetch.brick.slab - 1; endif;
  if p.sad.busy then p.sad.brick.slab := p.sad.brick.slab - 1; endif;
  if p.blend.busy then p.blend.brick.slab := p.blend.brick.slab - 1; endif;
  for i: 0..OUT_ENTRIES-1 do
    if i < p.out_count then
      p.out_buf[i].brick.slab := p.out_buf[i].brick.slab - 1;
    endif;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- Inputs of the cycle: a brick offered by the top, a slab of history made
-- ready, a slab of reads done by every lane, a result request from the
-- output, and the slots per lane of a new slab.
ruleset arrive: boolean; hist_up: boolean; reads_up: boolean; request: boolean;
        new_slots: slots_t do
rule "clock"
  -- Inputs that cannot happen this cycle are not offered
  (!arrive | p.in_count < IN_ENTRIES)
  & (!hist_up | p.hist <= 1)
  & (!reads_up | p.reads < p.rd_done)
  & (!request | (first_unsent() < OUT_ENTRIES & !p.sending))
  & (new_slots = 1 | (arrive & p.in_slot = 0))
==>
var o: pipe_t;
var w: 0..WINDOWS;
var i: 0..OUT_ENTRIES;
var wrote_last: boolean;
begin
  o := p;
  p.retired := false;
  wrote_last := false;

  -- Result output, one brick at a time after res_req
  if o.sending then
    i := first_unsent();
    alias r: p.out_buf[i] do
      if r.brick.seq != o.out_seq then
        error "result output out of brick order";
      endif;
      r.sent := true;
    endalias;
    p.out_seq := (o.out_seq + 1) % 8;
    p.sending := false;
  endif;
  if request then
    p.sending := true;
  endif;

  -- Write-back into W(g), gated by reads_done[g-1]
  if o.writeback then
    i := first_unwritten();
    alias r: p.out_buf[i] do
      if r.brick.seq != o.wb_seq then
        error "write-back out of brick order";
      endif;
      if p.reads < r.brick.slab then
        error "result written before reads_done of the previous slab";
      endif;
      r.written := true;
      wrote_last := r.brick.last;
    endalias;
    p.wb_seq := (o.wb_seq + 1) % 8;
    p.writeback := false;
  else
    i := first_unwritten();
    if i < OUT_ENTRIES then
      if o.out_buf[i].complete & reads_done_before(o.out_buf[i].brick.slab) then
        p.writeback := true;
      endif;
    endif;
  endif;

  -- Free result entries that are written and sent
  if p.out_count > 0 then
    if p.out_buf[0].written & p.out_buf[0].sent then
      for j: 0..OUT_ENTRIES-2 do
        if j + 1 < p.out_count then p.out_buf[j] := p.out_buf[j + 1]; endif;
      endfor;
      p.out_count := p.out_count - 1;
      undefine p.out_buf[p.out_count];
      p.retired := true;
    endif;
  endif;

  -- Blend into the result entry taken at select, then free the input entry
  if o.blend.busy then
    if o.blend.timer + 1 < BLEND_LEN then
      p.blend.timer := o.blend.timer + 1;
    else
      if o.in_buf[0].seq != o.blend.brick.seq then
        error "blend finished a brick that is not the oldest input";
      endif;
      for j: 0..OUT_ENTRIES-1 do
        if j < p.out_count then
          if p.out_buf[j].brick.seq = o.blend.brick.seq then
            p.out_buf[j].complete := true;
          endif;
        endif;
      endfor;
      for j: 0..IN_ENTRIES-2 do
        if j + 1 < o.in_count then p.in_buf[j] := o.in_buf[j + 1]; endif;
      endfor;
      p.in_count := o.in_count - 1;
      undefine p.in_buf[p.in_count];
      p.fetched := o.fetched - 1;
      p.blend.busy := false;
      undefine p.blend.timer;
      undefine p.blend.brick;
    endif;
  endif;

  -- SAD over the window in brick order; select frees the window and needs
  -- both the blend copy register and a result entry
  if o.sad.busy then
    if o.sad.timer + 1 < SAD_LEN then
      p.sad.timer := o.sad.timer + 1;
    elsif !o.blend.busy & o.out_count < OUT_ENTRIES then
      if o.window[o.sad.win].state != FULL
         | o.window[o.sad.win].brick.seq != o.sad.brick.seq then
        error "SAD window does not hold its own brick";
      endif;
      p.window[o.sad.win].state := FREE;
      undefine p.window[o.sad.win].brick;
      p.blend.busy  := true;
      p.blend.timer := 0;
      p.blend.brick := o.sad.brick;
      p.out_buf[p.out_count].brick   := o.sad.brick;
      p.out_buf[p.out_count].complete    := false;
      p.out_buf[p.out_count].written := false;
      p.out_buf[p.out_count].sent    := false;
      p.out_count := p.out_count + 1;
      p.sad.busy := false;
      undefine p.sad.timer;
      undefine p.sad.win;
      undefine p.sad.brick;
    endif;
  else
    w := next_window();
    if w < WINDOWS then
      p.sad.busy  := true;
      p.sad.timer := 0;
      p.sad.win   := w;
      p.sad.brick := o.window[w].brick;
      p.sad_seq   := (o.sad_seq + 1) % 8;
    endif;
  endif;

  -- Window fetch for the next brick; the last return of the lane's last
  -- brick of a slab pulses slab_rd_done
  if o.fetch.busy then
    if o.fetch.timer + 1 < FETCH_LEN then
      p.fetch.timer := o.fetch.timer + 1;
    else
      if o.hist <= o.fetch.brick.slab then
        error "window read before its slab history was ready";
      endif;
      p.window[o.fetch.win].state := FULL;
      if o.fetch.brick.last then
        if o.rd_done != o.fetch.brick.slab then
          error "slab_rd_done out of slab order";
        endif;
        p.rd_done := o.rd_done + 1;
      endif;
      p.fetch.busy := false;
      undefine p.fetch.timer;
      undefine p.fetch.win;
      undefine p.fetch.brick;
    endif;
  elsif o.fetched < o.in_count then
    w := WINDOWS;
    for v: win_t do
      if w = WINDOWS & o.window[v].state = FREE then w := v; endif;
    endfor;
    if w < WINDOWS & hist_ready(o.in_buf[o.fetched].slab) then
      p.fetch.busy  := true;
      p.fetch.timer := 0;
      p.fetch.win   := w;
      p.fetch.brick := o.in_buf[o.fetched];
      p.window[w].state := FILLING;
      p.window[w].brick := o.in_buf[o.fetched];
      p.fetched := p.fetched + 1;
    endif;
  endif;

  -- Brick from the top, one input credit each
  if arrive then
    if p.in_slot = 0 then
      p.in_slots := new_slots;
    endif;
    p.in_buf[p.in_count].seq  := o.in_seq;
    p.in_buf[p.in_count].slab := o.in_slab;
    p.in_buf[p.in_count].last := p.in_slot + 1 = p.in_slots;
    p.in_count := p.in_count + 1;
    p.in_seq := (o.in_seq + 1) % 8;
    if p.in_slot + 1 = p.in_slots then
      p.in_slot := 0;
      p.in_slab := o.in_slab + 1;
    else
      p.in_slot := p.in_slot + 1;
    endif;
  endif;

  -- Slab controller: hist_cnt counts filled slabs, and the fill of slab f
  -- waits for this lane to write slab f-2; reads_cnt waits for this lane
  if hist_up then
    p.hist := o.hist + 1;
  endif;
  if reads_up then
    p.reads := o.reads + 1;
  endif;

  -- slab_wr_done moves every slab number of the lane down by one
  if wrote_last then
    rebase();
  endif;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

liveness "a result brick always retires" p.retired;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "core reset"
begin
  undefine p;
  p.in_count := 0;
  p.fetched  := 0;
  p.fetch.busy := false;
  p.sad.busy   := false;
  p.blend.busy := false;
  for w: win_t do
    p.window[w].state := FREE;
  endfor;
  p.out_count := 0;
  p.writeback := false;
  p.sending   := false;
  p.base_tag  := 0;
  p.hist      := 0;
  p.reads     := 0;
  p.rd_done   := 0;
  p.in_slab   := 0;
  p.in_slot   := 0;
  p.in_slots  := 1;
  p.in_seq    := 0;
  p.sad_seq   := 0;
  p.wb_seq    := 0;
  p.out_seq   := 0;
  p.retired   := false;
end;
