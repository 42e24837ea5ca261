-- ============================================================================
-- read_pipeline.m
-- Cycle model of the R skid and buffer writes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Rule variants
-- ----------------------------------------------------------------------------

type
  RreadyRule : enum {
    RREADY_SKID_NOT_FULL,
    RREADY_SKID_EMPTY,
    RREADY_SKID_AND_INPUT,
    RREADY_SKID_AND_READY
  };

-- The settled rules are RREADY_SKID_AND_READY, RESTART_FLUSH true,
-- READ_DURING_FLUSH false and RLAST_AT_PINS false. The other settings give
-- the counterexamples.
const
  RREADY_RULE       : RREADY_SKID_AND_READY;
  RESTART_FLUSH     : true;
  READ_DURING_FLUSH : false;
  RLAST_AT_PINS     : false;

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

  PORT_COUNT      : 2;
  BUFFER_BEATS    : 4;
  BURST_BEATS     : 2;
  MAX_OUTSTANDING : 2;
  FRAME_BURSTS    : 3;
  AR_QUEUE_DEPTH  : 2;
  SKID_DEPTH      : 2;
  EARLY_RESTARTS  : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  PortId       : 0..PORT_COUNT-1;
  PortChoice   : 0..PORT_COUNT;
  ReadMask     : 0..(1 << PORT_COUNT) - 1;
  Slot         : 0..BUFFER_BEATS-1;
  BeatCount    : 0..BUFFER_BEATS;
  BeatIndex    : 0..BURST_BEATS-1;
  BurstSeq     : 0..FRAME_BURSTS-1;
  BurstCount   : 0..FRAME_BURSTS;
  Outstanding  : 0..MAX_OUTSTANDING;
  QueueIndex   : 0..AR_QUEUE_DEPTH-1;
  QueueCount   : 0..AR_QUEUE_DEPTH;
  SkidIndex    : 0..SKID_DEPTH-1;
  SkidCount    : 0..SKID_DEPTH;
  RestartCount : 0..EARLY_RESTARTS;
  FlightCount  : 0..AR_QUEUE_DEPTH+1+MAX_OUTSTANDING+SKID_DEPTH+1;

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
-- Registers
-- ----------------------------------------------------------------------------

var
  ports          : array [PortId] of ReadPort;
  ar_queue       : array [QueueIndex] of ArRequest;
  ar_queue_count : QueueCount;
  ar_out         : ArRequest;
  ar_out_valid   : boolean;
  r_ready        : boolean;
  r_in           : Beat;
  r_in_valid     : boolean;
  skid           : array [SkidIndex] of Beat;
  skid_count     : SkidCount;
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

function CanRead(p : PortId) : boolean;
begin
  return ports[p].stored > 0 & (!ports[p].flushing | READ_DURING_FLUSH);
end;

function Reads(mask : ReadMask; p : PortId) : boolean;
begin
  return (mask >> p) % 2 = 1;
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

function IsLast(beat : Beat) : boolean;
begin
  return beat.index = BURST_BEATS - 1;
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

procedure RetireLast(p : PortId);
begin
  if ports[p].outstanding = 0 then
    error "RLAST for a port with nothing outstanding";
  end;
  ports[p].outstanding := ports[p].outstanding - 1;
end;

-- ----------------------------------------------------------------------------
-- Buffer accesses
-- ----------------------------------------------------------------------------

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
  ports[p].reserved := ports[p].reserved + BURST_BEATS;
end;

procedure WriteBeat(beat : Beat);
var
  p    : PortId;
  slot : Slot;
begin
  p    := beat.id;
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

procedure ReadBeat(p : PortId);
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

-- ----------------------------------------------------------------------------
-- RREADY
-- ----------------------------------------------------------------------------

function NextRready(skid_next : SkidCount; in_next : boolean) : boolean;
begin
  switch RREADY_RULE
  case RREADY_SKID_NOT_FULL:
    return skid_next < SKID_DEPTH;
  case RREADY_SKID_EMPTY:
    return skid_next = 0;
  case RREADY_SKID_AND_INPUT:
    return skid_next + (in_next ? 1 : 0) <= 1;
  case RREADY_SKID_AND_READY:
    -- RREADY high this cycle is counted as a beat in the input register,
    -- which keeps RVALID out of the RREADY flop's input cone.
    return skid_next + (r_ready ? 1 : 0) <= 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for p : PortId do
    ResetPort(p);
    fabric[p].count      := 0;
    fabric[p].next_index := 0;
    undefine fabric[p].bursts;
  end;
  undefine ar_queue;
  ar_queue_count := 0;
  undefine ar_out;
  ar_out_valid := false;
  r_ready      := false;
  undefine r_in;
  r_in_valid   := false;
  undefine skid;
  skid_count   := 0;
  restarts     := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- Each rule is one clk_core cycle with one choice of the inputs: the winner
-- among requesting ports, ARREADY, the ID of the beat offered on R (PORT_COUNT
-- for none), the unpackers that read, and a frame start. Choices that cannot
-- change the outcome are fixed to one value so that each cycle is listed once.
ruleset grant_to : PortId;
        ar_ready : boolean;
        r_from : PortChoice;
        read_mask : ReadMask;
        frame_start : boolean do
  rule "clock"
    (exists p : PortId do Requesting(p) end
       ? Requesting(grant_to) : grant_to = 0)
    & (ar_ready -> ar_out_valid)
    & (r_from = PORT_COUNT | (r_ready & fabric[r_from].count > 0))
    & (forall p : PortId do Reads(read_mask, p) -> CanRead(p) end)
    & (frame_start -> (restarts < EARLY_RESTARTS | AllFramesDone()))
  ==>
  var
    granted    : boolean;
    ar_taken   : boolean;
    flush_done : array [PortId] of boolean;
    pin_beat   : Beat;
    has_beat   : boolean;
    from_skid  : boolean;
    beat       : Beat;
    taken      : boolean;
    done       : boolean;
  begin

    -- Decisions from this cycle's registers
    granted  := Requesting(grant_to) & ar_queue_count < AR_QUEUE_DEPTH;
    ar_taken := ar_ready;
    for p : PortId do
      flush_done[p] := ports[p].flushing & ports[p].outstanding = 0;
    end;

    -- Unpacker reads
    for p : PortId do
      if Reads(read_mask, p) then
        ReadBeat(p);
      end;
    end;

    -- Write stage
    from_skid := skid_count > 0;
    has_beat  := from_skid | r_in_valid;
    taken     := false;
    if from_skid then
      beat := skid[0];
    elsif r_in_valid then
      beat := r_in;
    end;
    if has_beat then
      if ports[beat.id].flushing then
        taken := true;
      elsif !Reads(read_mask, beat.id) then
        WriteBeat(beat);
        taken := true;
      end;
      if taken & IsLast(beat) & !RLAST_AT_PINS then
        RetireLast(beat.id);
      end;
    end;

    -- Skid
    if from_skid & taken then
      for i : SkidIndex do
        if i < SKID_DEPTH - 1 then
          skid[i] := skid[i + 1];
        end;
      end;
      undefine skid[SKID_DEPTH - 1];
      skid_count := skid_count - 1;
    end;
    if r_in_valid & (from_skid | !taken) then
      if skid_count = SKID_DEPTH then
        error "R skid overflow";
      end;
      skid[skid_count] := r_in;
      skid_count := skid_count + 1;
    end;

    -- Grant
    if granted then
      Reserve(grant_to);
      ports[grant_to].outstanding := ports[grant_to].outstanding + 1;
    end;

    -- AR queue and output register
    if ar_taken then
      if fabric[ar_out.id].count = MAX_OUTSTANDING then
        error "AR beyond the outstanding limit";
      end;
      fabric[ar_out.id].bursts[fabric[ar_out.id].count] := ar_out.tag;
      fabric[ar_out.id].count := fabric[ar_out.id].count + 1;
    end;
    if (!ar_out_valid | ar_taken) & ar_queue_count > 0 then
      ar_out       := ar_queue[0];
      ar_out_valid := true;
      for i : QueueIndex do
        if i < AR_QUEUE_DEPTH - 1 then
          ar_queue[i] := ar_queue[i + 1];
        end;
      end;
      undefine ar_queue[AR_QUEUE_DEPTH - 1];
      ar_queue_count := ar_queue_count - 1;
    elsif ar_taken then
      undefine ar_out;
      ar_out_valid := false;
    end;
    if granted then
      ar_queue[ar_queue_count].id      := grant_to;
      ar_queue[ar_queue_count].tag.seq := ports[grant_to].requested;
      ar_queue[ar_queue_count].tag.old := false;
      ar_queue_count := ar_queue_count + 1;
      ports[grant_to].requested := ports[grant_to].requested + 1;
    end;

    -- R pins and input register
    has_beat := false;
    if r_from != PORT_COUNT then
      has_beat       := true;
      pin_beat.id    := r_from;
      pin_beat.tag   := fabric[r_from].bursts[0];
      pin_beat.index := fabric[r_from].next_index;
      done           := IsLast(pin_beat);
      if done then
        for i : 0..MAX_OUTSTANDING-2 do
          fabric[r_from].bursts[i] := fabric[r_from].bursts[i + 1];
        end;
        fabric[r_from].count := fabric[r_from].count - 1;
        undefine fabric[r_from].bursts[fabric[r_from].count];
        fabric[r_from].next_index := 0;
        if RLAST_AT_PINS then
          RetireLast(r_from);
        end;
      else
        fabric[r_from].next_index := pin_beat.index + 1;
      end;
    end;
    if has_beat then
      r_in       := pin_beat;
      r_in_valid := true;
    else
      undefine r_in;
      r_in_valid := false;
    end;

    r_ready := NextRready(skid_count, r_in_valid);

    -- Flush end
    for p : PortId do
      if flush_done[p] then
        EmptyBuffer(p);
        ports[p].flushing := false;
      end;
    end;

    -- Frame start
    if frame_start then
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
      if r_in_valid then
        r_in.tag.old := true;
      end;
      for i : SkidIndex do
        if i < skid_count then
          skid[i].tag.old := true;
        end;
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

-- Bursts counted by outstanding: requests not yet returned, and bursts whose
-- last beat waits in the R input register or the skid.
function BurstsInFlight(p : PortId) : FlightCount;
var
  count : FlightCount;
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
  if !RLAST_AT_PINS then
    if r_in_valid then
      if r_in.id = p & IsLast(r_in) then
        count := count + 1;
      end;
    end;
    for i : SkidIndex do
      if i < skid_count then
        if skid[i].id = p & IsLast(skid[i]) then
          count := count + 1;
        end;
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
