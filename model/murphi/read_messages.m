-- ============================================================================
-- read_messages.m
-- Read path request, grant, AR and R beat model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PORT_COUNT      : 2;
  BUFFER_BEATS    : 4;
  BURST_BEATS     : 2;
  MAX_OUTSTANDING : 2;
  FRAME_BURSTS    : 3;
  AR_QUEUE_DEPTH  : 2;
  EARLY_RESTARTS  : 2;

-- ----------------------------------------------------------------------------
-- Rule variants
-- ----------------------------------------------------------------------------

-- The settled rules are RESTART_FLUSH true and READ_DURING_FLUSH false. The
-- other settings give the counterexamples.
  RESTART_FLUSH     : true;
  READ_DURING_FLUSH : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  PortId      : 0..PORT_COUNT-1;
  Slot        : 0..BUFFER_BEATS-1;
  BeatCount   : 0..BUFFER_BEATS;
  BeatIndex   : 0..BURST_BEATS-1;
  BurstSeq    : 0..FRAME_BURSTS-1;
  BurstCount  : 0..FRAME_BURSTS;
  Outstanding : 0..MAX_OUTSTANDING;
  QueueIndex  : 0..AR_QUEUE_DEPTH-1;
  QueueCount  : 0..AR_QUEUE_DEPTH;
  RestartCount : 0..EARLY_RESTARTS;

  -- A tag marked old belongs to a frame abandoned by a frame start.
  Tag : record
    seq : BurstSeq;
    old : boolean;
  end;

  ArRequest : record
    id  : PortId;
    tag : Tag;
  end;

  Beat : record
    id    : PortId;
    tag   : Tag;
    index : BeatIndex;
  end;

  SlotState : enum { SLOT_FREE, SLOT_RESERVED, SLOT_FULL };

  BufferSlot : record
    state : SlotState;
    seq   : BurstSeq;
    index : BeatIndex;
    old   : boolean;
  end;

  ReadPort : record
    requested    : BurstCount;
    flushing     : boolean;
    write_ptr    : Slot;
    read_ptr     : Slot;
    stored       : BeatCount;
    reserved     : BeatCount;
    outstanding  : Outstanding;
    expect_seq   : BurstCount;
    expect_index : BeatIndex;
    slots        : array [Slot] of BufferSlot;
  end;

  FabricQueue : record
    bursts     : array [0..MAX_OUTSTANDING-1] of Tag;
    count      : Outstanding;
    next_index : BeatIndex;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  ports          : array [PortId] of ReadPort;
  ar_queue       : array [QueueIndex] of ArRequest;
  ar_queue_count : QueueCount;
  ar_out         : ArRequest;
  ar_out_valid   : boolean;
  fabric         : array [PortId] of FabricQueue;
  restarts       : RestartCount;

-- ----------------------------------------------------------------------------
-- Port helpers
-- ----------------------------------------------------------------------------

function FreeBeats(p : PortId) : BeatCount;
begin
  return BUFFER_BEATS - ports[p].stored - ports[p].reserved;
end;

function Requesting(p : PortId) : boolean;
begin
  return !ports[p].flushing
       & ports[p].requested < FRAME_BURSTS
       & FreeBeats(p) >= BURST_BEATS
       & ports[p].outstanding < MAX_OUTSTANDING;
end;

function FrameDone(p : PortId) : boolean;
begin
  return !ports[p].flushing
       & ports[p].requested = FRAME_BURSTS
       & ports[p].expect_seq = FRAME_BURSTS;
end;

function AllFramesDone() : boolean;
begin
  return forall p : PortId do FrameDone(p) end;
end;

procedure EmptyBuffer(p : PortId);
begin
  ports[p].write_ptr := 0;
  ports[p].read_ptr  := 0;
  ports[p].stored    := 0;
  ports[p].reserved  := 0;
  for s : Slot do
    ports[p].slots[s].state := SLOT_FREE;
    undefine ports[p].slots[s].seq;
    undefine ports[p].slots[s].index;
    undefine ports[p].slots[s].old;
  end;
end;

procedure ResetPort(p : PortId);
begin
  ports[p].requested    := 0;
  ports[p].flushing     := false;
  ports[p].outstanding  := 0;
  ports[p].expect_seq   := 0;
  ports[p].expect_index := 0;
  EmptyBuffer(p);
end;

-- Marks the places of the new burst so that every write can be checked
-- against the burst that owns its place.
procedure Reserve(p : PortId);
var
  slot : Slot;
begin
  slot := (ports[p].write_ptr + ports[p].reserved) % BUFFER_BEATS;
  for index : BeatIndex do
    assert ports[p].slots[slot].state = SLOT_FREE
      "reservation over an occupied place";
    ports[p].slots[slot].state := SLOT_RESERVED;
    ports[p].slots[slot].seq   := ports[p].requested;
    ports[p].slots[slot].index := index;
    ports[p].slots[slot].old   := false;
    slot := (slot + 1) % BUFFER_BEATS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write stage
-- ----------------------------------------------------------------------------

procedure WriteStage(beat : Beat);
var
  p    : PortId;
  slot : Slot;
begin
  p := beat.id;
  if ports[p].outstanding = 0 then
    error "R beat for a port with nothing outstanding";
  end;

  if !ports[p].flushing then
    slot := ports[p].write_ptr;
    assert !beat.tag.old "beat of an abandoned frame written";
    assert ports[p].reserved > 0 "R beat without a reservation";
    assert ports[p].slots[slot].state = SLOT_RESERVED
      "beat written outside a reservation";
    assert ports[p].slots[slot].seq = beat.tag.seq
         & ports[p].slots[slot].index = beat.index
      "beat written into another burst's place";
    assert ports[p].stored < BUFFER_BEATS "stored count past capacity";

    ports[p].slots[slot].state := SLOT_FULL;
    ports[p].write_ptr := (slot + 1) % BUFFER_BEATS;
    ports[p].stored    := ports[p].stored + 1;
    ports[p].reserved  := ports[p].reserved - 1;
  end;

  if beat.index = BURST_BEATS - 1 then
    ports[p].outstanding := ports[p].outstanding - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for p : PortId do
    ResetPort(p);
    fabric[p].count := 0;
    fabric[p].next_index := 0;
    undefine fabric[p].bursts;
  end;
  undefine ar_queue;
  ar_queue_count := 0;
  undefine ar_out;
  ar_out_valid := false;
  restarts := 0;
end;

-- ----------------------------------------------------------------------------
-- Request and grant
-- ----------------------------------------------------------------------------

-- Ranking by credit does not affect ordering, so any requesting port may win.
ruleset p : PortId do
  rule "grant"
    Requesting(p) & ar_queue_count < AR_QUEUE_DEPTH
  ==>
  begin
    Reserve(p);
    ports[p].reserved    := ports[p].reserved + BURST_BEATS;
    ports[p].outstanding := ports[p].outstanding + 1;

    ar_queue[ar_queue_count].id      := p;
    ar_queue[ar_queue_count].tag.seq := ports[p].requested;
    ar_queue[ar_queue_count].tag.old := false;
    ar_queue_count := ar_queue_count + 1;

    ports[p].requested := ports[p].requested + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- AR channel
-- ----------------------------------------------------------------------------

rule "AR queue to output register"
  ar_queue_count > 0 & !ar_out_valid
==>
begin
  ar_out := ar_queue[0];
  ar_out_valid := true;
  for i : QueueIndex do
    if i < AR_QUEUE_DEPTH - 1 then
      ar_queue[i] := ar_queue[i + 1];
    end;
  end;
  undefine ar_queue[AR_QUEUE_DEPTH - 1];
  ar_queue_count := ar_queue_count - 1;
end;

rule "fabric takes AR"
  ar_out_valid
==>
var
  id : PortId;
begin
  id := ar_out.id;
  if fabric[id].count = MAX_OUTSTANDING then
    error "AR beyond the outstanding limit";
  end;
  fabric[id].bursts[fabric[id].count] := ar_out.tag;
  fabric[id].count := fabric[id].count + 1;
  undefine ar_out;
  ar_out_valid := false;
end;

-- ----------------------------------------------------------------------------
-- R channel
-- ----------------------------------------------------------------------------

ruleset id : PortId do
  rule "fabric returns beat"
    fabric[id].count > 0
  ==>
  var
    beat : Beat;
  begin
    beat.id    := id;
    beat.tag   := fabric[id].bursts[0];
    beat.index := fabric[id].next_index;
    WriteStage(beat);

    if beat.index = BURST_BEATS - 1 then
      for i : 0..MAX_OUTSTANDING-2 do
        fabric[id].bursts[i] := fabric[id].bursts[i + 1];
      end;
      fabric[id].count := fabric[id].count - 1;
      undefine fabric[id].bursts[fabric[id].count];
      fabric[id].next_index := 0;
    else
      fabric[id].next_index := beat.index + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Unpacker
-- ----------------------------------------------------------------------------

ruleset p : PortId do
  rule "unpacker reads"
    ports[p].stored > 0 & (!ports[p].flushing | READ_DURING_FLUSH)
  ==>
  var
    slot : Slot;
  begin
    slot := ports[p].read_ptr;
    assert ports[p].slots[slot].state = SLOT_FULL "read of an empty place";
    assert !ports[p].slots[slot].old "beat of an abandoned frame read";
    assert ports[p].expect_seq < FRAME_BURSTS "read past the end of the frame";
    assert ports[p].slots[slot].seq = ports[p].expect_seq
         & ports[p].slots[slot].index = ports[p].expect_index
      "beat read out of order";

    ports[p].slots[slot].state := SLOT_FREE;
    undefine ports[p].slots[slot].seq;
    undefine ports[p].slots[slot].index;
    undefine ports[p].slots[slot].old;
    ports[p].read_ptr := (slot + 1) % BUFFER_BEATS;
    ports[p].stored   := ports[p].stored - 1;

    if ports[p].expect_index = BURST_BEATS - 1 then
      ports[p].expect_index := 0;
      ports[p].expect_seq   := ports[p].expect_seq + 1;
    else
      ports[p].expect_index := ports[p].expect_index + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Frame start and flush
-- ----------------------------------------------------------------------------

-- A frame start may come at any time, for example after a reset of clk_pix
-- alone. Early ones are counted so that a stuck port still shows as deadlock.
rule "frame start"
  restarts < EARLY_RESTARTS | AllFramesDone()
==>
begin
  if !AllFramesDone() then
    restarts := restarts + 1;
  end;

  for i : QueueIndex do
    if i < ar_queue_count then
      ar_queue[i].tag.old := true;
    end;
  end;
  if ar_out_valid then
    ar_out.tag.old := true;
  end;

  for p : PortId do
    for i : 0..MAX_OUTSTANDING-1 do
      if i < fabric[p].count then
        fabric[p].bursts[i].old := true;
      end;
    end;
    for s : Slot do
      if ports[p].slots[s].state != SLOT_FREE then
        ports[p].slots[s].old := true;
      end;
    end;

    ports[p].requested    := 0;
    ports[p].expect_seq   := 0;
    ports[p].expect_index := 0;
    if RESTART_FLUSH then
      ports[p].flushing := true;
    else
      EmptyBuffer(p);
    end;
  end;
end;

ruleset p : PortId do
  rule "flush done"
    ports[p].flushing & ports[p].outstanding = 0
  ==>
  begin
    EmptyBuffer(p);
    ports[p].flushing := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function SlotsIn(p : PortId; state : SlotState) : BeatCount;
var
  count : BeatCount;
begin
  count := 0;
  for s : Slot do
    if ports[p].slots[s].state = state then
      count := count + 1;
    end;
  end;
  return count;
end;

function BurstsInFlight(p : PortId) : 0..AR_QUEUE_DEPTH+1+MAX_OUTSTANDING;
var
  count : 0..AR_QUEUE_DEPTH+1+MAX_OUTSTANDING;
begin
  count := fabric[p].count;
  if ar_out_valid then
    if ar_out.id = p then
      count := count + 1;
    end;
  end;
  for i : QueueIndex do
    if i < ar_queue_count then
      if ar_queue[i].id = p then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Beats stored and places reserved follow the read pointer in frame order.
function LayoutHolds(p : PortId) : boolean;
var
  slot : Slot;
begin
  for k : 0..BUFFER_BEATS-1 do
    slot := (ports[p].read_ptr + k) % BUFFER_BEATS;
    if k < ports[p].stored then
      if ports[p].slots[slot].state != SLOT_FULL then
        return false;
      end;
    elsif k < ports[p].stored + ports[p].reserved then
      if ports[p].slots[slot].state != SLOT_RESERVED then
        return false;
      end;
    elsif ports[p].slots[slot].state != SLOT_FREE then
      return false;
    end;
    if !ports[p].flushing & ports[p].slots[slot].state != SLOT_FREE then
      if ports[p].slots[slot].seq * BURST_BEATS + ports[p].slots[slot].index
         != ports[p].expect_seq * BURST_BEATS + ports[p].expect_index + k then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "place counts match the buffer"
  forall p : PortId do
    ports[p].stored + ports[p].reserved <= BUFFER_BEATS
    & ports[p].write_ptr = (ports[p].read_ptr + ports[p].stored) % BUFFER_BEATS
    & ports[p].stored = SlotsIn(p, SLOT_FULL)
    & ports[p].reserved = SlotsIn(p, SLOT_RESERVED)
  end;

invariant "buffer holds its frame in order"
  forall p : PortId do
    LayoutHolds(p)
  end;

invariant "outstanding matches bursts in flight"
  forall p : PortId do
    ports[p].outstanding = BurstsInFlight(p)
  end;

liveness "every frame can complete"
  AllFramesDone();
