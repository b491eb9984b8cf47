-- CONFIGURATION
const
  LANES: 2;              -- lanes are independent, two show any disagreement of four
  NUMS: 3;               -- SYNC numbers 1..3, a 2-bit number that is never 0
  LANE_DEPTH: 2;         -- wire and elastic buffer of one lane
  TX_DEPTH: 2;           -- transmit beats in flight to the frame store
  VERSIONS: 2;           -- stores of the one tile in a run

  LANE_HANDSHAKE: 2;     -- 0 lane mute until resync, 1 lane resumes alone, 2 held and acknowledge
  ACK_AT_QUEUE: true;    -- acknowledgment entry taken when the store is queued, not at its header
  ECHO_RETIRES_SENT: true; -- the echo frees only entries whose store went out before the SYNC
  DISCARD_WHILE_DOWN: true; -- the core pops and drops every lane's beats while the link is down
  SYNC_NUMBERED: true;   -- SYNC and echo carry a number
  RESET_QUIET: true;     -- after a core reset, SYNC 1 waits until the frame store has answered everything

-- TYPES
type
  Lane: 0..LANES-1;
  Num: 0..NUMS;
  Version: 0..VERSIONS;
  LaneCount: 0..LANE_DEPTH;
  TxCount: 0..TX_DEPTH;

  RxKind: enum { RX_RETURN0, RX_RETURN1, RX_ACK, RX_ECHO };
  RxBeat: record
    kind: RxKind;
    value: 0..NUMS;      -- version of a return, number of an echo
  end;
  LaneQueue: record
    count: LaneCount;
    beats: array [0..LANE_DEPTH-1] of RxBeat;
  end;

  TxKind: enum { TX_READ, TX_HEADER, TX_DATA, TX_SYNC };
  TxBeat: record
    kind: TxKind;
    value: 0..NUMS;      -- version of a store, number of a SYNC
  end;

  Phase: enum { P_WAIT, P_DOWN, P_SYNC, P_UP };
  EntryState: enum { E_FREE, E_OWED, E_OUT };
  AckState: enum { A_FREE, A_QUEUED, A_SENT };

-- STATE
var
  -- core
  phase: Phase;
  sync_number: Num;
  discarding: array [Lane] of boolean;
  acknowledge: array [Lane] of boolean;
  entry: EntryState;
  return_beat: 0..1;
  entry_floor: Version;  -- ghost: oldest version the refill may return
  ack: AckState;
  store_queued: boolean;
  store_version: Version;
  framing: boolean;      -- header sent, data beat owed
  frame_version: Version;
  newest_store: Version; -- ghost: newest store handed to the transmit queue
  newest_framed: Version; -- ghost: newest store whose last beat went out

  -- lanes
  lane_reset: array [Lane] of boolean;
  held: array [Lane] of boolean;
  mute: array [Lane] of boolean;
  write_reset: array [Lane] of boolean;
  lane: array [Lane] of LaneQueue;

  -- transmit lane
  tx: record
    count: TxCount;
    beats: array [0..TX_DEPTH-1] of TxBeat;
  end;

  -- frame store
  memory: Version;
  store_open: boolean;
  open_version: Version;
  write_pending: boolean;
  write_version: Version;
  read_pending: 0..2;
  returning: boolean;
  return_version: Version;
  echo_owed: Num;

-- QUEUES
procedure LanePush(k: Lane; kind: RxKind; value: 0..NUMS);
begin
  lane[k].beats[lane[k].count].kind := kind;
  lane[k].beats[lane[k].count].value := value;
  lane[k].count := lane[k].count + 1;
end;

procedure LanePop(k: Lane);
begin
  for i: 0..LANE_DEPTH-2 do
    lane[k].beats[i] := lane[k].beats[i+1];
  end;
  undefine lane[k].beats[LANE_DEPTH-1];
  lane[k].count := lane[k].count - 1;
end;

procedure LaneClear(k: Lane);
begin
  undefine lane[k].beats;
  lane[k].count := 0;
end;

procedure TxPush(kind: TxKind; value: 0..NUMS);
begin
  tx.beats[tx.count].kind := kind;
  tx.beats[tx.count].value := value;
  tx.count := tx.count + 1;
end;

procedure TxPop();
begin
  for i: 0..TX_DEPTH-2 do
    tx.beats[i] := tx.beats[i+1];
  end;
  undefine tx.beats[TX_DEPTH-1];
  tx.count := tx.count - 1;
end;

function Writing(k: Lane): boolean;
begin
  return !lane_reset[k] & !held[k] & !mute[k] & !write_reset[k];
end;

function Reading(k: Lane): boolean;
begin
  return phase = P_UP | phase = P_SYNC
       | (DISCARD_WHILE_DOWN & (phase = P_DOWN | phase = P_WAIT));
end;

-- A full lane that the core is reading only delays the frame store, but one that it is not reading overflows.
function LanesHaveRoom(): boolean;
begin
  for k: Lane do
    if Writing(k) & lane[k].count = LANE_DEPTH & Reading(k) then
      return false;
    end;
  end;
  return true;
end;

-- The frame store drives every lane in the same beat, and a lane that is not writing loses it.
procedure Stripe(kind: RxKind; value: 0..NUMS);
begin
  for k: Lane do
    if Writing(k) then
      if lane[k].count = LANE_DEPTH then
        error "elastic buffer overflows while the core is not reading it";
      end;
      LanePush(k, kind, value);
    end;
  end;
end;

function NextNumber(n: Num): Num;
begin
  if !SYNC_NUMBERED then
    return 1;
  end;
  if n = NUMS then
    return 1;
  end;
  return n + 1;
end;

function ReadAllowed(): boolean;
begin
  if ACK_AT_QUEUE then
    return ack = A_FREE;
  end;
  return ack != A_SENT;
end;

function ReadReady(): boolean;
begin
  return phase = P_UP & entry = E_OWED & !framing & ReadAllowed();
end;

-- LINK UP
procedure LinkUp();
begin
  phase := P_UP;
  if ECHO_RETIRES_SENT then
    if ack = A_SENT then
      ack := A_FREE;
    end;
  else
    ack := A_FREE;
  end;
  if entry = E_OUT then
    entry := E_OWED;
  end;
  return_beat := 0;
  for k: Lane do
    mute[k] := false;
  end;
end;

-- START
startstate
begin
  phase := P_WAIT;
  sync_number := 0;
  for k: Lane do
    discarding[k] := false;
    acknowledge[k] := false;
    lane_reset[k] := false;
    held[k] := false;
    mute[k] := false;
    write_reset[k] := true;
    LaneClear(k);
  end;
  entry := E_FREE;
  return_beat := 0;
  undefine entry_floor;
  ack := A_FREE;
  store_queued := false;
  undefine store_version;
  framing := false;
  undefine frame_version;
  newest_store := 0;
  newest_framed := 0;
  tx.count := 0;
  undefine tx.beats;
  memory := 0;
  store_open := false;
  undefine open_version;
  write_pending := false;
  undefine write_version;
  read_pending := 0;
  returning := false;
  undefine return_version;
  echo_owed := 0;
end;

-- CORE RESET
-- The framer stops where it is, so a store can be cut between its header and its data.
rule "core reset"
  true
==>
begin
  phase := P_WAIT;
  sync_number := 0;
  for k: Lane do
    discarding[k] := false;
    acknowledge[k] := false;
    held[k] := false;
    mute[k] := false;
    write_reset[k] := true;
    LaneClear(k);
  end;
  entry := E_FREE;
  return_beat := 0;
  undefine entry_floor;
  ack := A_FREE;
  store_queued := false;
  undefine store_version;
  framing := false;
  undefine frame_version;
  newest_store := newest_framed;
end;

ruleset k: Lane do
  rule "lane write side leaves core reset"
    write_reset[k]
  ==>
  begin
    write_reset[k] := false;
  end;
end;

-- LANE RESETS
ruleset k: Lane do
  rule "lane reset asserted"
    !lane_reset[k]
  ==>
  begin
    lane_reset[k] := true;
    if LANE_HANDSHAKE = 2 then
      held[k] := true;
    end;
    if LANE_HANDSHAKE = 0 then
      mute[k] := true;
    end;
  end;

  rule "lane reset released"
    lane_reset[k]
  ==>
  begin
    lane_reset[k] := false;
  end;

  rule "lane drops held"
    LANE_HANDSHAKE = 2 & held[k] & acknowledge[k] & !lane_reset[k]
  ==>
  begin
    held[k] := false;
  end;

  rule "core sees held"
    LANE_HANDSHAKE = 2 & held[k] & !acknowledge[k] & phase != P_WAIT
  ==>
  begin
    phase := P_DOWN;
    LaneClear(k);
    acknowledge[k] := true;
  end;

  rule "core drops acknowledge"
    acknowledge[k] & !held[k]
  ==>
  begin
    acknowledge[k] := false;
  end;

  -- Without the handshake the core samples the reset status, and a short pulse falls between samples.
  rule "core sees lane reset"
    LANE_HANDSHAKE != 2 & lane_reset[k] & (phase = P_SYNC | phase = P_UP)
  ==>
  begin
    phase := P_DOWN;
    LaneClear(k);
  end;
end;

-- LINK STATE
function FrameStoreQuiet(): boolean;
begin
  return tx.count = 0 & read_pending = 0 & !write_pending & !returning & echo_owed = 0;
end;

-- The SYNC number restarts at 1, so an echo of a SYNC sent before the reset could end the new discard.
rule "core ready after reset"
  phase = P_WAIT & forall k: Lane do !write_reset[k] endforall
  & (!RESET_QUIET | FrameStoreQuiet())
==>
begin
  phase := P_DOWN;
end;

rule "send SYNC"
  phase = P_DOWN & !framing & tx.count < TX_DEPTH
  & forall k: Lane do !lane_reset[k] & !held[k] & !acknowledge[k] endforall
==>
begin
  for k: Lane do
    LaneClear(k);
    discarding[k] := true;
  end;
  sync_number := NextNumber(sync_number);
  TxPush(TX_SYNC, sync_number);
  phase := P_SYNC;
end;

ruleset k: Lane do
  rule "drop beat while down"
    DISCARD_WHILE_DOWN & (phase = P_DOWN | phase = P_WAIT) & lane[k].count > 0
  ==>
  begin
    LanePop(k);
  end;

  rule "discard up to echo"
    phase = P_SYNC & discarding[k] & lane[k].count > 0
  ==>
  var
    beat: RxBeat;
  begin
    beat := lane[k].beats[0];
    LanePop(k);
    if beat.kind = RX_ECHO & beat.value = sync_number then
      discarding[k] := false;
      if forall j: Lane do !discarding[j] endforall then
        LinkUp();
      end;
    end;
  end;
end;

-- MERGE
rule "merge beat"
  phase = P_UP & forall k: Lane do lane[k].count > 0 endforall
==>
var
  beat: RxBeat;
begin
  beat := lane[0].beats[0];
  for k: Lane do
    if lane[k].beats[0].kind != beat.kind | lane[k].beats[0].value != beat.value then
      error "lanes merged out of step";
    end;
    LanePop(k);
  end;

  switch beat.kind
  case RX_RETURN0:
    if entry != E_OUT | return_beat != 0 then
      error "return beat 0 for no outstanding read";
    end;
    return_beat := 1;
  case RX_RETURN1:
    if entry != E_OUT | return_beat != 1 then
      error "return beat 1 out of order";
    end;
    if beat.value < entry_floor then
      error "refill returned samples older than a store before its read";
    end;
    entry := E_FREE;
    return_beat := 0;
    undefine entry_floor;
  case RX_ACK:
    if ack != A_SENT then
      error "acknowledgment for no store in flight";
    end;
    ack := A_FREE;
  case RX_ECHO:
    error "echo on a link that is up";
  end;
end;

-- TRAFFIC
rule "gather misses"
  entry = E_FREE & phase != P_WAIT
==>
begin
  entry := E_OWED;
end;

rule "recon block stored"
  !store_queued & newest_store < VERSIONS & phase != P_WAIT
  & (!ACK_AT_QUEUE | ack = A_FREE)
==>
begin
  newest_store := newest_store + 1;
  store_queued := true;
  store_version := newest_store;
  if ACK_AT_QUEUE then
    ack := A_QUEUED;
  end;
end;

rule "send tile read"
  ReadReady() & tx.count < TX_DEPTH
==>
begin
  TxPush(TX_READ, 0);
  entry := E_OUT;
  return_beat := 0;
  entry_floor := newest_store;
end;

rule "send store header"
  phase = P_UP & store_queued & !framing & tx.count < TX_DEPTH & !ReadReady()
  & (ACK_AT_QUEUE | ack = A_FREE)
==>
begin
  TxPush(TX_HEADER, store_version);
  framing := true;
  frame_version := store_version;
  store_queued := false;
  undefine store_version;
  ack := A_SENT;
end;

-- A message in progress is finished even when the link goes down.
rule "send store data"
  framing & tx.count < TX_DEPTH
==>
begin
  TxPush(TX_DATA, frame_version);
  framing := false;
  newest_framed := frame_version;
  undefine frame_version;
end;

-- FRAME STORE
rule "frame store takes a beat"
  tx.count > 0 & echo_owed = 0
==>
var
  beat: TxBeat;
begin
  beat := tx.beats[0];
  TxPop();
  switch beat.kind
  case TX_READ:
    if store_open then
      error "tile read inside a store";
    end;
    read_pending := read_pending + 1;
  case TX_HEADER:
    store_open := true;
    open_version := beat.value;
  case TX_DATA:
    if !store_open then
      error "store data without a header";
    end;
    if write_pending then
      error "second write before the first is acknowledged";
    end;
    store_open := false;
    undefine open_version;
    write_pending := true;
    write_version := beat.value;
  case TX_SYNC:
    store_open := false;
    undefine open_version;
    echo_owed := beat.value;
  end;
end;

rule "frame store writes and acknowledges"
  write_pending & !returning & LanesHaveRoom()
==>
begin
  memory := write_version;
  write_pending := false;
  undefine write_version;
  Stripe(RX_ACK, 0);
end;

-- The frame store may answer a read ahead of a write that it has not yet made.
rule "frame store returns beat 0"
  read_pending > 0 & !returning & LanesHaveRoom()
==>
begin
  read_pending := read_pending - 1;
  returning := true;
  return_version := memory;
  Stripe(RX_RETURN0, memory);
end;

rule "frame store returns beat 1"
  returning & LanesHaveRoom()
==>
begin
  Stripe(RX_RETURN1, return_version);
  returning := false;
  undefine return_version;
end;

rule "frame store echoes"
  echo_owed != 0 & read_pending = 0 & !write_pending & !returning & LanesHaveRoom()
==>
begin
  Stripe(RX_ECHO, echo_owed);
  echo_owed := 0;
end;

-- PROPERTIES
liveness "link comes up" phase = P_UP;

liveness "refill completes" entry = E_FREE;
