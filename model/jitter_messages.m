-- Jitter-buffer ordering, message model

const
  SLOTS: 4;
  FRAMES: 8;
  SEQS: 8;
  MARGIN: 2;
  DEPTH: 2;
  FPP_MAX: 2;
  NET_AGE: 2;
  TAKES_MAX: 2;

  -- Parts of the model in this run
  NETWORK_CORRUPTS: true;
  PW_CHANGES: false;
  PORT_CHANGES: false;

  -- A write request at a port that is down is an error, or else it waits
  DOWN_PORT_REFUSES_WRITES: true;

  -- Rule changes
  LOCK_AT_COMMIT: true;
  DISABLE_MARKS_PACKET: true;
  PORT_DOWN_CLEARS_ARRIVALS: true;
  PORT_DOWN_UNLOCKS: true;
  PORT_DOWN_MARKS_PACKET: true;
  HEADER_NEEDS_PORT: true;
  CHECK_BEFORE_WRITE: true;

-- Every frame number is kept relative to play_frame, which is therefore 0,
-- and every sequence number relative to the far end's next one, which is
-- therefore 0 too. States that differ only by such a shift are one state.

type
  PW: 0..1;
  Slot: 0..SLOTS-1;
  Frame: 0..FRAMES-1;
  Seq: 0..SEQS-1;
  Fpp: 1..FPP_MAX;
  Count: 0..FPP_MAX;
  Age: 1..NET_AGE;
  Distance: -(FRAMES/2)..(FRAMES/2-1);

  Packet: record
    label: PW;
    seq: Seq;
    owner: PW;
    sent: Seq;
    good: boolean;
  end;

  -- one timeslot byte, as the far end sent it and as it was written
  Byte: record
    owner: PW;
    far: Frame;
    frame: Frame;
    good: boolean;
  end;

  -- base stands for frame_ref - seq_ref * fpp, so frame(seq) = base + seq * fpp
  Context: record
    enabled: boolean;
    fpp: Fpp;
    locked: boolean;
    base: Frame;
    arrived: array[Slot] of boolean;
    lock_good: boolean;
  end;

  Corruption: enum { INTACT, BAD_PAYLOAD, BAD_LABEL, BAD_SEQUENCE };

  PortState: enum { PROVISIONED, DRAINING, DOWN };

  Line: record
    busy: boolean;
    taken: array[PW] of boolean;
    ordered: array[PW] of boolean;
  end;

  WriteRequest: record
    slot: Slot;
    lane: PW;
    data: Byte;
  end;

  DepacketizerState: enum { IDLE, PAYLOAD, WRITING, CHECKING };

  Depacketizer: record
    state: DepacketizerState;
    packet: Packet;
    pw: PW;
    first: Frame;
    written: Count;
    marked: boolean;
    locked_here: boolean;
    takes: 0..TAKES_MAX;
  end;

var
  context: array[PW] of Context;
  port_state: PortState;
  stays_down: boolean;
  line: Line;
  buffer: array[Slot] of array[PW] of Byte;
  unplayed: array[Slot] of array[PW] of boolean;
  request: WriteRequest;
  depacketizer: Depacketizer;

-- Frame arithmetic

function distance(f: Frame): Distance;
begin
  if f >= FRAMES / 2 then
    return f - FRAMES;
  endif;
  return f;
end;

function add_frames(a: Frame; n: 0..FRAMES*FPP_MAX): Frame;
begin
  return (a + n) % FRAMES;
end;

function slot_of(f: Frame): Slot;
begin
  return f % SLOTS;
end;

function seq_frame(pw: PW; seq: Seq): Frame;
begin
  return (context[pw].base + seq * context[pw].fpp) % FRAMES;
end;

function back(f: Frame; n: 0..FRAMES-1): Frame;
begin
  return (f + FRAMES - n) % FRAMES;
end;

-- Advance play_frame by n, renumbering every frame and slot
procedure shift_frames(n: Frame);
  var
    arrived: array[Slot] of boolean;
    bytes: array[Slot] of array[PW] of Byte;
    pending: array[Slot] of array[PW] of boolean;
begin
  for pw: PW do
    if context[pw].locked then
      context[pw].base := back(context[pw].base, n);
    endif;
    for s: Slot do
      arrived[s] := context[pw].arrived[(s + n) % SLOTS];
    endfor;
    context[pw].arrived := arrived;
  endfor;

  for s: Slot do
    bytes[s] := buffer[(s + n) % SLOTS];
    pending[s] := unplayed[(s + n) % SLOTS];
  endfor;
  for s: Slot do
    for pw: PW do
      if !isundefined(bytes[s][pw].frame) then
        bytes[s][pw].frame := back(bytes[s][pw].frame, n);
      endif;
    endfor;
  endfor;
  buffer := bytes;
  unplayed := pending;

  if !isundefined(request.slot) then
    request.slot := (request.slot + SLOTS - n % SLOTS) % SLOTS;
    request.data.frame := back(request.data.frame, n);
  endif;
  if depacketizer.state != IDLE then
    depacketizer.first := back(depacketizer.first, n);
  endif;
end;

-- Advance the far end of a pseudowire by one sequence number
procedure shift_seqs(pw: PW);
  var fpp: Fpp;
begin
  fpp := context[pw].fpp;
  if context[pw].locked then
    context[pw].base := add_frames(context[pw].base, fpp);
  endif;

  if depacketizer.state != IDLE then
    if depacketizer.packet.label = pw then
      depacketizer.packet.seq := (depacketizer.packet.seq + SEQS - 1) % SEQS;
    endif;
    if depacketizer.packet.owner = pw then
      depacketizer.packet.sent := (depacketizer.packet.sent + SEQS - 1) % SEQS;
    endif;
  endif;

  for s: Slot do
    for lane: PW do
      if !isundefined(buffer[s][lane].owner) then
        if buffer[s][lane].owner = pw then
          buffer[s][lane].far := back(buffer[s][lane].far, fpp);
        endif;
      endif;
    endfor;
  endfor;
  if !isundefined(request.slot) then
    if request.data.owner = pw then
      request.data.far := back(request.data.far, fpp);
    endif;
  endif;
end;

-- Context updates

procedure unlock(pw: PW);
begin
  context[pw].locked := false;
  undefine context[pw].base;
  undefine context[pw].lock_good;
end;

function playing(s: Slot; pw: PW): boolean;
begin
  return line.busy & line.taken[pw] & s = 0;
end;

-- Drop the bytes of a lane that can never be played, to keep the state
-- space small. An in-flight packet keeps its own lanes until it ends.
procedure forget_lane(s: Slot; pw: PW);
begin
  if !context[pw].arrived[s] & !unplayed[s][pw] & !playing(s, pw) then
    undefine buffer[s][pw];
  endif;
end;

procedure clear_arrivals(pw: PW);
begin
  if line.busy then
    line.ordered[pw] := false;
  endif;
  for s: Slot do
    context[pw].arrived[s] := false;
    if !playing(s, pw) then
      unplayed[s][pw] := false;
    endif;
    if depacketizer.state = IDLE | depacketizer.pw != pw then
      forget_lane(s, pw);
    endif;
  endfor;
end;

procedure reset_pw(pw: PW);
begin
  clear_arrivals(pw);
  unlock(pw);
end;

procedure end_packet();
  var pw: PW;
begin
  pw := depacketizer.pw;
  undefine depacketizer;
  depacketizer.state := IDLE;
  for s: Slot do
    forget_lane(s, pw);
  endfor;
end;

-- Far end and network

-- The network holds every packet sent in the last NET_AGE sequence numbers
-- and can deliver any of them, any number of times, in any order, so it
-- loses, duplicates and reorders. An older packet is taken as lost, because
-- a longer delay would alias onto a newer one once SEQS * fpp frames wrap.
ruleset pw: PW do
  rule "far end sends"
    true
  ==>
  begin
    shift_seqs(pw);
  end;
endruleset;

-- Depacketizer

-- The network corrupts a packet on its way into the depacketizer
ruleset owner: PW; age: Age; corruption: Corruption; s: Seq do
  rule "depacketizer takes a packet"
    depacketizer.state = IDLE
    & (NETWORK_CORRUPTS | corruption = INTACT)
    & (corruption = BAD_SEQUENCE ? s != SEQS - age : s = 0)
  ==>
  var
    packet: Packet;
    pw: PW;
    first: Frame;
    d: Distance;
    duplicate: boolean;
  begin
    packet.label := owner;
    packet.seq := SEQS - age;
    packet.owner := owner;
    packet.sent := SEQS - age;
    packet.good := true;
    switch corruption
      case INTACT:
      case BAD_PAYLOAD:
        packet.good := false;
      case BAD_LABEL:
        packet.good := false;
        packet.label := 1 - packet.label;
      case BAD_SEQUENCE:
        packet.good := false;
        packet.seq := s;
    endswitch;
    pw := packet.label;

    -- Drop a label that maps to no enabled pseudowire
    if !context[pw].enabled then
      return;
    endif;
    if HEADER_NEEDS_PORT & port_state != PROVISIONED then
      return;
    endif;

    -- Map the sequence number to a frame
    if context[pw].locked then
      first := seq_frame(pw, packet.seq);
    else
      first := DEPTH;
    endif;

    -- Check the header against the current play frame
    d := distance(first);
    duplicate := false;
    for k: 0..FPP_MAX-1 do
      if k < context[pw].fpp then
        if context[pw].arrived[slot_of(add_frames(first, k))] then
          duplicate := true;
        endif;
      endif;
    endfor;
    if d < MARGIN | d + context[pw].fpp > SLOTS | duplicate then
      return;
    endif;

    -- Accept, locking an unlocked pseudowire
    depacketizer.state := PAYLOAD;
    depacketizer.packet := packet;
    depacketizer.pw := pw;
    depacketizer.first := first;
    depacketizer.written := 0;
    depacketizer.marked := false;
    depacketizer.locked_here := !context[pw].locked;
    depacketizer.takes := 0;
    if !context[pw].locked then
      context[pw].locked := true;
      context[pw].base := (first + FRAMES * FPP_MAX - packet.seq * context[pw].fpp) % FRAMES;
      context[pw].lock_good := packet.good & packet.owner = pw;
    endif;
  end;
endruleset;

rule "depacketizer writes a byte"
  depacketizer.state = PAYLOAD
==>
var
  k: Count;
  frame: Frame;
  owner: PW;
begin
  k := depacketizer.written;
  frame := add_frames(depacketizer.first, k);

  -- Discard the write to a port or pseudowire that has gone away
  if CHECK_BEFORE_WRITE
     & (port_state != PROVISIONED | !context[depacketizer.pw].enabled) then
    depacketizer.marked := true;
    depacketizer.written := k + 1;
    if k + 1 = context[depacketizer.pw].fpp then
      depacketizer.state := CHECKING;
    endif;
    return;
  endif;

  owner := depacketizer.packet.owner;
  request.slot := slot_of(frame);
  request.lane := depacketizer.pw;
  request.data.owner := owner;
  request.data.far := (depacketizer.packet.sent * context[owner].fpp + k) % FRAMES;
  request.data.frame := frame;
  request.data.good := depacketizer.packet.good;
  depacketizer.state := WRITING;
end;

rule "jitter buffer takes a write"
  !isundefined(request.slot) & (DOWN_PORT_REFUSES_WRITES | port_state != DOWN)
==>
begin
  switch port_state
    case PROVISIONED, DRAINING:
      if unplayed[request.slot][request.lane] then
        error "committed data overwritten before it is played";
      endif;
      buffer[request.slot][request.lane] := request.data;
      undefine request;
      depacketizer.written := depacketizer.written + 1;
      if depacketizer.written = context[depacketizer.pw].fpp then
        depacketizer.state := CHECKING;
      else
        depacketizer.state := PAYLOAD;
      endif;
    case DOWN:
      error "write request at a port that is down";
  endswitch;
end;

rule "depacketizer checks the FCS and commits"
  depacketizer.state = CHECKING
==>
var
  pw: PW;
  committed: boolean;
  frame: Frame;
begin
  pw := depacketizer.pw;
  committed := false;

  -- Commit a good packet whose first frame is not yet taken
  if depacketizer.packet.good
     & distance(depacketizer.first) >= 1
     & context[pw].enabled
     & !depacketizer.marked then
    for k: 0..FPP_MAX-1 do
      if k < context[pw].fpp then
        frame := add_frames(depacketizer.first, k);
        assert distance(frame) >= 1 "frame committed after its playout started";
        context[pw].arrived[slot_of(frame)] := true;
        unplayed[slot_of(frame)][pw] := true;
      endif;
    endfor;
    committed := true;
  endif;

  -- Release a lock that no committed packet backs
  if LOCK_AT_COMMIT & depacketizer.locked_here & !committed then
    unlock(pw);
  endif;

  end_packet();
end;

-- Playout

-- A packet of eight frames lasts 20.2 us at the MII rate, against a frame
-- period of 125 us, so no more than TAKES_MAX takes fall within one packet.
rule "line takes a frame"
  port_state = PROVISIONED & !line.busy
  & (depacketizer.state = IDLE | depacketizer.takes < TAKES_MAX)
==>
begin
  if depacketizer.state != IDLE then
    depacketizer.takes := depacketizer.takes + 1;
  endif;
  shift_frames(1);
  line.busy := true;
  for pw: PW do
    line.taken[pw] := context[pw].arrived[0];
    line.ordered[pw] := true;
    context[pw].arrived[0] := false;
  endfor;
end;

rule "line reads the frame"
  line.busy
==>
var
  b: Byte;
begin
  for pw: PW do
    if line.taken[pw] then
      b := buffer[0][pw];
      if isundefined(b.owner) then
        error "played data that no packet wrote";
      endif;
      assert b.owner = pw "played another pseudowire's data";
      assert b.good "played data of a packet with a bad FCS";
      assert b.frame = 0 "played data written for another frame";

      -- Check the far-end frame against the current lock, unless the frame
      -- was taken before its pseudowire was disabled
      if line.ordered[pw] then
        assert context[pw].locked "played data for an unlocked pseudowire";
        assert back(0, b.far) = context[pw].base "played frames out of order";
      endif;

      unplayed[0][pw] := false;
    endif;

    -- Forget the frame, which no packet in flight can still commit
    undefine buffer[0][pw];
  endfor;
  undefine line;
  line.busy := false;
end;

-- Configuration

ruleset pw: PW do
  rule "enable pseudowire"
    PW_CHANGES & !context[pw].enabled
  ==>
  begin
    context[pw].enabled := true;
  end;

  rule "disable pseudowire"
    PW_CHANGES & context[pw].enabled
  ==>
  begin
    context[pw].enabled := false;
    reset_pw(pw);
    if DISABLE_MARKS_PACKET & depacketizer.state != IDLE then
      if depacketizer.pw = pw then
        depacketizer.marked := true;
      endif;
    endif;
  end;
endruleset;

procedure port_down();
begin
  port_state := DOWN;

  -- Abandon a frame that the reset cuts short
  if line.busy then
    for pw: PW do
      unplayed[0][pw] := false;
      undefine buffer[0][pw];
    endfor;
    undefine line;
    line.busy := false;
  endif;

  for pw: PW do
    if PORT_DOWN_CLEARS_ARRIVALS then
      clear_arrivals(pw);
    endif;
    if PORT_DOWN_UNLOCKS then
      unlock(pw);
    endif;
  endfor;
  if PORT_DOWN_MARKS_PACKET & depacketizer.state != IDLE then
    depacketizer.marked := true;
  endif;
end;

ruleset forever: boolean do
  rule "deprovision port"
    PORT_CHANGES & port_state = PROVISIONED
  ==>
  begin
    port_state := DRAINING;
    stays_down := forever;
  end;
endruleset;

rule "port drained at a frame boundary"
  port_state = DRAINING & !line.busy & isundefined(request.slot)
==>
begin
  port_down();
end;

rule "soft reset port"
  PORT_CHANGES & port_state = PROVISIONED & isundefined(request.slot)
==>
begin
  stays_down := false;
  port_down();
end;

-- The line restarts its frame count from any value when the port comes up
ruleset jump: Frame do
  rule "provision port"
    port_state = DOWN & !stays_down
  ==>
  begin
    port_state := PROVISIONED;
    shift_frames(jump);
  end;
endruleset;

-- Start

-- One pseudowire carries one frame per packet, the other two
startstate "two pseudowires on one port"
begin
  undefine buffer;
  undefine request;
  undefine line;
  line.busy := false;
  undefine depacketizer;
  depacketizer.state := IDLE;
  for pw: PW do
    context[pw].enabled := true;
    for s: Slot do
      context[pw].arrived[s] := false;
    endfor;
    unlock(pw);
  endfor;
  context[0].fpp := 1;
  context[1].fpp := FPP_MAX;
  for s: Slot do
    for pw: PW do
      unplayed[s][pw] := false;
    endfor;
  endfor;
  port_state := PROVISIONED;
  stays_down := false;
end;

-- Properties

invariant "a pseudowire is locked only by its own good packet"
  forall pw: PW do
    context[pw].locked & depacketizer.state = IDLE -> context[pw].lock_good
  endforall;

liveness "depacketizer returns to idle"
  depacketizer.state = IDLE;
