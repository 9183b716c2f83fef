-- =============================================================================
-- sgl_release_pipe.m    Release pipeline of one slice, cycle by cycle
-- =============================================================================
--
-- Each rule firing is one clock cycle of sgl_cmd_ctx, sgl_xlt_tags and
-- sgl_release: every register is computed from the values of the previous
-- cycle, as in the RTL. The tables are those of the RTL: the tag table, slot
-- groups with their links, written and final bits, the per-context copies of
-- the head group's and next group's bits, the two-stage refill of the next
-- group, the age order, the registered free candidates, the segment store
-- with one write port, and the output stage.
--
-- Stalls modelled: a no-translation piece waits while a response is in the
-- slice input register; a piece waits without a free group or (with
-- translation) without a free tag; the pick waits for a DMA credit; a head at
-- the last slot of its group waits while its next group is being refilled.
-- There is no bypass: every piece is written into the store and read from it.
--
-- Sizes: 2 contexts, 1 tag, 3 groups of 2 slots (the RTL has 32 of 4), at
-- most 3 pieces a command, 2 command tags, 2 DMA credits. make model also runs
-- it with groups of 1 slot (GS 1), the size at which a queue spans three
-- groups, so the next-group refill, its stall and a next group that arrives
-- in the crossing cycle are reached; with groups of 2 and 3 pieces they are
-- not, and with groups of 4 the stall never occurs.
--
-- Left out to stay under five minutes: out-of-order responses between two
-- translated pieces (one tag here; the message model has two), decoder error
-- carriers (faults give error carriers; a decoder carrier is an untranslated
-- last piece with the error bit), stale responses, translation credits, and
-- a decoder that delays done.

const
  NCTX    : 2;
  NTAG    : 1;
  NGRP    : 3;
  GS      : 2;
  PMAX    : 3;
  NCMD    : 2;
  DMA_BUF : 2;

type
  ctx_t  : 0..NCTX-1;
  ctxn_t : 0..NCTX;
  tag_t  : 0..NTAG-1;
  tagn_t : 0..NTAG;
  grp_t  : 0..NGRP-1;
  idx_t  : 0..GS-1;
  pc_t   : 0..PMAX-1;
  pcn_t  : 0..PMAX;
  cmd_t  : 0..NCMD-1;
  kind_t : enum { XL, BK, ER };
  bits_t : array [idx_t] of boolean;

  slot_t : record
    g : grp_t;
    i : idx_t;
  end;

  front_t : record
    state   : enum { F_IDLE, F_DECODE, F_FINAL, F_DONE };
    next_pc : pcn_t;
    aborted : boolean;
  end;

  -- Context of sgl_cmd_ctx
  ctx_rec : record
    busy    : boolean;
    cmd     : cmd_t;
    aborted : boolean;
    ended   : boolean;
    done    : boolean;
    drained : boolean;
    outst   : tagn_t;
    tv      : boolean;   -- holds a group
    hg      : grp_t;     -- head group
    hi      : idx_t;     -- head index
    w       : bits_t;    -- written bits of the head group
    f       : bits_t;    -- final bits of the head group
    nv      : boolean;   -- next group known
    ng      : grp_t;
    nw      : bits_t;
    nf      : bits_t;
    tg      : grp_t;     -- tail group
    ti      : idx_t;     -- tail index
  end;

  tag_rec : record
    busy : boolean;
    slot : slot_t;
    ctx  : ctx_t;
    pc   : pc_t;
    last : boolean;
  end;

  -- Store word: the command and piece it belongs to
  word_t : record
    cmd  : cmd_t;
    pc   : pc_t;
    last : boolean;
    err  : boolean;
  end;

  unit_rec : record
    busy : boolean;
    cmd  : cmd_t;
    pc   : pc_t;
  end;

  chk_t : record
    live    : boolean;
    next_pc : pcn_t;
  end;

var
  -- decoder side
  front      : array [ctx_t] of front_t;
  pv         : boolean;
  pctx       : ctx_t;
  ppc        : pc_t;
  pkind      : kind_t;
  plast      : boolean;

  -- top and neighbours
  cmd_credit : ctxn_t;
  cmd_v      : boolean;
  cmd_tag    : cmd_t;
  unit       : array [tag_t] of unit_rec;
  stale_left : boolean;
  chk        : array [cmd_t] of chk_t;

  -- slice input register of the response
  rsp_v      : boolean;
  rsp_tag    : tag_t;
  rsp_fault  : boolean;
  rsp_cmd    : cmd_t;
  rsp_pc     : pc_t;

  -- sgl_xlt_tags
  tags       : array [tag_t] of tag_rec;
  tag_cand   : tag_t;
  tag_ok     : boolean;

  -- sgl_cmd_ctx
  cx         : array [ctx_t] of ctx_rec;
  gfree      : array [grp_t] of boolean;
  gowner     : array [grp_t] of ctx_t;
  gnext      : array [grp_t] of grp_t;
  gw         : array [grp_t] of bits_t;
  gf         : array [grp_t] of bits_t;
  grp_cand   : grp_t;
  grp_ok     : boolean;
  older01    : boolean;   -- context 0 is older than context 1
  r1v        : boolean;
  r1ctx      : ctx_t;
  r1grp      : grp_t;
  r2v        : boolean;
  r2ctx      : ctx_t;
  r2grp      : grp_t;
  abort_v    : boolean;
  abort_ctx  : ctx_t;

  -- sgl_release
  store      : array [grp_t] of array [idx_t] of word_t;
  dma_credit : 0..DMA_BUF;
  rd_v       : boolean;
  rd_tag     : cmd_t;
  rd_word    : word_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function older(a: ctx_t; b: ctx_t): boolean;
begin
  if a = b then
    return false;
  elsif a = 0 then
    return older01;
  else
    return !older01;
  end;
end;

function group_in_use(g: grp_t): boolean;
begin
  return (exists t: tag_t do tags[t].busy & tags[t].slot.g = g endexists)
       | (exists c: ctx_t do cx[c].busy & cx[c].tv & (cx[c].hg = g | cx[c].tg = g | (cx[c].nv & cx[c].ng = g)) endexists);
end;

-- The decoder's piece register is free at the end of this cycle
function piece_slot_free(): boolean;
begin
  if !pv then
    return true;
  elsif pkind = XL then
    return grp_ok & tag_ok;
  else
    return grp_ok & !rsp_v;
  end;
end;

function may_present(c: ctx_t; l: boolean): boolean;
begin
  return front[c].state = F_DECODE & !front[c].aborted & front[c].next_pc < PMAX
         & (front[c].next_pc = PMAX-1 -> l);
end;

function tag_reused(issued: tag_t; t: tag_t): boolean;
begin
  return issued = t;
end;

-- -----------------------------------------------------------------------------
-- Start: every register after reset
-- -----------------------------------------------------------------------------

startstate
begin
  for c: ctx_t do
    undefine front[c];
    front[c].state := F_IDLE;
    undefine cx[c];
    cx[c].busy := false;
  end;
  pv := false;
  undefine pctx;
  undefine ppc;
  undefine pkind;
  undefine plast;
  cmd_credit := NCTX;
  cmd_v := false;
  undefine cmd_tag;
  for t: tag_t do
    undefine unit[t];
    unit[t].busy := false;
    undefine tags[t];
    tags[t].busy := false;
  end;
  stale_left := false;
  for m: cmd_t do
    undefine chk[m];
    chk[m].live := false;
  end;
  rsp_v := false;
  undefine rsp_tag;
  undefine rsp_fault;
  undefine rsp_cmd;
  undefine rsp_pc;
  tag_cand := 0;
  tag_ok := true;
  for g: grp_t do
    gfree[g] := true;
    undefine gowner[g];
    undefine gnext[g];
    undefine gw[g];
    undefine gf[g];
    undefine store[g];
  end;
  grp_cand := 0;
  grp_ok := true;
  older01 := true;
  r1v := false;
  undefine r1ctx;
  undefine r1grp;
  r2v := false;
  undefine r2ctx;
  undefine r2grp;
  abort_v := false;
  undefine abort_ctx;
  dma_credit := DMA_BUF;
  rd_v := false;
  undefine rd_tag;
  undefine rd_word;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------
-- Environment choices for the registers loaded at the end of the cycle:
--   new_cmd   the top loads a command into the slice input register
--   np_ctx    the decoder presents a new piece for this context (NCTX: none)
--   np_kind, np_last  its kind and last flag
--   nr_tag    a translation response enters the input register (NTAG: none)
--   nr_fault  with a fault
--   dret      a DMA credit comes back

ruleset new_cmd: boolean; np_ctx: ctxn_t; np_kind: kind_t; np_last: boolean;
        nr_tag: tagn_t; nr_fault: boolean; dret: boolean do
rule "cycle"
  -- prune choices that load nothing or are not allowed
  (np_ctx = NCTX -> (np_kind = XL & !np_last))
  & (np_ctx != NCTX -> (piece_slot_free() & may_present(np_ctx, np_last)))
  & np_kind != ER
  & (nr_tag = NTAG -> !nr_fault)
  & (nr_tag != NTAG -> (unit[nr_tag].busy | (stale_left & !tags[nr_tag].busy & !nr_fault)))
  & (new_cmd -> (cmd_credit > 0 & exists m: cmd_t do !chk[m].live endexists))
  & (dret -> DMA_BUF - dma_credit - (rd_v ? 1 : 0) >= 1)
==>
var hit       : boolean;
var hslot     : slot_t;
var hctx      : ctx_t;
var hfinal    : boolean;
var ready     : boolean;
var accept    : boolean;
var take      : boolean;
var newgrp    : boolean;
var pslot     : slot_t;
var issue     : boolean;
var pwrite    : boolean;
var wr        : boolean;
var wslot     : slot_t;
var wfinal    : boolean;
var wword     : word_t;
var rdy       : array [ctx_t] of boolean;
var grant     : boolean;
var gc        : ctx_t;
var rslot     : slot_t;
var cross     : boolean;
var done_v    : boolean;
var done_c    : ctx_t;
var drain_v   : boolean;
var drain_c   : ctx_t;
var free_v    : boolean;
var free_c    : ctx_t;
var new_ctx   : ctx_t;
var ncx       : array [ctx_t] of ctx_rec;
var ngfree    : array [grp_t] of boolean;
var ntags     : array [tag_t] of tag_rec;
var succ      : grp_t;
var t_issue   : tag_t;
var g_new     : grp_t;
var found     : boolean;
var o_r1v     : boolean;
var o_r1ctx   : ctx_t;
var o_r1grp   : grp_t;
var rword     : word_t;
begin
  o_r1v := r1v;
  undefine o_r1ctx;
  undefine o_r1grp;
  if r1v then
    o_r1ctx := r1ctx;
    o_r1grp := r1grp;
  end;

  -- ---------------------------------------------------------------------------
  -- Output stage: the slice output register takes the store read data
  -- ---------------------------------------------------------------------------
  if rd_v then
    assert rd_word.cmd = rd_tag "request carries another command's segment";
    assert chk[rd_tag].live "request for a command not in flight";
    assert rd_word.pc = chk[rd_tag].next_pc "request out of offset order";
    assert rd_word.err -> rd_word.last "error request without last";
    chk[rd_tag].next_pc := chk[rd_tag].next_pc + 1;
    if rd_word.last then
      undefine chk[rd_tag];
      chk[rd_tag].live := false;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Cycle 2 of a response: tag lookup
  -- ---------------------------------------------------------------------------
  hit := rsp_v & tags[rsp_tag].busy;
  if rsp_v & !hit then
    assert unit[rsp_tag].busy = false "dropped response had a live request";
  end;
  if hit then
    hslot := tags[rsp_tag].slot;
    hctx := tags[rsp_tag].ctx;
    hfinal := tags[rsp_tag].last | rsp_fault;
    assert cx[hctx].busy "response for a free context";
    assert !gfree[hslot.g] & gowner[hslot.g] = hctx "response writes a slot its command does not own";
    if !rsp_fault then
      assert rsp_cmd = cx[hctx].cmd & rsp_pc = tags[rsp_tag].pc "segment gets another piece's translation";
    end;
  else
    undefine hslot;
    undefine hctx;
    hfinal := false;
  end;

  -- ---------------------------------------------------------------------------
  -- Piece accept; ready depends on the translate bit only
  -- ---------------------------------------------------------------------------
  if pv & pkind = XL then
    ready := grp_ok & tag_ok;
  else
    ready := grp_ok & !rsp_v;
  end;
  accept := pv & ready;
  take := false;
  newgrp := false;
  undefine pslot;
  if accept then
    assert cx[pctx].busy "piece for a free context";
    take := !cx[pctx].aborted & !cx[pctx].ended;
  end;
  if take then
    newgrp := !cx[pctx].tv | cx[pctx].ti = GS-1;
    if newgrp then
      assert gfree[grp_cand] "group candidate is not free";
      assert !group_in_use(grp_cand) "group reused before its slots returned";
      pslot.g := grp_cand;
      pslot.i := 0;
    else
      pslot.g := cx[pctx].tg;
      pslot.i := cx[pctx].ti + 1;
    end;
  end;
  issue := take & pkind = XL;
  pwrite := take & pkind != XL;

  -- ---------------------------------------------------------------------------
  -- Store write port
  -- ---------------------------------------------------------------------------
  assert !(hit & pwrite) "two writes in one cycle";
  wr := hit | pwrite;
  undefine wslot;
  undefine wword;
  wfinal := false;
  if hit then
    wslot := hslot;
    wfinal := hfinal;
    wword.cmd := cx[hctx].cmd;
    wword.pc := tags[rsp_tag].pc;
    wword.last := hfinal;
    wword.err := rsp_fault;
  elsif pwrite then
    wslot := pslot;
    wfinal := plast;
    wword.cmd := cx[pctx].cmd;
    wword.pc := ppc;
    wword.last := plast;
    wword.err := pkind = ER;
  end;
  if wr then
    assert isundefined(store[wslot.g][wslot.i].pc) "slot written twice";
  end;

  -- ---------------------------------------------------------------------------
  -- Cycle 3: oldest-ready pick and store read
  -- ---------------------------------------------------------------------------
  for c: ctx_t do
    rdy[c] := cx[c].busy & !cx[c].ended & cx[c].tv;
    if rdy[c] then
      rdy[c] := cx[c].w[cx[c].hi]
                & !(cx[c].hi = GS-1 & !cx[c].nv & cx[c].hg != cx[c].tg);
    end;
  end;
  grant := false;
  undefine gc;
  if dma_credit > 0 then
    for c: ctx_t do
      if rdy[c] & !(exists o: ctx_t do rdy[o] & older(o, c) endexists) then
        grant := true;
        gc := c;
      end;
    end;
  end;
  undefine rslot;
  undefine rword;
  cross := false;
  if grant then
    rslot.g := cx[gc].hg;
    rslot.i := cx[gc].hi;
    assert gw[rslot.g][rslot.i] "head read before its write";
    assert !(wr & wslot = rslot) "read and write of one slot in one cycle";
    assert !isundefined(store[rslot.g][rslot.i].pc) "read of an empty slot";
    rword := store[rslot.g][rslot.i];
    cross := !cx[gc].f[cx[gc].hi] & cx[gc].hi = GS-1;
  end;

  -- ---------------------------------------------------------------------------
  -- Registers of sgl_cmd_ctx
  -- ---------------------------------------------------------------------------
  ncx := cx;
  ngfree := gfree;
  ntags := tags;

  -- global written and final bits, store
  if wr then
    gw[wslot.g][wslot.i] := true;
    gf[wslot.g][wslot.i] := wfinal;
    store[wslot.g][wslot.i] := wword;
  end;

  -- copies of the head and next group bits
  for c: ctx_t do
    if cx[c].busy & cx[c].tv & wr then
      if wslot.g = cx[c].hg then
        ncx[c].w[wslot.i] := true;
        ncx[c].f[wslot.i] := wfinal;
      end;
      if cx[c].nv & wslot.g = cx[c].ng then
        ncx[c].nw[wslot.i] := true;
        ncx[c].nf[wslot.i] := wfinal;
      end;
    end;
  end;

  -- allocation of the accepted piece's slot
  undefine g_new;
  if take then
    if newgrp then
      g_new := grp_cand;
      ngfree[g_new] := false;
      gowner[g_new] := pctx;
      undefine gnext[g_new];
      for i: idx_t do
        gw[g_new][i] := false;
        gf[g_new][i] := false;
      end;
      if pwrite then
        gw[g_new][0] := true;
        gf[g_new][0] := plast;
      end;
      if !cx[pctx].tv then
        ncx[pctx].tv := true;
        ncx[pctx].hg := g_new;
        ncx[pctx].hi := 0;
        ncx[pctx].w := gw[g_new];
        ncx[pctx].f := gf[g_new];
        ncx[pctx].nv := false;
        undefine ncx[pctx].ng;
        undefine ncx[pctx].nw;
        undefine ncx[pctx].nf;
      else
        gnext[cx[pctx].tg] := g_new;
        if cx[pctx].tg = cx[pctx].hg then
          ncx[pctx].nv := true;
          ncx[pctx].ng := g_new;
          ncx[pctx].nw := gw[g_new];
          ncx[pctx].nf := gf[g_new];
        end;
      end;
      ncx[pctx].tg := g_new;
      ncx[pctx].ti := 0;
    else
      ncx[pctx].ti := cx[pctx].ti + 1;
    end;
  end;

  -- head advance of the granted context
  r1v := false;
  undefine r1ctx;
  undefine r1grp;
  if grant then
    if cx[gc].f[cx[gc].hi] then
      ncx[gc].ended := true;
    elsif !cross then
      ncx[gc].hi := cx[gc].hi + 1;
    else
      ngfree[cx[gc].hg] := true;
      if cx[gc].nv then
        ncx[gc].hg := cx[gc].ng;
        ncx[gc].hi := 0;
        ncx[gc].w := ncx[gc].nw;
        ncx[gc].f := ncx[gc].nf;
        if cx[gc].ng = cx[gc].tg & take & pctx = gc & newgrp then
          -- the next group arrives in the same cycle
          ncx[gc].nv := true;
          ncx[gc].ng := g_new;
          ncx[gc].nw := gw[g_new];
          ncx[gc].nf := gf[g_new];
        elsif cx[gc].ng = cx[gc].tg then
          ncx[gc].nv := false;
          undefine ncx[gc].ng;
          undefine ncx[gc].nw;
          undefine ncx[gc].nf;
        else
          ncx[gc].nv := false;
          undefine ncx[gc].ng;
          undefine ncx[gc].nw;
          undefine ncx[gc].nf;
          r1v := true;
          r1ctx := gc;
          r1grp := cx[gc].ng;
        end;
      else
        assert cx[gc].hg = cx[gc].tg "head leaves its group with the next one unknown";
        if take & pctx = gc & newgrp then
          -- the queue was empty and a new group arrives in the same cycle
          ncx[gc].hg := g_new;
          ncx[gc].hi := 0;
          ncx[gc].w := gw[g_new];
          ncx[gc].f := gf[g_new];
          ncx[gc].nv := false;
          undefine ncx[gc].ng;
          undefine ncx[gc].nw;
          undefine ncx[gc].nf;
        else
          ncx[gc].tv := false;
          undefine ncx[gc].hg;
          undefine ncx[gc].hi;
          undefine ncx[gc].w;
          undefine ncx[gc].f;
          undefine ncx[gc].tg;
          undefine ncx[gc].ti;
        end;
      end;
      undefine store[cx[gc].hg];
    end;
  end;

  -- refill of the next group, stage 2 then stage 1
  if r2v then
    assert cx[r2ctx].busy "refill for a free context";
    if !cx[r2ctx].ended then
      assert !cx[r2ctx].nv "refill over a known next group";
      ncx[r2ctx].nv := true;
      ncx[r2ctx].ng := r2grp;
      ncx[r2ctx].nw := gw[r2grp];
      ncx[r2ctx].nf := gf[r2grp];
    end;
  end;
  r2v := false;
  undefine r2ctx;
  undefine r2grp;
  if o_r1v then
    if !cx[o_r1ctx].ended then
      r2v := true;
      r2ctx := o_r1ctx;
      r2grp := gnext[o_r1grp];
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Drain, context free, new command, abort, counts
  -- ---------------------------------------------------------------------------
  drain_v := false;
  undefine drain_c;
  for c: ctx_t do
    if !drain_v & cx[c].busy & cx[c].ended & !cx[c].drained & cx[c].outst = 0 then
      drain_v := true;
      drain_c := c;
    end;
  end;
  if drain_v then
    for g: grp_t do
      if !gfree[g] & gowner[g] = drain_c then
        ngfree[g] := true;
        undefine store[g];
      end;
    end;
    ncx[drain_c].drained := true;
    ncx[drain_c].tv := false;
    undefine ncx[drain_c].hg;
    undefine ncx[drain_c].hi;
    undefine ncx[drain_c].w;
    undefine ncx[drain_c].f;
    ncx[drain_c].nv := false;
    undefine ncx[drain_c].ng;
    undefine ncx[drain_c].nw;
    undefine ncx[drain_c].nf;
    undefine ncx[drain_c].tg;
    undefine ncx[drain_c].ti;
  end;

  -- done from the decoder, as soon as it may
  done_v := false;
  undefine done_c;
  for c: ctx_t do
    if !done_v & (front[c].state = F_FINAL | (front[c].state = F_DECODE & front[c].aborted))
       & !(pv & pctx = c) then
      done_v := true;
      done_c := c;
    end;
  end;
  if done_v then
    assert cx[done_c].busy & !cx[done_c].done "unexpected done";
    ncx[done_c].done := true;
    front[done_c].state := F_DONE;
  end;

  free_v := false;
  undefine free_c;
  for c: ctx_t do
    if !free_v & cx[c].busy & cx[c].drained & cx[c].done then
      free_v := true;
      free_c := c;
    end;
  end;
  if free_v then
    assert !(o_r1v & o_r1ctx = free_c) & !(r2v & r2ctx = free_c) & !(r1v & r1ctx = free_c) "context freed with a refill in flight";
    undefine ncx[free_c];
    ncx[free_c].busy := false;
    undefine front[free_c];
    front[free_c].state := F_IDLE;
  end;

  undefine new_ctx;
  if cmd_v then
    found := false;
    for c: ctx_t do
      if !found & !cx[c].busy then
        found := true;
        new_ctx := c;
      end;
    end;
    assert found "command without a free context";
    assert front[new_ctx].state = F_IDLE "context reused while the decoder holds it";
    ncx[new_ctx].busy := true;
    ncx[new_ctx].cmd := cmd_tag;
    ncx[new_ctx].aborted := false;
    ncx[new_ctx].ended := false;
    ncx[new_ctx].done := false;
    ncx[new_ctx].drained := false;
    ncx[new_ctx].outst := 0;
    ncx[new_ctx].tv := false;
    ncx[new_ctx].nv := false;
    older01 := new_ctx = 1;
    front[new_ctx].state := F_DECODE;
    front[new_ctx].next_pc := 0;
    front[new_ctx].aborted := false;
  end;

  -- abort register, raised once per command and never after done
  if abort_v then
    if front[abort_ctx].state = F_DECODE then
      front[abort_ctx].aborted := true;
    else
      assert front[abort_ctx].state = F_FINAL | front[abort_ctx].state = F_DONE "abort for a context the decoder does not hold";
    end;
  end;
  abort_v := false;
  undefine abort_ctx;
  if hit & rsp_fault & !cx[hctx].aborted then
    ncx[hctx].aborted := true;
    if !cx[hctx].done & !(done_v & done_c = hctx) then
      abort_v := true;
      abort_ctx := hctx;
    end;
  end;

  -- outstanding translations per context
  if issue then
    ncx[pctx].outst := ncx[pctx].outst + 1;
  end;
  if hit then
    ncx[hctx].outst := ncx[hctx].outst - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Registers of sgl_xlt_tags
  -- ---------------------------------------------------------------------------
  if hit then
    undefine ntags[rsp_tag];
    ntags[rsp_tag].busy := false;
  end;
  if issue then
    t_issue := tag_cand;
    assert !tags[t_issue].busy "tag candidate is busy";
    -- a stale response for this tag in the input register is dropped this cycle
    assert !unit[t_issue].busy & !(rsp_v & rsp_tag = t_issue & !isundefined(rsp_cmd)) "tag reused before its response";
    ntags[t_issue].busy := true;
    ntags[t_issue].slot := pslot;
    ntags[t_issue].ctx := pctx;
    ntags[t_issue].pc := ppc;
    ntags[t_issue].last := plast;
  end;

  -- ---------------------------------------------------------------------------
  -- Registers of sgl_release
  -- ---------------------------------------------------------------------------
  rd_v := grant;
  if grant then
    rd_tag := cx[gc].cmd;
    rd_word := rword;
  else
    undefine rd_tag;
    undefine rd_word;
  end;
  if grant then
    dma_credit := dma_credit - 1;
  end;
  if dret then
    dma_credit := dma_credit + 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Commit, free candidates from the next-state free bits
  -- ---------------------------------------------------------------------------
  cx := ncx;
  gfree := ngfree;
  tags := ntags;
  if !(cx[0].busy & cx[1].busy) then
    -- age order matters only between two live contexts
    older01 := true;
  end;
  for g: grp_t do
    if gfree[g] then
      undefine gowner[g];
      undefine gnext[g];
      undefine gw[g];
      undefine gf[g];
    end;
  end;
  grp_ok := false;
  undefine grp_cand;
  for g: grp_t do
    if !grp_ok & gfree[g] then
      grp_ok := true;
      grp_cand := g;
    end;
  end;
  tag_ok := false;
  undefine tag_cand;
  for t: tag_t do
    if !tag_ok & !tags[t].busy then
      tag_ok := true;
      tag_cand := t;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Neighbours: translation unit, decoder, top
  -- ---------------------------------------------------------------------------
  -- requests taken by the unit this cycle answer from next cycle on
  rsp_v := false;
  undefine rsp_tag;
  undefine rsp_fault;
  undefine rsp_cmd;
  undefine rsp_pc;
  if nr_tag != NTAG then
    if unit[nr_tag].busy then
      rsp_v := true;
      rsp_tag := nr_tag;
      rsp_fault := nr_fault;
      rsp_cmd := unit[nr_tag].cmd;
      rsp_pc := unit[nr_tag].pc;
      undefine unit[nr_tag];
      unit[nr_tag].busy := false;
    elsif stale_left & !tags[nr_tag].busy & !nr_fault & !(issue & tag_reused(t_issue, nr_tag)) then
      -- a response of an earlier life
      stale_left := false;
      rsp_v := true;
      rsp_tag := nr_tag;
      rsp_fault := false;
      undefine rsp_cmd;
      undefine rsp_pc;
    end;
  end;
  if issue then
    unit[t_issue].busy := true;
    unit[t_issue].cmd := cx[pctx].cmd;
    unit[t_issue].pc := ppc;
  end;

  -- decoder piece register
  if accept then
    if front[pctx].state = F_DECODE & plast then
      front[pctx].state := F_FINAL;
    end;
    pv := false;
    undefine pctx;
    undefine ppc;
    undefine pkind;
    undefine plast;
  end;
  if !pv & np_ctx != NCTX then
    if front[np_ctx].state = F_DECODE & !front[np_ctx].aborted & front[np_ctx].next_pc < PMAX
       & (front[np_ctx].next_pc = PMAX-1 -> np_last) then
      pv := true;
      pctx := np_ctx;
      ppc := front[np_ctx].next_pc;
      pkind := np_kind;
      plast := np_last;
      if np_last then
        front[np_ctx].next_pc := PMAX;
      else
        front[np_ctx].next_pc := front[np_ctx].next_pc + 1;
      end;
    end;
  end;

  -- top: credits and the next command
  if free_v then
    cmd_credit := cmd_credit + 1;
  end;
  cmd_v := false;
  undefine cmd_tag;
  if new_cmd & cmd_credit > 0 then
    for m: cmd_t do
      if !cmd_v & !chk[m].live then
        cmd_v := true;
        cmd_tag := m;
      end;
    end;
    if cmd_v then
      cmd_credit := cmd_credit - 1;
      chk[cmd_tag].live := true;
      chk[cmd_tag].next_pc := 0;
    end;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "head copies match the group bits"
  forall c: ctx_t do
    (cx[c].busy & cx[c].tv) ->
      (forall i: idx_t do cx[c].w[i] = gw[cx[c].hg][i] & cx[c].f[i] = gf[cx[c].hg][i] endforall)
  endforall;

invariant "next copies match the group bits"
  forall c: ctx_t do
    (cx[c].busy & cx[c].tv & cx[c].nv) ->
      (forall i: idx_t do cx[c].nw[i] = gw[cx[c].ng][i] & cx[c].nf[i] = gf[cx[c].ng][i] endforall)
  endforall;

invariant "groups in a queue are owned"
  forall c: ctx_t do
    (cx[c].busy & cx[c].tv) ->
      (!gfree[cx[c].hg] & gowner[cx[c].hg] = c & !gfree[cx[c].tg] & gowner[cx[c].tg] = c
       & (cx[c].nv -> (!gfree[cx[c].ng] & gowner[cx[c].ng] = c)))
  endforall;

invariant "tags point at owned slots"
  forall t: tag_t do
    tags[t].busy -> (!gfree[tags[t].slot.g] & gowner[tags[t].slot.g] = tags[t].ctx & cx[tags[t].ctx].busy)
  endforall;

invariant "one DMA credit"
  dma_credit + (rd_v ? 1 : 0) <= DMA_BUF;

liveness "every command can finish"
  (forall c: ctx_t do !cx[c].busy endforall) & !pv & !cmd_v & !rsp_v & !rd_v;
