-- Depacketizer pipeline, cycle by cycle

const
  SLOTS: 4;
  FRAMES: 8;
  SEQS: 8;
  MARGIN: 2;
  DEPTH: 2;
  FPP_MAX: 2;
  TAKES_MAX: 2;

  -- Parts of the model in this run
  PORT_CHANGES: false;

  -- The contexts serve header checks, commits and takes one at a time
  CONTEXTS_ONE_AT_A_TIME: true;

  -- Rule change
  SPI_BEFORE_CHECKS: true;

-- Every frame number is kept relative to play_frame, which is therefore 0.
-- One rule firing is one clock cycle. Every decision in it is taken on the
-- registers as they stand at the start of the cycle, and every register
-- takes its next value at the end, unless a constant above says otherwise.

type
  PW: 0..1;
  Slot: 0..SLOTS-1;
  Frame: 0..FRAMES-1;
  Seq: 0..SEQS-1;
  Fpp: 1..FPP_MAX;
  Count: 0..FPP_MAX;
  Distance: -(FRAMES/2)..(FRAMES/2-1);

  Byte: record
    owner: PW;
    far: Frame;
    frame: Frame;
    good: boolean;
  end;

  Context: record
    enabled: boolean;
    fpp: Fpp;
    locked: boolean;
    base: Frame;
    arrived: array[Slot] of boolean;
  end;

  PortState: enum { PROVISIONED, DRAINING, SOFT_RESET, UNPROVISIONED };

  -- pseudowire 1 stays enabled
  SpiWrite: enum { NO_WRITE, ENABLE_PW0, DISABLE_PW0, DEPROVISION, RESET_PORT, PROVISION };

  LineState: enum { WAITING, READING };

  Line: record
    state: LineState;
    lane: PW;
    taken: array[PW] of boolean;
    ordered: array[PW] of boolean;
  end;

  Stage: enum { HEADER, CHECK, PAYLOAD, FCS, COMMIT };

  Depacketizer: record
    stage: Stage;
    label: PW;
    seq: Seq;
    good: boolean;
    pw: PW;
    first: Frame;
    written: Count;
    marked: boolean;
    locking: boolean;
    takes: 0..TAKES_MAX;
  end;

var
  context: array[PW] of Context;
  port_state: PortState;
  line: Line;
  buffer: array[Slot] of array[PW] of Byte;
  unplayed: array[Slot] of array[PW] of boolean;
  depacketizer: Depacketizer;
  beat_last_cycle: boolean;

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

function back(f: Frame; n: 0..FRAMES-1): Frame;
begin
  return (f + FRAMES - n) % FRAMES;
end;

function slot_of(f: Frame): Slot;
begin
  return f % SLOTS;
end;

function accepted(): boolean;
begin
  return depacketizer.stage = PAYLOAD | depacketizer.stage = FCS
         | depacketizer.stage = COMMIT;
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

  if accepted() then
    depacketizer.first := back(depacketizer.first, n);
  endif;
end;

function in_flight(pw: PW): boolean;
begin
  return accepted() & depacketizer.pw = pw;
end;

-- Drop the bytes of a lane that can never be played, to keep the state
-- space small
procedure forget_lane(s: Slot; pw: PW);
begin
  if !context[pw].arrived[s] & !unplayed[s][pw] & !in_flight(pw)
     & !(line.state = READING & line.taken[pw] & s = 0) then
    undefine buffer[s][pw];
  endif;
end;

procedure reset_pw(pw: PW);
begin
  if line.state = READING then
    line.ordered[pw] := false;
  endif;
  for s: Slot do
    context[pw].arrived[s] := false;
    if !(line.state = READING & line.taken[pw] & s = 0) then
      unplayed[s][pw] := false;
    endif;
    forget_lane(s, pw);
  endfor;
  context[pw].locked := false;
  undefine context[pw].base;
  if in_flight(pw) then
    depacketizer.marked := true;
  endif;
end;

procedure end_packet();
  var
    lanes: boolean;
    pw: PW;
begin
  lanes := accepted();
  if lanes then
    pw := depacketizer.pw;
  endif;
  undefine depacketizer;
  depacketizer.stage := HEADER;
  if lanes then
    for s: Slot do
      forget_lane(s, pw);
    endfor;
  endif;
end;

procedure port_down(state: PortState);
begin
  port_state := state;
  if line.state = READING then
    for pw: PW do
      unplayed[0][pw] := false;
      undefine buffer[0][pw];
    endfor;
    undefine line;
    line.state := WAITING;
  endif;
  for pw: PW do
    reset_pw(pw);
  endfor;
  if accepted() then
    depacketizer.marked := true;
  endif;
end;

-- One clock cycle

-- The MII brings a byte no more than every other cycle. SPI writes that
-- would change nothing are left out.
function allowed(beat: boolean; tick: boolean; spi: SpiWrite): boolean;
begin
  return (beat -> !beat_last_cycle)
    & (spi = PROVISION -> port_state = SOFT_RESET | port_state = UNPROVISIONED)
    & (spi = ENABLE_PW0 -> !context[0].enabled)
    & (spi = DISABLE_PW0 -> context[0].enabled)
    & (spi = DEPROVISION | spi = RESET_PORT -> PORT_CHANGES)
    & (spi = DEPROVISION -> port_state = PROVISIONED)
    & (spi = RESET_PORT -> port_state = PROVISIONED | port_state = DRAINING)
    & (tick -> port_state = PROVISIONED & line.state = WAITING
               & (depacketizer.stage = HEADER | depacketizer.takes < TAKES_MAX));
end;

procedure clock(beat: boolean; tick: boolean; spi: SpiWrite;
              label: PW; seq: Seq; good: boolean; jump: Frame);
var
  old: array[PW] of Context;
  old_port: PortState;
  write: boolean;
  write_slot: Slot;
  write_lane: PW;
  write_data: Byte;
  take: boolean;
  set: array[PW] of array[Slot] of boolean;
  disabled: array[PW] of boolean;
  goes_down: boolean;
  check_now: array[PW] of Context;
  check_port: PortState;
  pw: PW;
  first: Frame;
  d: Distance;
  duplicate: boolean;
  k: Count;
  b: Byte;
  finished: boolean;
  check_shift: 0..1;
  stalled: boolean;
  drains: boolean;
  locks: boolean;
  lock_base: Frame;
begin
  old := context;
  old_port := port_state;
  write := false;
  finished := false;
  locks := false;
  check_shift := (tick ? 1 : 0);
  take := tick;
  for p: PW do
    for s: Slot do
      set[p][s] := false;
    endfor;
    disabled[p] := spi = DISABLE_PW0 & p = 0;
  endfor;
  drains := old_port = DRAINING & line.state = WAITING & spi != RESET_PORT;
  goes_down := spi = RESET_PORT | drains;

  -- Hold a header check or commit for a cycle while the take goes first
  stalled := CONTEXTS_ONE_AT_A_TIME & take
             & (depacketizer.stage = CHECK | depacketizer.stage = COMMIT);

  -- Choose what the header check and the commit see
  check_now := old;
  check_port := old_port;
  if SPI_BEFORE_CHECKS then
    for p: PW do
      if disabled[p] then
        for s: Slot do
          check_now[p].arrived[s] := false;
        endfor;
        check_now[p].enabled := false;
        check_now[p].locked := false;
      endif;
    endfor;
    if goes_down then
      check_port := SOFT_RESET;
    endif;
  endif;

  -- Depacketizer
  if !stalled then
    switch depacketizer.stage
      case HEADER:
        if beat then
          depacketizer.label := label;
          depacketizer.seq := seq;
          depacketizer.good := good;
          depacketizer.takes := 0;
          depacketizer.stage := CHECK;
        endif;

      case CHECK:
        pw := depacketizer.label;
        if !check_now[pw].enabled | check_port != PROVISIONED then
          end_packet();
        else
          if check_now[pw].locked then
            first := (check_now[pw].base + depacketizer.seq * check_now[pw].fpp) % FRAMES;
          else
            first := DEPTH;
          endif;
          d := distance(first);
          duplicate := false;
          for j: 0..FPP_MAX-1 do
            if j < check_now[pw].fpp then
              if check_now[pw].arrived[slot_of(add_frames(first, j))] then
                duplicate := true;
              endif;
            endif;
          endfor;
          if d < MARGIN | d + check_now[pw].fpp > SLOTS | duplicate then
            end_packet();
          else
            depacketizer.pw := pw;
            depacketizer.first := first;
            depacketizer.written := 0;
            depacketizer.marked := false;
            depacketizer.locking := !check_now[pw].locked;
            depacketizer.stage := PAYLOAD;
          endif;
        endif;

      case PAYLOAD:
        if beat then
          pw := depacketizer.pw;
          k := depacketizer.written;
          if old_port = PROVISIONED & old[pw].enabled then
            write := true;
            write_slot := slot_of(add_frames(depacketizer.first, k));
            write_lane := pw;
            write_data.owner := depacketizer.label;
            write_data.far := (depacketizer.seq * old[pw].fpp + k) % FRAMES;
            write_data.frame := add_frames(depacketizer.first, k);
            write_data.good := depacketizer.good;
          else
            depacketizer.marked := true;
          endif;
          depacketizer.written := k + 1;
          if k + 1 = old[pw].fpp then
            depacketizer.stage := FCS;
          endif;
        endif;

      case FCS:
        if beat then
          depacketizer.stage := COMMIT;
        endif;

      case COMMIT:
        pw := depacketizer.pw;
        finished := true;
        if depacketizer.good
           & distance(depacketizer.first) >= 1
           & check_now[pw].enabled
           & !depacketizer.marked
           & !(SPI_BEFORE_CHECKS & goes_down) then
          for j: 0..FPP_MAX-1 do
            if j < old[pw].fpp then
              first := add_frames(depacketizer.first, j);
              assert distance(back(first, take ? 1 : 0)) >= 1 "frame committed after its playout started";
              set[pw][slot_of(first)] := true;
            endif;
          endfor;
          if depacketizer.locking then
            locks := true;
            lock_base := (depacketizer.first + FRAMES * FPP_MAX
                          - depacketizer.seq * old[pw].fpp) % FRAMES;
          endif;
        endif;
    endswitch;
  endif;

  -- Jitter-buffer arbiter: the write wins and the read waits a cycle
  if write then
    if old_port != PROVISIONED & old_port != DRAINING then
      error "write at a port that cannot take it";
    endif;
    if unplayed[write_slot][write_lane] then
      error "committed data overwritten before it is played";
    endif;
    buffer[write_slot][write_lane] := write_data;
  elsif line.state = READING then
    if line.taken[line.lane] then
      b := buffer[0][line.lane];
      if isundefined(b.owner) then
        error "played data that no packet wrote";
      endif;
      assert b.owner = line.lane "played another pseudowire's data";
      assert b.good "played data of a packet with a bad FCS";
      assert b.frame = 0 "played data written for another frame";
      if line.ordered[line.lane] then
        assert context[line.lane].locked "played data for an unlocked pseudowire";
        assert back(0, b.far) = context[line.lane].base "played frames out of order";
      endif;
      unplayed[0][line.lane] := false;
    endif;
    undefine buffer[0][line.lane];
    if line.lane = 1 then
      undefine line;
      line.state := WAITING;
    else
      line.lane := 1;
    endif;
  endif;

  -- Playout: the take clears the frame's bits and moves play_frame on
  if take then
    for p: PW do
      line.taken[p] := old[p].arrived[1];
      line.ordered[p] := true;
      context[p].arrived[1] := false;
    endfor;
    line.state := READING;
    line.lane := 0;
    shift_frames(1);
  endif;

  -- SPI writes
  switch spi
    case ENABLE_PW0:
      context[0].enabled := true;
    case DISABLE_PW0:
      context[0].enabled := false;
      reset_pw(0);
    case DEPROVISION:
      port_state := DRAINING;
    case RESET_PORT:
      port_down(SOFT_RESET);
    case PROVISION:
      port_state := PROVISIONED;
    else
  endswitch;

  -- Deprovisioning ends at a frame boundary
  if drains then
    port_down(UNPROVISIONED);
  endif;

  -- Apply the commit last, so that it wins over a clear of the same bit
  -- in the same cycle
  for p: PW do
    for s: Slot do
      if set[p][s] then
        context[p].arrived[(s + SLOTS - check_shift) % SLOTS] := true;
        unplayed[(s + SLOTS - check_shift) % SLOTS][p] := true;
      endif;
    endfor;
  endfor;
  if locks then
    context[depacketizer.pw].locked := true;
    context[depacketizer.pw].base := back(lock_base, check_shift);
  endif;
  if finished then
    end_packet();
  endif;

  if spi = PROVISION then
    shift_frames(jump);
  endif;

  if take & depacketizer.stage != HEADER then
    depacketizer.takes := depacketizer.takes + 1;
  endif;
  beat_last_cycle := beat;
end;

ruleset tick: boolean; spi: SpiWrite do
  rule "clock"
    spi != PROVISION & allowed(false, tick, spi)
  ==>
  begin
    clock(false, tick, spi, 0, 0, false, 0);
  end;

  rule "clock with a byte"
    spi != PROVISION & (depacketizer.stage = PAYLOAD | depacketizer.stage = FCS)
    & allowed(true, tick, spi)
  ==>
  begin
    clock(true, tick, spi, 0, 0, false, 0);
  end;
endruleset;

-- FCS failures are left to the message model: every packet here is good
ruleset tick: boolean; spi: SpiWrite; label: PW; seq: Seq do
  rule "clock with a header"
    spi != PROVISION & depacketizer.stage = HEADER & allowed(true, tick, spi)
  ==>
  begin
    clock(true, tick, spi, label, seq, true, 0);
  end;
endruleset;

-- The line restarts its frame count from any value
ruleset beat: boolean; jump: Frame do
  rule "clock provisioning the port"
    (beat -> depacketizer.stage = PAYLOAD | depacketizer.stage = FCS)
    & allowed(beat, false, PROVISION)
  ==>
  begin
    clock(beat, false, PROVISION, 0, 0, false, jump);
  end;
endruleset;

-- Start

-- One pseudowire carries one frame per packet, the other two
startstate "two pseudowires on one port"
begin
  undefine buffer;
  undefine line;
  line.state := WAITING;
  undefine depacketizer;
  depacketizer.stage := HEADER;
  for pw: PW do
    context[pw].enabled := true;
    context[pw].locked := false;
    undefine context[pw].base;
    for s: Slot do
      context[pw].arrived[s] := false;
      unplayed[s][pw] := false;
    endfor;
  endfor;
  context[0].fpp := 1;
  context[1].fpp := FPP_MAX;
  port_state := PROVISIONED;
  beat_last_cycle := false;
end;

-- Properties

liveness "depacketizer back at a header"
  depacketizer.stage = HEADER;

liveness "line reads every frame"
  line.state = WAITING;
