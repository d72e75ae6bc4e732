-- Message-level model of the pdec load, decode, HARQ hold and power protocol.

const
  SLOTS: 2;
  HALVES: 2;
  QUEUE_DEPTH: 2;           -- the active load command and one waiting
  SEQ_COUNT: 2;             -- decode numbers, two frames in the buffer at most
  LOAD_COUNT: 2;            -- codeword numbers, tie each codeword on the stream to its command
  HOLD_COUNT: 2;            -- ghost hold numbers, tie a retransmission to the hold firmware means
  SOURCE_DEPTH: 2;          -- codewords announced by firmware whose last beat has not been taken
  PLAIN_LOADS: false;       -- plain codewords act as new ones that are never held

  -- Rules the specification states. Each can be turned off to replay its counterexample.
  REFUSED_FRAME_DRAIN: true;   -- a refused load command still takes its codeword and drops it
  POP_AT_LAST_BEAT: true;      -- the active command leaves the queue at its last beat, not at its last row
  LOADED_FROM_ROWS: true;      -- SLOT_LOADED comes from the loader's held slot and kept bit, not the queue head
  LOAD_NEEDS_START: true;      -- a load into a loaded slot is refused unless a START for that slot is pending
  SYNC_NO_RESET: true;         -- handshake synchronisers and capture flops have no reset
  ACK_CLEARS_AFTER_WAKE: true; -- the acknowledge falls only when the clamps have opened
  ACK_RESET_FROM_REQUEST: true; -- a clk_dec reset raises the acknowledge only with a high request, not always
  ACK_KEPT_THROUGH_RESET: true; -- a clk_dec reset alone never clears the acknowledge
  START_NEEDS_HALF: true;      -- a decode launches only on a free half of the decoded-bit buffer
  STALE_AFTER_COMMAND: true;   -- hclk status is stale after each command until a later copy arrives
  RELEASE_CANCELS_QUEUED: true; -- RELEASE also refuses a queued retransmission command
  ONE_RETX_PER_HOLD: true;     -- firmware announces one retransmission per HOLD event

type
  SlotIndex: scalarset(SLOTS);
  HalfIndex: 0..HALVES-1;
  SeqNumber: 0..SEQ_COUNT-1;
  LoadNumber: 0..LOAD_COUNT-1;
  HoldNumber: 0..HOLD_COUNT-1;

  Kind: enum {PLAIN, NEW, RETX};
  CommandType: enum {LOAD, START, RELEASE, WRITE};
  SlotState: enum {FREE, LOADING, PENDING, DECODING, HELD};
  HalfState: enum {EMPTY, FILLING, FULL};
  PowerState: enum {AWAKE, SLEEPING, ASLEEP, WAKE_CLOCK, WAKE_RELEASE};

  Command: record
    command: CommandType;
    kind: Kind;             -- LOAD
    slot: SlotIndex;        -- LOAD and START
    load: LoadNumber;       -- LOAD: number of the codeword it announces
    target: HoldNumber;     -- LOAD of a retransmission: the hold firmware means
    cancelled: boolean;     -- LOAD of a retransmission refused by a RELEASE while queued
  end;

  Slot: record
    state: SlotState;
    held: boolean;          -- also true while the retransmission of the hold is loaded or decoded
    kind: Kind;
    hold: HoldNumber;       -- ghost: which hold, while held
    written: boolean;       -- ghost: every row of the codeword to decode is in the channel memory
  end;

  Half: record
    state: HalfState;
    seq: SeqNumber;
  end;

var
  -- HCLK SIDE
  host_busy: boolean;          -- STATUS.BUSY from the last status copy, undefined while stale
  host_stale: boolean;         -- STATUS.STALE, forces BUSY to read 1
  host_held_valid: boolean;    -- STATUS.HELD from the last status copy
  host_held_slot: SlotIndex;
  host_held_hold: HoldNumber;  -- ghost: which hold firmware sees
  host_retx_sent: boolean;     -- firmware has written the retransmission for the hold it sees

  -- COMMAND CHANNEL, ONE COMMAND, IN AHB ORDER
  channel_valid: boolean;
  channel: Command;

  -- LOADER
  slot: array [SlotIndex] of Slot;
  queue: array [0..QUEUE_DEPTH-1] of Command;   -- entry 0 is the active command
  queue_count: 0..QUEUE_DEPTH;
  granted: boolean;            -- the active command is accepted or refused and may take the stream
  dropping: boolean;           -- it is refused, so its codeword is dropped
  rows: boolean;               -- the last codeword's rows wait for the channel memory
  rows_slot: SlotIndex;        -- held slot of those rows
  rows_kept: boolean;          -- the rows are written, not dropped

  -- DECODER AND OUTPUT BUFFER
  start_pending: boolean;
  start_slot: SlotIndex;
  decoding: boolean;
  decode_slot: SlotIndex;
  decode_half: HalfIndex;
  seq_counter: SeqNumber;
  half: array [HalfIndex] of Half;
  fill_pointer: HalfIndex;
  drain_pointer: HalfIndex;

  -- POWER SEQUENCER
  power: PowerState;
  clamp: boolean;
  core_reset: boolean;
  core_clock: boolean;
  request_sync: boolean;
  ack: boolean;
  reset_ack_low: boolean;          -- ghost: since the last completed wake a clk_dec reset found the acknowledge
                                   -- low, or both domains were reset

  -- MODEM
  request: boolean;
  ack_pin: boolean;
  source: array [0..SOURCE_DEPTH-1] of LoadNumber;
  source_count: 0..SOURCE_DEPTH;
  sink_expect: SeqNumber;
  quiet: boolean;                  -- ghost: firmware and modem stop asking, so the block must settle

-- HELPERS

function held_exists(): boolean;
begin
  return exists s: SlotIndex do slot[s].held endexists;
end;

procedure free_slot(s: SlotIndex);
begin
  slot[s].state := FREE;
  slot[s].held := false;
  undefine slot[s].kind;
  undefine slot[s].hold;
  slot[s].written := false;
end;

procedure copy_command(var target: Command; source_command: Command);
begin
  undefine target;
  if !isundefined(source_command.command) then target.command := source_command.command; endif;
  if !isundefined(source_command.kind) then target.kind := source_command.kind; endif;
  if !isundefined(source_command.slot) then target.slot := source_command.slot; endif;
  if !isundefined(source_command.load) then target.load := source_command.load; endif;
  if !isundefined(source_command.target) then target.target := source_command.target; endif;
  if !isundefined(source_command.cancelled) then target.cancelled := source_command.cancelled; endif;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      copy_command(queue[i], queue[i+1]);
    else
      undefine queue[i];
    endif;
  endfor;
  queue_count := queue_count - 1;
  granted := false;
  dropping := false;
end;

procedure source_pop();
begin
  for i: 0..SOURCE_DEPTH-1 do
    if i + 1 < SOURCE_DEPTH & !isundefined(source[i+1]) then
      source[i] := source[i+1];
    else
      undefine source[i];
    endif;
  endfor;
  source_count := source_count - 1;
end;

procedure release_hold();
begin
  for s: SlotIndex do
    if slot[s].held then
      if slot[s].state = HELD then
        free_slot(s);
      else
        -- the retransmission goes on and frees the slot when its decode ends
        slot[s].held := false;
        undefine slot[s].hold;
      endif;
    endif;
  endfor;
  -- every retransmission command that has not yet been accepted
  if RELEASE_CANCELS_QUEUED then
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count & (i > 0 | !granted) & queue[i].kind = RETX then
        queue[i].cancelled := true;
      endif;
    endfor;
  endif;
end;

-- Ghost numbers only need to tell apart the codewords and holds still referred to. A new codeword takes the
-- number after the last one announced, or 0 when none is, and a new hold the lowest number nothing refers
-- to. A plain counter would split every state by a value that nothing reads.
function next_load(): LoadNumber;
begin
  if source_count = 0 then
    return 0;
  endif;
  return (source[source_count-1] + 1) % LOAD_COUNT;
end;

function hold_wanted(h: HoldNumber): boolean;
begin
  return (channel_valid & channel.command = LOAD & channel.kind = RETX & channel.target = h)
         | (exists i: 0..QUEUE_DEPTH-1 do
              i < queue_count & queue[i].kind = RETX & queue[i].target = h endexists);
end;

function next_hold(): HoldNumber;
begin
  for h: HoldNumber do
    if !hold_wanted(h) & !(host_held_valid & host_held_hold = h) then
      return h;
    endif;
  endfor;
  for h: HoldNumber do
    if !hold_wanted(h) then
      return h;
    endif;
  endfor;
  return 0;
end;

-- The design reloads the held slot from the queue head while the loader is idle, so here it is undefined.
procedure clear_rows();
begin
  rows := false;
  undefine rows_slot;
  undefine rows_kept;
end;

procedure put_command(command: CommandType);
begin
  if STALE_AFTER_COMMAND then
    host_stale := true;
    undefine host_busy;
  endif;
  channel_valid := true;
  undefine channel;
  channel.command := command;
end;

-- The acknowledge is cleared only with the clamps open and the core out of reset, except by a reset of both
-- domains, which loads it from the request as at power-up.
procedure set_ack(value: boolean; both_domains: boolean);
begin
  if ack & !value & !both_domains & (clamp | core_reset) then
    error "acknowledge cleared with the clamps set or the core in reset";
  endif;
  ack := value;
end;

procedure reset_hclk();
begin
  -- the accepted command stays in the channel, the status copy becomes stale
  host_stale := true;
  undefine host_busy;
  host_held_valid := false;
  undefine host_held_slot;
  undefine host_held_hold;
  if !SYNC_NO_RESET then
    request_sync := false;
    ack_pin := false;
  endif;
end;

procedure reset_clk_dec(both_domains: boolean);
begin
  for s: SlotIndex do free_slot(s); endfor;
  undefine queue;
  queue_count := 0;
  granted := false;
  dropping := false;
  clear_rows();
  start_pending := false;
  undefine start_slot;
  decoding := false;
  undefine decode_slot;
  undefine decode_half;
  seq_counter := 0;
  for h: HalfIndex do
    half[h].state := EMPTY;
    undefine half[h].seq;
  endfor;
  fill_pointer := 0;
  drain_pointer := 0;

  -- a command in the channel is dropped
  channel_valid := false;
  undefine channel;

  -- the modem restarts its clk_dec stream and sink with the block
  undefine source;
  source_count := 0;
  sink_expect := 0;

  if !SYNC_NO_RESET then request_sync := false; endif;
  power := ASLEEP;
  clamp := true;
  core_reset := true;
  core_clock := false;
  if both_domains then
    set_ack(request_sync, true);
  elsif !ACK_RESET_FROM_REQUEST then
    set_ack(true, false);
  elsif ACK_KEPT_THROUGH_RESET then
    set_ack(ack | request_sync, false);
  else
    set_ack(request_sync, false);
  endif;
  if !ack | both_domains then
    reset_ack_low := true;
  endif;
end;

-- STARTSTATE

startstate "reset"
  host_busy := false;
  host_stale := false;
  host_retx_sent := false;
  host_held_valid := false;
  undefine host_held_slot;
  undefine host_held_hold;
  channel_valid := false;
  undefine channel;
  for s: SlotIndex do free_slot(s); endfor;
  undefine queue;
  queue_count := 0;
  granted := false;
  dropping := false;
  clear_rows();
  start_pending := false;
  undefine start_slot;
  decoding := false;
  undefine decode_slot;
  undefine decode_half;
  seq_counter := 0;
  for h: HalfIndex do
    half[h].state := EMPTY;
    undefine half[h].seq;
  endfor;
  fill_pointer := 0;
  drain_pointer := 0;
  power := AWAKE;
  clamp := false;
  core_reset := false;
  core_clock := true;
  request_sync := false;
  ack := false;
  reset_ack_low := false;
  request := false;
  ack_pin := false;
  undefine source;
  source_count := 0;
  sink_expect := 0;
  quiet := false;
endstartstate;

-- FIRMWARE ON HCLK

-- A command waits in wait states while the channel holds one.
ruleset kind: Kind; target_slot: SlotIndex do
  rule "firmware writes LOAD"
    !channel_valid & source_count < SOURCE_DEPTH & !quiet
    & (kind != PLAIN | PLAIN_LOADS)
    & (kind != RETX
       | (!host_stale & host_held_valid & host_held_slot = target_slot
          & (!host_retx_sent | !ONE_RETX_PER_HOLD)))
  ==>
  begin
    put_command(LOAD);
    channel.kind := kind;
    channel.slot := target_slot;
    channel.load := next_load();
    if kind = RETX then
      channel.target := host_held_hold;
      channel.cancelled := false;
      host_retx_sent := true;
    endif;
    source[source_count] := channel.load;
    source_count := source_count + 1;
  end;
endruleset;

ruleset target_slot: SlotIndex do
  -- Once quiet, firmware only starts codewords that are loaded and have no START.
  rule "firmware writes START"
    !channel_valid
    & (!quiet | (slot[target_slot].state = PENDING & !start_pending & !decoding))
  ==>
  begin
    put_command(START);
    channel.slot := target_slot;
  end;
endruleset;

rule "firmware writes RELEASE"
  !channel_valid & !host_stale & host_held_valid & !quiet
==>
begin
  put_command(RELEASE);
end;

-- A window access while BUSY reads 1 gets ERROR and changes nothing.
rule "firmware writes a window word"
  !channel_valid & !host_stale & !host_busy & !quiet
==>
begin
  put_command(WRITE);
end;

-- A copy is taken in clk_dec after the last command and arrives whole.
rule "status copy reaches hclk"
  !channel_valid
  & (host_stale
     | host_busy != (start_pending | decoding)
     | host_held_valid != held_exists()
     | (held_exists() & (exists s: SlotIndex do
          slot[s].held & (host_held_slot != s | host_held_hold != slot[s].hold) endexists)))
==>
begin
  host_busy := start_pending | decoding;
  host_stale := false;
  if !held_exists()
     | (host_held_valid & (exists s: SlotIndex do slot[s].held & slot[s].hold != host_held_hold endexists)) then
    -- a new HOLD event, or none: firmware may announce one retransmission for it
    host_retx_sent := false;
  endif;
  host_held_valid := held_exists();
  undefine host_held_slot;
  undefine host_held_hold;
  for s: SlotIndex do
    if slot[s].held then
      host_held_slot := s;
      host_held_hold := slot[s].hold;
    endif;
  endfor;
end;

rule "hresetn alone"
  !quiet
==>
begin
  reset_hclk();
end;

-- COMMANDS REACH CLK_DEC

rule "command reaches clk_dec"
  channel_valid
==>
begin
  switch channel.command
  case LOAD:
    if queue_count = QUEUE_DEPTH then error "third load command"; endif;
    copy_command(queue[queue_count], channel);
    queue_count := queue_count + 1;
  case START:
    if power = AWAKE & !start_pending then
      start_pending := true;
      start_slot := channel.slot;
    endif;
  case RELEASE:
    release_hold();
  case WRITE:
    if start_pending | decoding then error "schedule or bit-type memory written during a decode"; endif;
  endswitch;
  channel_valid := false;
  undefine channel;
end;

-- LOADER ON CLK_DEC

function load_refused(command: Command): boolean;
var
  target: SlotIndex;
begin
  target := command.slot;
  if command.kind = RETX then
    if !slot[target].held | command.cancelled then return true; endif;
  else
    if slot[target].held then return true; endif;
  endif;
  return LOAD_NEEDS_START & slot[target].state = PENDING
         & !(start_pending & start_slot = target);
end;

-- The active command is checked whether or not rows of the codeword before it are in flight.
-- A command for a busy slot waits here.
rule "loader checks the active command"
  queue_count > 0 & !granted
  & (load_refused(queue[0])
     | slot[queue[0].slot].state = FREE | slot[queue[0].slot].state = HELD)
==>
var
  target: SlotIndex;
begin
  target := queue[0].slot;
  if load_refused(queue[0]) then
    if REFUSED_FRAME_DRAIN then
      granted := true;
      dropping := true;
    else
      queue_pop();
    endif;
  else
    if queue[0].kind = RETX & slot[target].hold != queue[0].target then
      error "retransmission combined with another codeword";
    endif;
    slot[target].state := LOADING;
    slot[target].kind := queue[0].kind;
    slot[target].written := false;
    granted := true;
    dropping := false;
  endif;
end;

-- The loader is done with a codeword when its last row has been written, or at its last beat if it is
-- dropped, which has no rows.
procedure finish_codeword();
var
  target: SlotIndex;
  kept: boolean;
begin
  if rows_kept then
    if slot[rows_slot].state != LOADING then error "row written into a slot not being loaded"; endif;
    slot[rows_slot].written := true;
  endif;
  if LOADED_FROM_ROWS | queue_count = 0 then
    target := rows_slot;
    kept := rows_kept;
  else
    target := queue[0].slot;
    kept := !dropping;
  endif;
  if kept then
    slot[target].state := PENDING;
  endif;
  clear_rows();
end;

-- Every beat up to the last is one message. The loader takes none while rows of the codeword before are in
-- flight, and it loads its held slot and kept bit as the stream starts.
rule "modem streams a codeword to its last beat"
  queue_count > 0 & granted & !rows & source_count > 0
==>
begin
  if source[0] != queue[0].load then error "codeword placed by another codeword's load command"; endif;
  if !dropping & slot[queue[0].slot].state != LOADING then
    error "codeword written into a slot not being loaded";
  endif;
  source_pop();
  rows := true;
  rows_slot := queue[0].slot;
  rows_kept := !dropping;
  if !rows_kept then
    finish_codeword();
    queue_pop();
  elsif POP_AT_LAST_BEAT then
    queue_pop();
  endif;
end;

rule "loader writes the last row"
  rows
==>
begin
  finish_codeword();
  if !POP_AT_LAST_BEAT then
    queue_pop();
  endif;
end;

-- DECODER ON CLK_DEC

rule "decode launches"
  start_pending & !decoding & power = AWAKE & slot[start_slot].state = PENDING
  & (half[fill_pointer].state = EMPTY | !START_NEEDS_HALF)
==>
begin
  if !core_clock | core_reset | clamp then error "decode launched on a core that is not awake"; endif;
  if half[fill_pointer].state != EMPTY then error "decode overwrites a frame not yet sent"; endif;
  slot[start_slot].state := DECODING;
  slot[start_slot].written := false;
  decoding := true;
  decode_slot := start_slot;
  decode_half := fill_pointer;
  half[fill_pointer].state := FILLING;
  half[fill_pointer].seq := seq_counter;
  seq_counter := (seq_counter + 1) % SEQ_COUNT;
  fill_pointer := (fill_pointer + 1) % HALVES;
  start_pending := false;
  undefine start_slot;
end;

ruleset pass: boolean do
  rule "decode finishes"
    decoding
  ==>
  var
    s: SlotIndex;
  begin
    s := decode_slot;
    half[decode_half].state := FULL;
    if slot[s].kind = NEW & !pass & !held_exists() then
      slot[s].state := HELD;
      slot[s].held := true;
      undefine slot[s].kind;
      slot[s].hold := next_hold();
    else
      -- pass, failed extended or plain decode, or a failure while a slot is held
      free_slot(s);
    endif;
    decoding := false;
    undefine decode_slot;
    undefine decode_half;
  end;
endruleset;

rule "decoded frame leaves"
  half[drain_pointer].state = FULL
==>
begin
  if half[drain_pointer].seq != sink_expect then error "frames leave out of decode order"; endif;
  sink_expect := (sink_expect + 1) % SEQ_COUNT;
  half[drain_pointer].state := EMPTY;
  undefine half[drain_pointer].seq;
  drain_pointer := (drain_pointer + 1) % HALVES;
end;

-- POWER SEQUENCER ON CLK_DEC

rule "request crosses to clk_dec"
  request_sync != request
==>
begin
  request_sync := request;
end;

rule "acknowledge crosses to hclk"
  ack_pin != ack
==>
begin
  ack_pin := ack;
end;

rule "sleep request seen"
  power = AWAKE & request_sync
==>
begin
  power := SLEEPING;
end;

rule "core idle, go to sleep"
  power = SLEEPING & !decoding
==>
begin
  if !request_sync then error "request fell before the acknowledge rose"; endif;
  power := ASLEEP;
  clamp := true;
  core_reset := true;
  core_clock := false;
  ack := true;
end;

rule "asleep, request high"
  power = ASLEEP & request_sync & !ack
==>
begin
  ack := true;
end;

rule "asleep, request low, start the core clock"
  power = ASLEEP & !request_sync
==>
begin
  power := WAKE_CLOCK;
  core_clock := true;
  if !ACK_CLEARS_AFTER_WAKE then ack := false; endif;
end;

rule "reset hold done, release the core reset"
  power = WAKE_CLOCK
==>
begin
  power := WAKE_RELEASE;
  core_reset := false;
end;

rule "open the clamps, wake complete"
  power = WAKE_RELEASE
==>
begin
  power := AWAKE;
  clamp := false;
  set_ack(false, false);
  reset_ack_low := false;
end;

-- MODEM POWER CONTROLLER, FOUR-PHASE

-- The modem may remove VDD_DEC while the request and the acknowledge are both high, and restores it
-- before it drops the request. Nothing in the block reads the rail, so it has no state here: the
-- power invariant holds in every state in which the rail may be off.
rule "modem requests sleep"
  !request & !ack_pin & !quiet
==>
begin
  request := true;
end;

rule "modem drops the request"
  request & ack_pin
==>
begin
  request := false;
end;

-- RESETS

rule "rst_dec_n alone"
  !quiet
==>
begin
  reset_clk_dec(false);
end;

-- Both internal resets overlap, as at power-up; the command channel is cleared as well.
rule "rst_dec_n and hresetn together"
  !quiet
==>
begin
  reset_hclk();
  reset_clk_dec(true);
end;

-- PROGRESS

-- With no new requests, no resets and every stream willing, the block must reach a settled state.
-- The checker runs with stuck-state detection, so a quiet state that is not settled and has no
-- move left is reported as a deadlock. Quiet moves are a subset of the others, so every state
-- reached after going quiet is also reached before. Going quiet is therefore allowed only where
-- none of the block's own moves below is left: any stuck state is still found, and the quiet
-- copy of the state space stays small.
function block_moves_left(): boolean;
begin
  return channel_valid | rows | decoding | half[drain_pointer].state = FULL
         | request_sync != request | ack_pin != ack
         | (power = AWAKE & request_sync) | (power = SLEEPING & !decoding)
         | (power = ASLEEP & (!request_sync | !ack)) | power = WAKE_CLOCK | power = WAKE_RELEASE;
end;

rule "firmware and modem go quiet"
  !quiet & !block_moves_left()
==>
begin
  quiet := true;
end;

rule "settled"
  quiet
  & !channel_valid & queue_count = 0 & !rows & source_count = 0 & !decoding
  & (forall h: HalfIndex do half[h].state = EMPTY endforall)
  & power = AWAKE & !request & !ack_pin
==>
begin
end;

-- OWNERSHIP

invariant "a loading slot belongs to the accepted active command or to the rows in flight"
  forall s: SlotIndex do
    slot[s].state = LOADING
    -> ((queue_count > 0 & granted & !dropping & queue[0].slot = s) | (rows & rows_kept & rows_slot = s))
  endforall
  & (queue_count > 0 & granted & !dropping -> slot[queue[0].slot].state = LOADING)
  & (rows & rows_kept -> slot[rows_slot].state = LOADING);

invariant "rows in flight and the next accepted command never share a slot"
  (POP_AT_LAST_BEAT & rows & rows_kept & queue_count > 0 & granted & !dropping) -> queue[0].slot != rows_slot;

invariant "a loaded slot has every row of its codeword"
  forall s: SlotIndex do
    slot[s].state = PENDING -> slot[s].written
  endforall;

invariant "a decoding slot belongs to the running decode"
  forall s: SlotIndex do
    (slot[s].state = DECODING) = (decoding & decode_slot = s)
  endforall;

invariant "a held idle slot carries the hold"
  forall s: SlotIndex do
    slot[s].state = HELD -> slot[s].held
  endforall;

invariant "at most one held slot"
  forall s: SlotIndex do
    forall t: SlotIndex do
      (s != t & slot[s].held) -> !slot[t].held
    endforall
  endforall;

invariant "a held slot that is busy holds its retransmission"
  forall s: SlotIndex do
    (slot[s].held & slot[s].state != HELD) -> slot[s].kind = RETX
  endforall;

invariant "a running decode owns exactly one half"
  forall h: HalfIndex do
    (half[h].state = FILLING) = (decoding & decode_half = h)
  endforall;

-- POWER

invariant "clamps set and core in reset while the rail may be off"
  (request & ack_pin) -> (clamp & core_reset & !decoding);

invariant "acknowledge low outside a wake or sleep only after a reset that found it low"
  (!ack & power != AWAKE & power != SLEEPING) -> reset_ack_low;

invariant "acknowledge never high while the clamps are open"
  ack -> clamp;
