-- =============================================================================
-- sgl_messages.m        Back-end message protocol of one walker slice
-- =============================================================================
--
-- One slice at the level of messages: commands, pieces, translation requests
-- and responses (any order, good or fault), fetch returns after a command has
-- ended, abort and done, segment release, context free and reuse, and the
-- command, translation and DMA credits. Every handler runs atomically.
--
-- Sizes: 2 contexts, 2 translation tags, 3 slot groups of 2 slots, at most
-- 3 pieces a command, 2 command tags, 1 translation and 1 DMA credit. Groups
-- outnumber contexts, as in the design (32 and 16); with as many groups as
-- contexts the ctx-independent piece_ready deadlocks.
--
-- Left out: cycle timing, the store ports and the release loop (the pipeline
-- model covers them), core reset, more than one slice, and descriptor fetches
-- beyond one per command, which may return at any time. Contexts, tags and
-- groups are allocated as any free one rather than the lowest, and the release
-- takes any ready context rather than the oldest; both are supersets of the
-- design, which lets symmetry reduction apply.

const
  GS      : 2;
  PMAX    : 3;
  XLT_BUF : 1;
  DMA_BUF : 1;

type
  ctx_t   : scalarset(2);
  tag_t   : scalarset(2);
  grp_t   : scalarset(3);
  cmd_t   : scalarset(2);
  idx_t   : 0..GS-1;
  qpos_t  : 0..5;
  qlen_t  : 0..6;
  pc_t    : 0..PMAX-1;
  pcn_t   : 0..PMAX;
  kind_t  : enum { XL, BK, ER };
  fstate_t: enum { F_IDLE, F_DECODE, F_FINAL, F_DONE };

  slot_t : record
    g : grp_t;
    i : idx_t;
  end;

  -- Piece presented by the decoder
  piece_t : record
    valid : boolean;
    ctx   : ctx_t;
    pc    : pc_t;
    kind  : kind_t;
    last  : boolean;
  end;

  -- Front view of one context
  front_t : record
    state   : fstate_t;
    next_pc : pcn_t;
    fetch   : boolean;
    aborted : boolean;
  end;

  -- Back context
  bctx_t : record
    busy    : boolean;
    cmd     : cmd_t;
    aborted : boolean;
    ended   : boolean;
    done    : boolean;
    drained : boolean;
    outst   : 0..2;
    has_tail: boolean;
    tail    : grp_t;
    tail_n  : 0..GS;
    qlen    : qlen_t;
    q       : array [qpos_t] of slot_t;
  end;

  -- Translation tag entry
  tagent_t : record
    busy : boolean;
    slot : slot_t;
    ctx  : ctx_t;
    pc   : pc_t;
    last : boolean;
  end;

  -- Segment store word
  seg_t : record
    written : boolean;
    pc      : pc_t;
    last    : boolean;
    err     : boolean;
  end;

  -- Request or response in the translation path; page names the piece
  xlt_t : record
    state   : enum { X_NONE, X_REQ, X_UNIT };
    page_cmd: cmd_t;
    page_pc : pc_t;
  end;

  -- DMA order checker, one per command tag
  chk_t : record
    live    : boolean;
    next_pc : pcn_t;
  end;

var
  piece      : piece_t;
  front      : array [ctx_t] of front_t;
  bctx       : array [ctx_t] of bctx_t;
  tags       : array [tag_t] of tagent_t;
  xlt        : array [tag_t] of xlt_t;
  store      : array [grp_t] of array [idx_t] of seg_t;
  grp_free   : array [grp_t] of boolean;
  grp_owner  : array [grp_t] of ctx_t;
  cmd_credit : 0..2;
  xlt_credit : 0..XLT_BUF;
  dma_credit : 0..DMA_BUF;
  chk        : array [cmd_t] of chk_t;
  stale_left : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function any_free_group(): boolean;
begin
  return exists g: grp_t do grp_free[g] endexists;
end;

function any_free_tag(): boolean;
begin
  return exists t: tag_t do !tags[t].busy endexists;
end;

function slot_referenced(g: grp_t): boolean;
begin
  return (exists c: ctx_t do bctx[c].busy &
            (exists p: qpos_t do p < bctx[c].qlen & bctx[c].q[p].g = g endexists)
          endexists)
       | (exists t: tag_t do tags[t].busy & tags[t].slot.g = g endexists);
end;

function busy_contexts(): 0..2;
var n: 0..2;
begin
  n := 0;
  for c: ctx_t do
    if bctx[c].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_group(g: grp_t);
begin
  assert !grp_free[g] "group freed twice";
  grp_free[g] := true;
  undefine grp_owner[g];
  undefine store[g];
end;

procedure pop_head(c: ctx_t);
begin
  for p: qpos_t do
    if p + 1 < bctx[c].qlen then
      bctx[c].q[p] := bctx[c].q[p+1];
    end;
  end;
  undefine bctx[c].q[bctx[c].qlen - 1];
  bctx[c].qlen := bctx[c].qlen - 1;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  undefine piece;
  piece.valid := false;
  for c: ctx_t do
    undefine front[c];
    front[c].state := F_IDLE;
    undefine bctx[c];
    bctx[c].busy := false;
  end;
  for t: tag_t do
    undefine tags[t];
    tags[t].busy := false;
    undefine xlt[t];
    xlt[t].state := X_NONE;
  end;
  for g: grp_t do
    undefine store[g];
    grp_free[g] := true;
    undefine grp_owner[g];
  end;
  for m: cmd_t do
    undefine chk[m];
    chk[m].live := false;
  end;
  cmd_credit := 2;
  xlt_credit := XLT_BUF;
  dma_credit := DMA_BUF;
  stale_left := true;
end;

-- -----------------------------------------------------------------------------
-- Top: a new command against a command credit
-- -----------------------------------------------------------------------------

ruleset m: cmd_t; c: ctx_t do
  rule "command"
    cmd_credit > 0 & !chk[m].live & !bctx[c].busy
  ==>
  begin
    assert front[c].state = F_IDLE "context reused while the front holds it";
    assert !(piece.valid & piece.ctx = c) "context reused with a piece presented";
    cmd_credit := cmd_credit - 1;
    chk[m].live := true;
    chk[m].next_pc := 0;
    bctx[c].busy := true;
    bctx[c].cmd := m;
    bctx[c].aborted := false;
    bctx[c].ended := false;
    bctx[c].done := false;
    bctx[c].drained := false;
    bctx[c].outst := 0;
    bctx[c].has_tail := false;
    bctx[c].qlen := 0;
    front[c].state := F_DECODE;
    front[c].next_pc := 0;
    front[c].fetch := true;
    front[c].aborted := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Front: pieces in offset order, fetch return, done
-- -----------------------------------------------------------------------------

ruleset c: ctx_t do
  -- The fetch may return after its command has ended; the front drops it
  rule "fetch return"
    front[c].state != F_IDLE & front[c].fetch
  ==>
  begin
    front[c].fetch := false;
  end;

  ruleset k: kind_t; l: boolean do
    rule "present piece"
      !piece.valid & front[c].state = F_DECODE & !front[c].aborted
      & front[c].next_pc < PMAX
      & (k = ER -> l) & (front[c].next_pc = PMAX-1 -> l)
    ==>
    begin
      piece.valid := true;
      piece.ctx := c;
      piece.pc := front[c].next_pc;
      piece.kind := k;
      piece.last := l;
      if l then
        front[c].next_pc := PMAX;
      else
        front[c].next_pc := front[c].next_pc + 1;
      end;
    end;
  end;

  rule "front done"
    (front[c].state = F_FINAL | (front[c].state = F_DECODE & front[c].aborted))
    & !front[c].fetch & !(piece.valid & piece.ctx = c)
  ==>
  begin
    assert bctx[c].busy "done for a free context";
    assert !bctx[c].done "second done";
    bctx[c].done := true;
    front[c].state := F_DONE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Back: piece accept. Ready depends on the translate bit only.
-- -----------------------------------------------------------------------------

ruleset g: grp_t; t: tag_t do
  rule "piece accept"
    piece.valid & grp_free[g] & (piece.kind = XL -> (!tags[t].busy & xlt_credit > 0))
  ==>
  var c: ctx_t;
  var s: slot_t;
  begin
    c := piece.ctx;
    assert bctx[c].busy "piece for a free context";
    if front[c].state = F_DECODE & piece.last then
      front[c].state := F_FINAL;
    end;

    if bctx[c].aborted | bctx[c].ended then
      -- behind a fault: taken and dropped
    else
      -- slot in the tail group, or in a new group
      if !bctx[c].has_tail | bctx[c].tail_n = GS then
        assert !slot_referenced(g) "group reused before its slots returned";
        grp_free[g] := false;
        grp_owner[g] := c;
        bctx[c].has_tail := true;
        bctx[c].tail := g;
        bctx[c].tail_n := 0;
      end;
      s.g := bctx[c].tail;
      s.i := bctx[c].tail_n;
      bctx[c].tail_n := bctx[c].tail_n + 1;
      bctx[c].q[bctx[c].qlen] := s;
      bctx[c].qlen := bctx[c].qlen + 1;

      if piece.kind = XL then
        assert xlt[t].state = X_NONE "tag reused before its response";
        tags[t].busy := true;
        tags[t].slot := s;
        tags[t].ctx := c;
        tags[t].pc := piece.pc;
        tags[t].last := piece.last;
        xlt[t].state := X_REQ;
        xlt[t].page_cmd := bctx[c].cmd;
        xlt[t].page_pc := piece.pc;
        xlt_credit := xlt_credit - 1;
        bctx[c].outst := bctx[c].outst + 1;
      else
        store[s.g][s.i].written := true;
        store[s.g][s.i].pc := piece.pc;
        store[s.g][s.i].last := piece.last;
        store[s.g][s.i].err := piece.kind = ER;
      end;
    end;
    undefine piece;
    piece.valid := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Translation unit: takes requests (credit back), answers in any order
-- -----------------------------------------------------------------------------

ruleset t: tag_t do
  rule "translation takes request"
    xlt[t].state = X_REQ
  ==>
  begin
    xlt[t].state := X_UNIT;
    xlt_credit := xlt_credit + 1;
  end;

  ruleset fault: boolean do
    rule "translation response"
      xlt[t].state = X_UNIT
    ==>
    var c: ctx_t;
    var s: slot_t;
    begin
      assert tags[t].busy "response for a tag that is not outstanding";
      c := tags[t].ctx;
      s := tags[t].slot;
      assert bctx[c].busy "response for a free context";
      assert !grp_free[s.g] & grp_owner[s.g] = c "response writes a slot its command does not own";
      assert isundefined(store[s.g][s.i].written) "slot written twice";
      store[s.g][s.i].written := true;
      store[s.g][s.i].pc := tags[t].pc;
      if fault then
        store[s.g][s.i].last := true;
        store[s.g][s.i].err := true;
        if !bctx[c].aborted then
          bctx[c].aborted := true;
          if !bctx[c].done then
            -- abort reaches the front; a front that has finished ignores it
            if front[c].state = F_DECODE then
              front[c].aborted := true;
            else
              assert front[c].state = F_FINAL "abort for a context the front does not hold";
            end;
          end;
        end;
      else
        assert xlt[t].page_cmd = bctx[c].cmd & xlt[t].page_pc = tags[t].pc "segment gets another piece's translation";
        store[s.g][s.i].last := tags[t].last;
        store[s.g][s.i].err := false;
      end;
      bctx[c].outst := bctx[c].outst - 1;
      undefine tags[t];
      tags[t].busy := false;
      undefine xlt[t];
      xlt[t].state := X_NONE;
    end;
  end;

  -- A response of an earlier life for a tag that is not outstanding is dropped
  rule "stale response"
    stale_left & !tags[t].busy
  ==>
  begin
    assert xlt[t].state = X_NONE "stale response for a live request";
    stale_left := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Release: any context whose head is written, one DMA credit a request
-- -----------------------------------------------------------------------------

ruleset c: ctx_t do
  rule "release"
    bctx[c].busy & !bctx[c].ended & bctx[c].qlen > 0 & dma_credit > 0
    & !isundefined(store[bctx[c].q[0].g][bctx[c].q[0].i].written)
  ==>
  var s: slot_t;
  var m: cmd_t;
  begin
    s := bctx[c].q[0];
    m := bctx[c].cmd;

    -- order at the DMA engine
    assert chk[m].live "request for a command not in flight";
    assert store[s.g][s.i].pc = chk[m].next_pc "request out of offset order";
    assert store[s.g][s.i].err -> store[s.g][s.i].last "error request without last";
    chk[m].next_pc := chk[m].next_pc + 1;
    if store[s.g][s.i].last then
      undefine chk[m];
      chk[m].live := false;
      bctx[c].ended := true;
    end;
    dma_credit := dma_credit - 1;

    pop_head(c);
    if s.i = GS - 1 then
      -- the head leaves a group whose slots have all been released
      free_group(s.g);
      if bctx[c].has_tail & bctx[c].tail = s.g then
        bctx[c].has_tail := false;
        undefine bctx[c].tail;
        undefine bctx[c].tail_n;
      end;
    else
      undefine store[s.g][s.i];
    end;
  end;

  -- Dropped pieces and the tail group go back once nothing is outstanding
  rule "drain"
    bctx[c].busy & bctx[c].ended & !bctx[c].drained & bctx[c].outst = 0
  ==>
  begin
    for g: grp_t do
      if !grp_free[g] then
        if grp_owner[g] = c then
          free_group(g);
        end;
      end;
    end;
    undefine bctx[c].q;
    bctx[c].qlen := 0;
    bctx[c].has_tail := false;
    undefine bctx[c].tail;
    undefine bctx[c].tail_n;
    bctx[c].drained := true;
  end;

  rule "context free"
    bctx[c].busy & bctx[c].drained & bctx[c].done
  ==>
  begin
    assert front[c].state = F_DONE "context freed while the front holds it";
    assert !exists t: tag_t do tags[t].busy & tags[t].ctx = c endexists "context freed with a translation outstanding";
    undefine bctx[c];
    bctx[c].busy := false;
    undefine front[c];
    front[c].state := F_IDLE;
    cmd_credit := cmd_credit + 1;
  end;
end;

rule "dma credit return"
  dma_credit < DMA_BUF
==>
begin
  dma_credit := dma_credit + 1;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one owner per group"
  forall g: grp_t do
    !grp_free[g] -> bctx[grp_owner[g]].busy
  endforall;

invariant "tag entries belong to live contexts"
  forall t: tag_t do
    tags[t].busy -> (bctx[tags[t].ctx].busy & bctx[tags[t].ctx].outst > 0)
  endforall;

invariant "request and tag agree"
  forall t: tag_t do
    (xlt[t].state != X_NONE) = tags[t].busy
  endforall;

invariant "one queue per slot"
  forall c1: ctx_t do forall c2: ctx_t do
    forall p1: qpos_t do forall p2: qpos_t do
      (bctx[c1].busy & bctx[c2].busy & p1 < bctx[c1].qlen & p2 < bctx[c2].qlen
       & !(c1 = c2 & p1 = p2)) -> bctx[c1].q[p1] != bctx[c2].q[p2]
    endforall endforall
  endforall endforall;

invariant "queued slots lie in owned groups"
  forall c: ctx_t do forall p: qpos_t do
    (bctx[c].busy & p < bctx[c].qlen) ->
      (!grp_free[bctx[c].q[p].g] & grp_owner[bctx[c].q[p].g] = c)
  endforall endforall;

invariant "command credits match free contexts"
  cmd_credit + busy_contexts() = 2;

liveness "every command can finish"
  (forall c: ctx_t do !bctx[c].busy endforall) & !piece.valid
  & (forall t: tag_t do xlt[t].state = X_NONE endforall);
