-- CONFIGURATION
const
  TILES: 3;              -- all in one set of two ways
  BLOCKS: 2;             -- blocks of a tile, standing for four
  ENTRIES: 2;
  QUEUE_DEPTH: 2;
  PRED_DEPTH: 1;         -- issued gathers not yet delivered, DA included
  REPLAY_DEPTH: 3;
  RECON_DEPTH: 1;        -- recon FIFO, standing for four
  GATHERS: 2;            -- gathers in a run
  STORES: 3;             -- recon blocks in a run

  FORWARD_TC: true;      -- R1: tag words written in the last cycles forwarded into TC
  REPLAY_TO_TR: true;    -- R2: an op SC cannot finish goes back to TR, a refill entry frees at its mark
  RESERVE_FOR_STORES: true; -- case 1: last entry kept for stores, write-around when none or no way
  SAME_SET_REPLAY: true; -- case 3: an op after a tag write of its set goes back to TR
  STORE_ENTRY_REFILL: true; -- case 5: a gather turns a store-only entry into refill and store
  STORES_PASS_REPLAY: true; -- store ops enter TR ahead of replayed gathers
  DECODER_WAITS: false;  -- decoder holds pred_ready low while a recon block is not accepted
  HOLD_MARK: true;       -- a store-only entry marks once its blocks are stored, it is quiet or entries run short
  QUIET_MARK: true;      -- a held mark goes after MARK_WAIT cycles without a store of its tile
  MARK_WAIT: 8;
  PATIENCE: 12;          -- cycles without progress that count as a deadlock

-- TYPES
type
  Tile: scalarset(TILES);
  Block: scalarset(BLOCKS);
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Seq: 0..GATHERS-1;
  Mask: array [Block] of boolean;
  EntryMask: array [Entry] of boolean;

  Sample: record          -- identity of the samples in a block
    tile: Tile;
    version: 0..1;        -- 0 before its recon block, 1 after
  end;

  WayTag: record
    valid: boolean;
    tile: Tile;
    block_valid: Mask;
  end;
  Word: record
    way: array [Way] of WayTag;
    fifo: Way;
  end;

  OpKind: enum { OP_GATHER, OP_STORE, OP_MARK };
  Op: record
    kind: OpKind;
    tile: Tile;
    block: Block;
    seq: Seq;
    entry: Entry;
    way: Way;
    bits: Mask;
    word: Word;
  end;
  Stage: record
    full: boolean;
    op: Op;
  end;

  EntryRecord: record
    valid: boolean;
    tile: Tile;
    way: Way;
    refill: boolean;
    read_sent: boolean;
    returned: Mask;
    stored: Mask;
    keep: Mask;
    new_slot: boolean;
    older: 0..QUEUE_DEPTH; -- gathers queued ahead of the allocation, not yet issued
    written: boolean;
    mark_owed: boolean;
    marked: boolean;
    quiet: 0..MARK_WAIT;  -- cycles since a store of the tile was at SC
    sent: boolean;
    landing: array [Block] of Sample;
  end;

  QueueRecord: record
    tile: Tile;
    block: Block;
    way: Way;
    seq: Seq;
    waits: EntryMask;
  end;

  PredRecord: record
    tile: Tile;
    block: Block;
    seq: Seq;
    data: Sample;
  end;

  Outcome: enum { DONE, ISSUE, REPLAY, HOLD };

-- STATE
var
  tag_macro: Word;
  tag_write: record
    full: boolean;
    word: Word;
  end;

  tr: Stage;
  tc: Stage;
  sc: Stage;
  replay: record
    count: 0..REPLAY_DEPTH;
    ops: array [0..REPLAY_DEPTH-1] of Op;
  end;

  entries: array [Entry] of EntryRecord;

  queue: record
    count: 0..QUEUE_DEPTH;
    items: array [0..QUEUE_DEPTH-1] of QueueRecord;
  end;

  da: record
    full: boolean;
    item: QueueRecord;
  end;
  pred: record
    count: 0..PRED_DEPTH;
    items: array [0..PRED_DEPTH-1] of PredRecord;
  end;

  sram: array [Way] of array [Block] of Sample;

  -- frame store and acknowledgment table
  frame: array [Tile] of array [Block] of 0..1;
  unacknowledged: array [Tile] of array [Block] of boolean;
  read_pending: array [Entry] of boolean;
  read_tile: array [Entry] of Tile;

  -- recon port
  offer: record          -- recon block offered while rcn_ready is low
    full: boolean;
    tile: Tile;
    block: Block;
  end;
  recon: record          -- accepted recon blocks whose store op has not passed SC
    count: 0..RECON_DEPTH;
    items: array [0..RECON_DEPTH-1] of record
      tile: Tile;
      block: Block;
      in_pipe: boolean;
    end;
  end;
  reconstructed: array [Tile] of array [Block] of boolean;
  stores_left: 0..STORES;
  next_seq: 0..GATHERS;
  expect_seq: 0..GATHERS;
  progressed: boolean;   -- false between cycles
  stalled: 0..PATIENCE;

-- HELPERS
function Latest(): Word;
begin
  if tag_write.full then
    return tag_write.word;
  end;
  return tag_macro;
end;

function EntryOf(t: Tile): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].valid & entries[e].tile = t then
      return e;
    end;
  end;
  return ENTRIES;
end;

function FreeEntries(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function FirstFree(): Entry;
begin
  for e: Entry do
    if !entries[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function SlotHeld(w: Way): boolean;
begin
  return exists e: Entry do entries[e].valid & entries[e].way = w endexists;
end;

-- Rule 3: a way whose slot belongs to an entry of another tile reads as a miss.
function WayOf(word: Word; t: Tile): 0..2;
begin
  for w: Way do
    if word.way[w].valid & word.way[w].tile = t then
      if exists e: Entry do entries[e].valid & entries[e].way = w & entries[e].tile != t endexists then
        return 2;
      end;
      return w;
    end;
  end;
  return 2;
end;

function Victim(word: Word): 0..2;
begin
  if !SlotHeld(word.fifo) then
    return word.fifo;
  end;
  if !SlotHeld(1 - word.fifo) then
    return 1 - word.fifo;
  end;
  return 2;
end;

procedure ClearEntry(e: Entry);
begin
  progressed := true;
  undefine entries[e];
  entries[e].valid := false;
end;

procedure NewEntry(e: Entry; t: Tile; w: Way; fresh: boolean);
begin
  entries[e].valid := true;
  entries[e].tile := t;
  entries[e].way := w;
  entries[e].refill := false;
  entries[e].read_sent := false;
  for b: Block do
    entries[e].returned[b] := false;
    entries[e].stored[b] := false;
    entries[e].keep[b] := false;
    undefine entries[e].landing[b];
  end;
  entries[e].new_slot := fresh;
  entries[e].older := queue.count;
  entries[e].written := false;
  entries[e].mark_owed := false;
  entries[e].marked := false;
  entries[e].quiet := 0;
  entries[e].sent := false;
end;

function HasStores(e: Entry): boolean;
begin
  return exists b: Block do entries[e].stored[b] endexists;
end;

function Complete(e: Entry): boolean;
begin
  return !entries[e].refill
       | forall b: Block do entries[e].returned[b] | entries[e].stored[b] | entries[e].keep[b] endforall;
end;

function AllStored(e: Entry): boolean;
begin
  return forall b: Block do entries[e].stored[b] endforall;
end;

-- low_free of the RTL, which no entry count below four ever clears
function EntriesShort(): boolean;
begin
  return FreeEntries() <= 2;
end;

function MarkReady(e: Entry): boolean;
begin
  return !HOLD_MARK | entries[e].refill | AllStored(e)
       | (QUIET_MARK & entries[e].quiet = MARK_WAIT) | EntriesShort();
end;

-- The quiet count is kept at 0 where it can no longer hold a mark, so that it adds no states there.
function QuietCounts(e: Entry): boolean;
begin
  return HOLD_MARK & QUIET_MARK & ENTRIES > 3 & entries[e].valid & !entries[e].refill
       & !entries[e].marked & !AllStored(e);
end;

procedure FreeIfDone(e: Entry);
begin
  if entries[e].marked & (!HasStores(e) | entries[e].sent) then
    ClearEntry(e);
  end;
end;

procedure Enqueue(op: Op; w: Way; waits: EntryMask);
begin
  queue.items[queue.count].tile := op.tile;
  queue.items[queue.count].block := op.block;
  queue.items[queue.count].way := w;
  queue.items[queue.count].seq := op.seq;
  queue.items[queue.count].waits := waits;
  queue.count := queue.count + 1;
end;

function NoWaits(): EntryMask;
var
  m: EntryMask;
begin
  for e: Entry do
    m[e] := false;
  end;
  return m;
end;

function OneWait(f: Entry): EntryMask;
var
  m: EntryMask;
begin
  for e: Entry do
    m[e] := (e = f);
  end;
  return m;
end;

function PredRoom(): boolean;
begin
  return (da.full ? 1 : 0) + pred.count < PRED_DEPTH;
end;

procedure ReconRemove(t: Tile; b: Block);
var
  found: boolean;
begin
  found := false;
  for i: 0..RECON_DEPTH-1 do
    if i < recon.count & !found & recon.items[i].tile = t & recon.items[i].block = b then
      found := true;
    end;
    if found & i < RECON_DEPTH-1 then
      recon.items[i] := recon.items[i+1];
    end;
  end;
  if !found then
    error "store op not in the recon FIFO";
  end;
  progressed := true;
  undefine recon.items[RECON_DEPTH-1];
  recon.count := recon.count - 1;
end;

procedure ReconReturn(t: Tile; b: Block);
begin
  for i: 0..RECON_DEPTH-1 do
    if i < recon.count & recon.items[i].tile = t & recon.items[i].block = b then
      recon.items[i].in_pipe := false;
    end;
  end;
end;

procedure ReplayPush(op: Op);
begin
  if replay.count = REPLAY_DEPTH then
    error "replay buffer overflow";
  end;
  replay.ops[replay.count] := op;
  undefine replay.ops[replay.count].word;
  replay.count := replay.count + 1;
end;

procedure Idle(var s: Stage);
begin
  undefine s.op;
  s.full := false;
end;

-- A replayed mark is owed again by its entry, and with STORES_PASS_REPLAY a replayed store waits in the recon FIFO.
procedure Requeue(a: Stage);
begin
  if a.full then
    if a.op.kind = OP_MARK then
      if entries[a.op.entry].valid & entries[a.op.entry].written & !entries[a.op.entry].marked then
        entries[a.op.entry].mark_owed := true;
      end;
    elsif a.op.kind = OP_STORE & STORES_PASS_REPLAY then
      ReconReturn(a.op.tile, a.op.block);
    else
      ReplayPush(a.op);
    end;
  end;
end;

-- Puts the ops of SC, TC and TR ahead of the replay buffer, oldest first.
procedure ReplayFront(a: Stage; b: Stage; c: Stage);
var
  old: array [0..REPLAY_DEPTH-1] of Op;
  n: 0..REPLAY_DEPTH;
begin
  old := replay.ops;
  n := replay.count;
  replay.count := 0;
  undefine replay.ops;
  Requeue(a);
  Requeue(b);
  Requeue(c);
  for i: 0..REPLAY_DEPTH-1 do
    if i < n then
      ReplayPush(old[i]);
    end;
  end;
end;

function Busy(): boolean;
begin
  return tr.full | tc.full | sc.full | replay.count > 0 | queue.count > 0 | da.full | pred.count > 0
       | recon.count > 0 | offer.full;
end;

function OutsideIdle(): boolean;
begin
  return forall e: Entry do !read_pending[e] & !(entries[e].valid & HasStores(e) & !entries[e].sent) endforall
       & forall t: Tile do forall b: Block do !unacknowledged[t][b] endforall endforall;
end;

-- SC DECISION
-- Returns the outcome, changes entries and the queue, and leaves a tag write in written.
procedure Decide(op: Op; queue_issued: boolean; wrote_last: boolean;
                 var outcome: Outcome; var write: boolean; var word: Word);
var
  e: 0..ENTRIES;
  w: 0..2;
  f: Entry;
begin
  word := op.word;
  write := false;
  outcome := DONE;

  if SAME_SET_REPLAY & wrote_last then
    outcome := REPLAY;
    return;
  end;

  switch op.kind
  case OP_MARK:
    -- An earlier mark of the same entry can have covered this one and freed the entry.
    if REPLAY_TO_TR & !(entries[op.entry].valid & entries[op.entry].tile = op.tile & entries[op.entry].written) then
      return;
    end;
    if !word.way[op.way].valid | word.way[op.way].tile != op.tile then
      error "mark for a slot that holds another tile";
    end;
    for b: Block do
      if op.bits[b] then
        word.way[op.way].block_valid[b] := true;
      end;
    end;
    write := true;

    -- A store that joined after this mark was formed owes another mark, so this one frees nothing.
    if REPLAY_TO_TR & entries[op.entry].valid & entries[op.entry].written
       & forall b: Block do
           op.bits[b] | !(entries[op.entry].stored[b] | entries[op.entry].returned[b] | entries[op.entry].keep[b])
         endforall then
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue.count then
          queue.items[i].waits[op.entry] := false;
        end;
      end;
      entries[op.entry].marked := true;
      FreeIfDone(op.entry);
    end;
    if !REPLAY_TO_TR then
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue.count then
          queue.items[i].waits[op.entry] := false;
        end;
      end;
    end;

  case OP_GATHER:
    e := EntryOf(op.tile);
    if e != ENTRIES & entries[e].marked then
      w := entries[e].way;
      if !(word.way[w].valid & word.way[w].tile = op.tile & word.way[w].block_valid[op.block]) then
        outcome := REPLAY;
        return;
      end;
    end;
    if e != ENTRIES & !entries[e].marked then
      if queue.count = QUEUE_DEPTH then
        outcome := REPLAY;
        return;
      end;
      w := entries[e].way;
      if STORE_ENTRY_REFILL & !entries[e].refill & !entries[e].stored[op.block]
         & !(word.way[w].valid & word.way[w].tile = op.tile & word.way[w].block_valid[op.block]) then
        -- An entry that has written its blocks is past the point where a refill can join it.
        if entries[e].written then
          outcome := REPLAY;
          return;
        end;
        entries[e].refill := true;
        entries[e].read_sent := false;
        for b: Block do
          entries[e].keep[b] := word.way[w].valid & word.way[w].tile = op.tile & word.way[w].block_valid[b];
        end;
      end;
      Enqueue(op, w, OneWait(e));
      return;
    end;

    w := WayOf(word, op.tile);
    if w != 2 & word.way[w].block_valid[op.block] then
      if queue.count = 0 & !queue_issued & PredRoom() then
        outcome := ISSUE;
        return;
      end;
      if queue.count = QUEUE_DEPTH then
        outcome := REPLAY;
        return;
      end;
      Enqueue(op, w, NoWaits());
      return;
    end;

    if queue.count = QUEUE_DEPTH
       | FreeEntries() < (RESERVE_FOR_STORES ? 2 : 1) then
      outcome := REPLAY;
      return;
    end;
    if w != 2 then
      f := FirstFree();
      NewEntry(f, op.tile, w, false);
      entries[f].refill := true;
      entries[f].keep := word.way[w].block_valid;
      Enqueue(op, w, OneWait(f));
      return;
    end;
    w := Victim(word);
    if w = 2 then
      outcome := REPLAY;
      return;
    end;
    f := FirstFree();
    NewEntry(f, op.tile, w, true);
    entries[f].refill := true;
    word.way[w].valid := true;
    word.way[w].tile := op.tile;
    for b: Block do
      word.way[w].block_valid[b] := false;
    end;
    word.fifo := 1 - w;
    write := true;
    Enqueue(op, w, OneWait(f));

  case OP_STORE:
    e := EntryOf(op.tile);
    -- A store always joins its tile's entry. One that has written or sent its blocks writes,
    -- marks and sends once more, so that the recon port never waits on that entry.
    if e != ENTRIES then
      if entries[e].written then
        entries[e].written := false;
        entries[e].mark_owed := false;
        entries[e].marked := false;
      end;
      entries[e].sent := false;
      entries[e].stored[op.block] := true;
      entries[e].landing[op.block].tile := op.tile;
      entries[e].landing[op.block].version := 1;
      return;
    end;

    w := WayOf(word, op.tile);
    if w = 2 then
      w := Victim(word);
    end;
    if FreeEntries() = 0 | w = 2 then
      if !RESERVE_FOR_STORES then
        outcome := REPLAY;
        return;
      end;
      -- write-around
      unacknowledged[op.tile][op.block] := true;
      w := WayOf(word, op.tile);
      if w != 2 then
        word.way[w].block_valid[op.block] := false;
        write := true;
      end;
      return;
    end;

    f := FirstFree();
    if word.way[w].valid & word.way[w].tile = op.tile then
      NewEntry(f, op.tile, w, false);
    else
      NewEntry(f, op.tile, w, true);
      word.way[w].valid := true;
      word.way[w].tile := op.tile;
      for b: Block do
        word.way[w].block_valid[b] := false;
      end;
      word.fifo := 1 - w;
      write := true;
    end;
    entries[f].stored[op.block] := true;
    entries[f].landing[op.block].tile := op.tile;
    entries[f].landing[op.block].version := 1;
  end;
end;

-- START
startstate
begin
  for w: Way do
    tag_macro.way[w].valid := false;
    undefine tag_macro.way[w].tile;
    for b: Block do
      tag_macro.way[w].block_valid[b] := false;
      undefine sram[w][b];
    end;
  end;
  tag_macro.fifo := 0;
  tag_write.full := false;
  undefine tag_write.word;
  Idle(tr);
  Idle(tc);
  Idle(sc);
  replay.count := 0;
  undefine replay.ops;
  for e: Entry do
    ClearEntry(e);
    read_pending[e] := false;
    undefine read_tile[e];
  end;
  queue.count := 0;
  undefine queue.items;
  da.full := false;
  undefine da.item;
  pred.count := 0;
  undefine pred.items;
  for t: Tile do
    for b: Block do
      frame[t][b] := 0;
      unacknowledged[t][b] := false;
      reconstructed[t][b] := false;
    end;
  end;
  offer.full := false;
  undefine offer.tile;
  undefine offer.block;
  recon.count := 0;
  undefine recon.items;
  stores_left := STORES;
  next_seq := 0;
  expect_seq := 0;
  progressed := false;
  stalled := 0;
end;

-- DECODER
ruleset t: Tile; b: Block do
  rule "decoder offers a recon block"
    !offer.full & !reconstructed[t][b] & stores_left > 0
  ==>
  begin
    stores_left := stores_left - 1;
    offer.full := true;
    offer.tile := t;
    offer.block := b;
    reconstructed[t][b] := true;
  end;
end;



-- CYCLE
-- One firing is one core_clk cycle, with or without a new gather of block b of tile t.
ruleset gather: boolean; t: Tile; b: Block; ready: boolean do
  rule "cycle"
    (!gather | (reconstructed[t][b] & next_seq < GATHERS
                & !(offer.full & offer.tile = t & offer.block = b)))
    & (!ready | !DECODER_WAITS | !offer.full)
  ==>
  var
    outcome: Outcome;
    write: boolean;
    word: Word;
    wrote_last: boolean;
    queue_issued: boolean;
    forwarded: Word;
    tr_moves: boolean;
    op: Op;
    entered: boolean;
    in_use: boolean;
    store_at_sc: boolean;
    store_tile: Tile;
  begin
    wrote_last := tag_write.full;
    forwarded := Latest();
    store_at_sc := sc.full & sc.op.kind = OP_STORE;
    if store_at_sc then
      store_tile := sc.op.tile;
    end;

    -- prediction output
    if ready & pred.count > 0 then
      if pred.items[0].seq != expect_seq then
        error "gather delivered out of command order";
      end;
      if pred.items[0].data.tile != pred.items[0].tile | pred.items[0].data.version != 1 then
        error "gather delivered samples that are not the newest of its block";
      end;
      expect_seq := expect_seq + 1;
      progressed := true;
      for i: 0..PRED_DEPTH-1 do
        if i < PRED_DEPTH-1 then
          pred.items[i] := pred.items[i+1];
        end;
      end;
      undefine pred.items[PRED_DEPTH-1];
      pred.count := pred.count - 1;
    end;

    -- DA reads the slot before any write of this cycle
    if da.full then
      if isundefined(sram[da.item.way][da.item.block].tile) then
        error "gather read a slot that was never written";
      end;
      pred.items[pred.count].tile := da.item.tile;
      pred.items[pred.count].block := da.item.block;
      pred.items[pred.count].seq := da.item.seq;
      pred.items[pred.count].data := sram[da.item.way][da.item.block];
      pred.count := pred.count + 1;
      da.full := false;
      undefine da.item;
    end;

    -- data SRAM writes of entries complete at the start of the cycle
    -- The gather in DA has read its slot above, so bank arbitration puts a write to that macro after it.
    for e: Entry do
      if entries[e].valid & !entries[e].written & Complete(e)
         & (!entries[e].new_slot | entries[e].older = 0) then
        for b: Block do
          if entries[e].stored[b] | (entries[e].returned[b] & !entries[e].keep[b]) then
            sram[entries[e].way][b] := entries[e].landing[b];
          end;
        end;
        entries[e].written := true;
        entries[e].mark_owed := true;
        progressed := true;
      end;
    end;

    -- issue from the queue head
    queue_issued := false;
    if queue.count > 0 & PredRoom()
       & forall e: Entry do !queue.items[0].waits[e] endforall then
      da.full := true;
      da.item := queue.items[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH-1 then
          queue.items[i] := queue.items[i+1];
        end;
      end;
      undefine queue.items[QUEUE_DEPTH-1];
      queue.count := queue.count - 1;
      for e: Entry do
        if entries[e].valid & entries[e].older > 0 then
          entries[e].older := entries[e].older - 1;
        end;
      end;
      queue_issued := true;
    end;

    -- SC
    outcome := DONE;
    write := false;
    if sc.full then
      Decide(sc.op, queue_issued, wrote_last, outcome, write, word);
      if outcome = REPLAY & !REPLAY_TO_TR then
        outcome := HOLD;
      end;
      if sc.op.kind = OP_STORE & (outcome = DONE | outcome = ISSUE) then
        ReconRemove(sc.op.tile, sc.op.block);
      end;
      if outcome = ISSUE then
        da.full := true;
        da.item.tile := sc.op.tile;
        da.item.block := sc.op.block;
        da.item.way := WayOf(sc.op.word, sc.op.tile);
        da.item.seq := sc.op.seq;
        for e: Entry do
          da.item.waits[e] := false;
        end;
      end;
    end;

    -- registered tag write of the last cycle, then this cycle's decision
    if tag_write.full then
      tag_macro := tag_write.word;
    end;
    if write then
      tag_write.full := true;
      tag_write.word := word;
    else
      tag_write.full := false;
      undefine tag_write.word;
    end;

    -- stages
    if outcome = REPLAY then
      ReplayFront(sc, tc, tr);
      Idle(sc);
      Idle(tc);
      Idle(tr);
      tr_moves := true;
    elsif outcome = HOLD then
      tr_moves := false;
    else
      -- TR is held in a cycle in which the tag macro is written
      if tc.full then
        sc := tc;
        if FORWARD_TC then
          sc.op.word := forwarded;
        end;
      else
        Idle(sc);
      end;
      if tr.full & !wrote_last then
        tc := tr;
        tc.op.word := tag_macro;
        Idle(tr);
      else
        Idle(tc);
      end;
      tr_moves := !tr.full;
    end;

    -- TR takes a mark, then a replayed op, then a new op
    -- A gather that waits for an entry replays until one is free, so stores behind it could never reach SC.
    entered := false;
    if tr_moves then
      for e: Entry do
        if !entered & entries[e].valid & entries[e].mark_owed & MarkReady(e) then
          entered := true;
          tr.full := true;
          undefine tr.op;
          tr.op.kind := OP_MARK;
          tr.op.tile := entries[e].tile;
          tr.op.entry := e;
          tr.op.way := entries[e].way;
          for b: Block do
            tr.op.bits[b] := entries[e].stored[b] | entries[e].returned[b] | entries[e].keep[b];
          end;
          entries[e].mark_owed := false;
          if !REPLAY_TO_TR & !HasStores(e) then
            ClearEntry(e);
          end;
        end;
      end;
      for i: 0..RECON_DEPTH-1 do
        if !entered & i < recon.count & !recon.items[i].in_pipe
           & (STORES_PASS_REPLAY | replay.count = 0) then
          entered := true;
          tr.full := true;
          undefine tr.op;
          tr.op.kind := OP_STORE;
          tr.op.tile := recon.items[i].tile;
          tr.op.block := recon.items[i].block;
          recon.items[i].in_pipe := true;
        end;
      end;
      if !entered & replay.count > 0 then
        entered := true;
        tr.full := true;
        tr.op := replay.ops[0];
        for i: 0..REPLAY_DEPTH-2 do
          replay.ops[i] := replay.ops[i+1];
        end;
        undefine replay.ops[REPLAY_DEPTH-1];
        replay.count := replay.count - 1;
      end;
      if !entered & gather then
        tr.full := true;
        undefine tr.op;
        tr.op.kind := OP_GATHER;
        tr.op.tile := t;
        tr.op.block := b;
        tr.op.seq := next_seq;
        next_seq := next_seq + 1;
      end;
    end;

    -- quiet counts
    -- A store of the tile at SC restarts the count even when it replays, as the RTL timer does.
    -- A held mark that goes at the end of its count is progress for the watchdog.
    for e: Entry do
      if QuietCounts(e) then
        if store_at_sc & entries[e].tile = store_tile then
          entries[e].quiet := 0;
        elsif entries[e].quiet < MARK_WAIT then
          entries[e].quiet := entries[e].quiet + 1;
          if entries[e].quiet = MARK_WAIT & entries[e].mark_owed then
            progressed := true;
          end;
        end;
      elsif entries[e].valid then
        entries[e].quiet := 0;
      end;
    end;

    -- tile reads, held while the acknowledgment table holds a write to the tile
    for e: Entry do
      if entries[e].valid & entries[e].refill & !entries[e].read_sent & !read_pending[e]
         & forall b: Block do !unacknowledged[entries[e].tile][b] endforall then
        entries[e].read_sent := true;
        read_pending[e] := true;
        read_tile[e] := entries[e].tile;
      end;
    end;

    -- recon port
    if offer.full & recon.count < RECON_DEPTH then
      recon.items[recon.count].tile := offer.tile;
      recon.items[recon.count].block := offer.block;
      recon.items[recon.count].in_pipe := false;
      recon.count := recon.count + 1;
      offer.full := false;
      undefine offer.tile;
      undefine offer.block;
    end;

    -- deadlock watchdog
    -- Cycles count only while the decoder takes predictions or waits on rcn_ready, and the frame
    -- store and the store sender owe nothing, so every stall it sees is the pipeline's own.
    if !Busy() then
      stalled := 0;
    elsif progressed then
      stalled := 0;
    elsif (ready | (DECODER_WAITS & offer.full)) & OutsideIdle() then
      if stalled = PATIENCE - 1 then
        error "no gather delivered and no store accepted for PATIENCE cycles";
      end;
      stalled := stalled + 1;
    end;
    progressed := false;

  end;
end;

-- LINK AND FRAME STORE
-- These fire between cycles in any order.
ruleset e: Entry do
  -- The return lands in the slot of its entry and never stalls.
  rule "return arrives"
    read_pending[e]
  ==>
  begin
    if entries[e].valid & entries[e].refill & entries[e].tile = read_tile[e] then
      for b: Block do
        if !entries[e].stored[b] then
          entries[e].landing[b].tile := read_tile[e];
          entries[e].landing[b].version := frame[read_tile[e]][b];
        end;
        entries[e].returned[b] := true;
      end;
    end;
    read_pending[e] := false;
    undefine read_tile[e];
  end;

  rule "send stores"
    entries[e].valid & HasStores(e) & !entries[e].sent
  ==>
  begin
    for b: Block do
      if entries[e].stored[b] then
        unacknowledged[entries[e].tile][b] := true;
      end;
    end;
    entries[e].sent := true;
    FreeIfDone(e);
  end;
end;

ruleset t: Tile; b: Block do
  rule "frame store writes and acknowledges"
    unacknowledged[t][b]
  ==>
  begin
    frame[t][b] := 1;
    unacknowledged[t][b] := false;
  end;
end;

-- PROPERTIES
invariant "one entry per tile and per slot"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].valid & entries[f].valid)
    -> (entries[e].tile != entries[f].tile & entries[e].way != entries[f].way)
  endforall endforall;

function SlotsOwned(): boolean;
var
  word: Word;
begin
  word := Latest();
  for e: Entry do
    if entries[e].valid & !(word.way[entries[e].way].valid & word.way[entries[e].way].tile = entries[e].tile) then
      return false;
    end;
  end;
  return true;
end;

invariant "an entry's slot holds its tile in the tag"
  SlotsOwned();
