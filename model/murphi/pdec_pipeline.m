-- Cycle model of the pdec loader, decode launch, decoded-bit buffer and power sequencer.

const
  SLOTS: 2;
  HALVES: 2;
  QUEUE_DEPTH: 2;
  ROWS: 2;                  -- rows of a codeword, one beat each
  WORDS: 2;                 -- words of a frame, one beat each
  ROW_BUFFER: 2;
  OUT_QUEUE: 2;
  RESET_HOLD: 2;            -- core clock edges in reset during a wake (6 in the design)
  SEQ_COUNT: 2;
  SOURCE_DEPTH: 2;

  -- Rules the specification states. Each can be turned off to replay its counterexample.
  LOADED_AT_LAST_ROW: true;    -- a slot counts as loaded when its last row is in the macro
  CORE_READ_WINS: true;        -- the loader's row write waits while the core reads
  START_NEEDS_HALF: true;      -- a decode launches only on a free half
  FREE_AFTER_LAST_BEAT: true;  -- a half is freed after its last beat is taken, not when it is read
  ACK_CLEARS_AFTER_WAKE: true; -- the acknowledge falls only after the clamps open
  ACK_KEPT_THROUGH_RESET: true; -- a clk_dec reset never clears the acknowledge, a high request sets it
  SYNC_NO_RESET: true;         -- handshake synchronisers are not reset
  LOAD_NEEDS_START: true;      -- a load into a loaded slot is refused unless a START for that slot is pending

type
  SlotIndex: 0..SLOTS-1;
  HalfIndex: 0..HALVES-1;
  SeqNumber: 0..SEQ_COUNT-1;
  RowIndex: 0..ROWS;
  WordIndex: 0..WORDS;
  Delay: 0..3;

  SlotState: enum {FREE, LOADING, PENDING, DECODING, HELD};
  HalfState: enum {EMPTY, FILLING, FULL};
  Phase: enum {IDLE, READ, COMPUTE, GATHER};
  PowerState: enum {AWAKE, SLEEPING, SLEEP_CLAMP, SLEEP_RESET, ASLEEP, WAKE_CLOCK, WAKE_RELEASE, WAKE_CLAMP};
  Firmware: enum {NONE, LOAD_SLOT0, LOAD_SLOT1, START_SLOT0, START_SLOT1, RELEASE};
  CommandType: enum {LOAD, START, RELEASE_HOLD};

  Row: record
    slot: SlotIndex;
    row: 0..ROWS-1;
  end;

var
  -- COMMAND CHANNEL, HCLK TO CLK_DEC
  channel_valid: boolean;
  channel_type: CommandType;
  channel_slot: SlotIndex;
  channel_delay: Delay;

  -- SLOT TABLE
  slot: array [SlotIndex] of SlotState;
  rows_written: array [SlotIndex] of RowIndex;     -- ghost: rows of the slot's codeword in the macro

  -- LOADER
  queue: array [0..QUEUE_DEPTH-1] of SlotIndex;
  queue_count: 0..QUEUE_DEPTH;
  active: boolean;
  active_slot: SlotIndex;
  beats_taken: RowIndex;
  row_buffer: array [0..ROW_BUFFER-1] of Row;
  row_count: 0..ROW_BUFFER;

  -- DECODER
  start_pending: boolean;
  start_slot: SlotIndex;
  phase: Phase;
  phase_count: 0..ROWS;
  decode_slot: SlotIndex;
  decode_half: HalfIndex;
  seq_counter: SeqNumber;

  -- DECODED-BIT BUFFER AND OUTPUT
  half_state: array [HalfIndex] of HalfState;
  half_seq: array [HalfIndex] of SeqNumber;
  words_read: array [HalfIndex] of WordIndex;
  fill_pointer: HalfIndex;
  drain_pointer: HalfIndex;
  out_count: 0..OUT_QUEUE;
  out_last: array [0..OUT_QUEUE-1] of boolean;
  out_seq: array [0..OUT_QUEUE-1] of SeqNumber;
  sink_expect: SeqNumber;

  -- POWER SEQUENCER
  power: PowerState;
  power_count: 0..RESET_HOLD;
  clamp: boolean;
  core_reset: boolean;
  core_clock: boolean;
  request_sync: boolean;
  request_delay: Delay;          -- cycles until a change of the request is seen, 0 when settled
  ack: boolean;
  ack_delay: Delay;
  reset_ack_low: boolean;        -- ghost: a clk_dec reset found the acknowledge low since the last wake

  -- MODEM
  request: boolean;
  ack_pin: boolean;
  rail: boolean;
  source_count: 0..SOURCE_DEPTH; -- codewords announced and not yet fully streamed
  quiet: boolean;                -- ghost: firmware and modem stop asking

-- HELPERS

procedure queue_pop();
begin
  if QUEUE_DEPTH > 1 & queue_count > 1 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  endif;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure row_pop();
begin
  if row_count > 1 then
    row_buffer[0] := row_buffer[1];
  else
    undefine row_buffer[0];
  endif;
  undefine row_buffer[ROW_BUFFER-1];
  row_count := row_count - 1;
end;

procedure out_pop();
begin
  if out_count > 1 then
    out_last[0] := out_last[1];
    out_seq[0] := out_seq[1];
  else
    undefine out_last[0];
    undefine out_seq[0];
  endif;
  undefine out_last[OUT_QUEUE-1];
  undefine out_seq[OUT_QUEUE-1];
  out_count := out_count - 1;
end;

function held_exists(): boolean;
begin
  return exists s: SlotIndex do slot[s] = HELD endexists;
end;

procedure reset_clk_dec();
begin
  channel_valid := false;
  undefine channel_type;
  undefine channel_slot;
  channel_delay := 0;
  for s: SlotIndex do
    slot[s] := FREE;
    rows_written[s] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  active := false;
  undefine active_slot;
  beats_taken := 0;
  undefine row_buffer;
  row_count := 0;
  start_pending := false;
  undefine start_slot;
  phase := IDLE;
  phase_count := 0;
  undefine decode_slot;
  undefine decode_half;
  seq_counter := 0;
  for h: HalfIndex do
    half_state[h] := EMPTY;
    undefine half_seq[h];
    words_read[h] := 0;
  endfor;
  fill_pointer := 0;
  drain_pointer := 0;
  out_count := 0;
  undefine out_last;
  undefine out_seq;
  sink_expect := 0;
  source_count := 0;

  power := ASLEEP;
  power_count := 0;
  clamp := true;
  core_reset := true;
  core_clock := false;
  if !SYNC_NO_RESET then
    request_sync := false;
    request_delay := 0;
    if request then request_delay := 2; endif;
  endif;
  if ACK_KEPT_THROUGH_RESET then
    ack := ack | request_sync;
  else
    if ack & !request_sync then error "acknowledge cleared by a clk_dec reset with the clamps set"; endif;
    ack := request_sync;
  endif;
  if !ack then
    reset_ack_low := true;
  endif;
end;

-- STARTSTATE

startstate "reset"
  request := false;
  request_sync := false;
  request_delay := 0;
  ack := false;
  reset_clk_dec();
  -- power-up: awake with the request low, as after the first wake
  power := AWAKE;
  clamp := false;
  core_reset := false;
  core_clock := true;
  request := false;
  request_sync := false;
  request_delay := 0;
  ack := false;
  ack_delay := 0;
  ack_pin := false;
  rail := true;
  reset_ack_low := false;
  quiet := false;
endstartstate;

-- ONE CLK_DEC CYCLE

ruleset firmware: Firmware; llr_valid: boolean; dec_ready: boolean; late: boolean; pass: boolean do
  rule "clk_dec edge"
    (!quiet | firmware = NONE
     | (firmware = START_SLOT0 & slot[0] = PENDING & !start_pending)
     | (firmware = START_SLOT1 & slot[1] = PENDING & !start_pending))
    & (firmware = NONE | !channel_valid)
    & ((firmware != LOAD_SLOT0 & firmware != LOAD_SLOT1) | source_count < SOURCE_DEPTH)
    & (!quiet | (llr_valid & dec_ready))
  ==>
  var
    crossing: Delay;
    arrive: boolean;
    core_reading: boolean;
    llr_ready: boolean;
    beat: boolean;
    row_write: boolean;
    gather_write: boolean;
    launch: boolean;
    out_read: boolean;
    beat_out: boolean;
    decode_done: boolean;
    target: SlotIndex;
    s: SlotIndex;
    h: HalfIndex;
  begin
    if late then crossing := 3; else crossing := 2; endif;

    -- COMBINATIONAL VIEW OF THIS CYCLE
    arrive := channel_valid & channel_delay = 1;
    core_reading := phase = READ;
    llr_ready := active & row_count < ROW_BUFFER & beats_taken < ROWS;
    beat := llr_ready & llr_valid & source_count > 0;
    row_write := row_count > 0 & (!core_reading | !CORE_READ_WINS);
    gather_write := phase = GATHER;
    decode_done := phase = GATHER & phase_count = WORDS - 1;
    launch := start_pending & phase = IDLE & power = AWAKE
              & slot[start_slot] = PENDING
              & (half_state[fill_pointer] = EMPTY | !START_NEEDS_HALF);
    out_read := !gather_write & half_state[drain_pointer] = FULL
                & words_read[drain_pointer] < WORDS & out_count < OUT_QUEUE;
    beat_out := out_count > 0 & dec_ready;

    -- CHANNEL MACRO PORT
    if core_reading & row_write then
      error "loader row write and core read on one channel macro in one cycle";
    endif;
    if core_reading then
      if rows_written[decode_slot] <= phase_count then
        error "core reads a channel row that is not yet written";
      endif;
    endif;

    -- LOADER
    if row_write then
      s := row_buffer[0].slot;
      if slot[s] != LOADING & slot[s] != PENDING then error "row written into a slot not being loaded"; endif;
      rows_written[s] := rows_written[s] + 1;
      row_pop();
      if LOADED_AT_LAST_ROW & rows_written[s] = ROWS then
        slot[s] := PENDING;
      endif;
    endif;
    if beat then
      row_buffer[row_count].slot := active_slot;
      row_buffer[row_count].row := beats_taken;
      row_count := row_count + 1;
      beats_taken := beats_taken + 1;
      if beats_taken = ROWS then
        if !LOADED_AT_LAST_ROW then slot[active_slot] := PENDING; endif;
        active := false;
        undefine active_slot;
        beats_taken := 0;
        source_count := source_count - 1;
      endif;
    elsif !active & queue_count > 0 then
      target := queue[0];
      if slot[target] = HELD
         | (LOAD_NEEDS_START & slot[target] = PENDING & !(start_pending & start_slot = target)) then
        queue_pop();                          -- refused, LOAD_ERR
        source_count := source_count - 1;     -- and its codeword is dropped
      elsif slot[target] = FREE then
        queue_pop();
        slot[target] := LOADING;
        rows_written[target] := 0;
        active := true;
        active_slot := target;
      endif;
    endif;

    -- DECODER
    if launch then
      if clamp | core_reset | !core_clock then error "start pulse to a core that is not awake"; endif;
      if half_state[fill_pointer] != EMPTY then error "decode overwrites a frame not yet sent"; endif;
      slot[start_slot] := DECODING;
      decode_slot := start_slot;
      decode_half := fill_pointer;
      half_state[fill_pointer] := FILLING;
      half_seq[fill_pointer] := seq_counter;
      seq_counter := (seq_counter + 1) % SEQ_COUNT;
      fill_pointer := (fill_pointer + 1) % HALVES;
      start_pending := false;
      undefine start_slot;
      phase := READ;
      phase_count := 0;
    else
      switch phase
      case READ:
        if phase_count = ROWS - 1 then
          phase := COMPUTE;
          phase_count := 0;
        else
          phase_count := phase_count + 1;
        endif;
      case COMPUTE:
        phase := GATHER;
        phase_count := 0;
      case GATHER:
        if decode_done then
          half_state[decode_half] := FULL;
          words_read[decode_half] := 0;
          if !pass & !held_exists() then
            slot[decode_slot] := HELD;
          else
            slot[decode_slot] := FREE;
            rows_written[decode_slot] := 0;
          endif;
          phase := IDLE;
          phase_count := 0;
          undefine decode_slot;
          undefine decode_half;
        else
          phase_count := phase_count + 1;
        endif;
      endswitch;
    endif;

    -- OUTPUT
    if beat_out then
      if out_seq[0] != sink_expect then error "frames leave out of decode order"; endif;
      if out_last[0] then
        sink_expect := (sink_expect + 1) % SEQ_COUNT;
        if FREE_AFTER_LAST_BEAT then
          h := drain_pointer;
          if words_read[h] != WORDS then error "last beat from a half not fully read"; endif;
          half_state[h] := EMPTY;
          undefine half_seq[h];
          words_read[h] := 0;
          drain_pointer := (drain_pointer + 1) % HALVES;
        endif;
      endif;
      out_pop();
    endif;
    if out_read then
      h := drain_pointer;
      out_last[out_count] := words_read[h] = WORDS - 1;
      out_seq[out_count] := half_seq[h];
      out_count := out_count + 1;
      words_read[h] := words_read[h] + 1;
      if !FREE_AFTER_LAST_BEAT & words_read[h] = WORDS then
        half_state[h] := EMPTY;
        undefine half_seq[h];
        words_read[h] := 0;
        drain_pointer := (drain_pointer + 1) % HALVES;
      endif;
    endif;

    -- COMMANDS REACH CLK_DEC
    if arrive then
      switch channel_type
      case LOAD:
        if queue_count = QUEUE_DEPTH then error "third load command"; endif;
        queue[queue_count] := channel_slot;
        queue_count := queue_count + 1;
      case START:
        if power = AWAKE & !start_pending then
          start_pending := true;
          start_slot := channel_slot;
        endif;
      case RELEASE_HOLD:
        for t: SlotIndex do
          if slot[t] = HELD then
            slot[t] := FREE;
            rows_written[t] := 0;
          endif;
        endfor;
      endswitch;
      channel_valid := false;
      undefine channel_type;
      undefine channel_slot;
      channel_delay := 0;
    elsif channel_valid then
      channel_delay := channel_delay - 1;
    endif;

    -- FIRMWARE ON HCLK
    if firmware != NONE then
      channel_valid := true;
      channel_delay := crossing;
      switch firmware
      case LOAD_SLOT0, LOAD_SLOT1:
        channel_type := LOAD;
        if firmware = LOAD_SLOT0 then channel_slot := 0; else channel_slot := 1; endif;
        source_count := source_count + 1;
      case START_SLOT0, START_SLOT1:
        channel_type := START;
        if firmware = START_SLOT0 then channel_slot := 0; else channel_slot := 1; endif;
      case RELEASE:
        channel_type := RELEASE_HOLD;
        undefine channel_slot;
      endswitch;
    endif;

    -- POWER SEQUENCER, FROM THE REGISTERED STATE
    switch power
    case AWAKE:
      if request_sync then power := SLEEPING; endif;
    case SLEEPING:
      if phase = IDLE & !launch then
        power := SLEEP_CLAMP;
        clamp := true;
      endif;
    case SLEEP_CLAMP:
      power := SLEEP_RESET;
      core_reset := true;
    case SLEEP_RESET:
      power := ASLEEP;
      core_clock := false;
      ack := true;
    case ASLEEP:
      if request_sync then
        ack := true;
      else
        power := WAKE_CLOCK;
        power_count := 0;
        core_clock := true;
        if !ACK_CLEARS_AFTER_WAKE then ack := false; endif;
      endif;
    case WAKE_CLOCK:
      if power_count = RESET_HOLD - 1 then
        power := WAKE_RELEASE;
        power_count := 0;
        core_reset := false;
      else
        power_count := power_count + 1;
      endif;
    case WAKE_RELEASE:
      power := WAKE_CLAMP;
      clamp := false;
    case WAKE_CLAMP:
      power := AWAKE;
      ack := false;
      reset_ack_low := false;
    endswitch;

    -- CROSSINGS OF THE HANDSHAKE
    if request_delay = 1 then
      request_sync := request;
      request_delay := 0;
    elsif request_delay > 1 then
      request_delay := request_delay - 1;
    endif;
    if ack_delay = 1 then
      ack_pin := !ack_pin;
      ack_delay := 0;
    elsif ack_delay > 1 then
      ack_delay := ack_delay - 1;
    endif;
    if ack_delay = 0 & ack != ack_pin then
      ack_delay := crossing;
    endif;
  end;
endruleset;

-- MODEM POWER CONTROLLER, FOUR-PHASE, ON HCLK

ruleset late: boolean do
  rule "modem requests sleep"
    !request & !ack_pin & rail & !quiet & request_delay = 0
  ==>
  begin
    request := true;
    if late then request_delay := 3; else request_delay := 2; endif;
  end;

  rule "modem drops the request"
    request & ack_pin & rail & request_delay = 0
  ==>
  begin
    request := false;
    if late then request_delay := 3; else request_delay := 2; endif;
  end;
endruleset;

rule "modem removes VDD_DEC"
  request & ack_pin & rail
==>
begin
  rail := false;
end;

rule "modem restores VDD_DEC"
  !rail
==>
begin
  rail := true;
end;

-- RESETS AND PROGRESS

rule "rst_dec_n alone"
  !quiet
==>
begin
  reset_clk_dec();
end;

rule "firmware and modem go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- The checker runs with stuttering detection: a quiet state that is not settled and
-- whose every move leads back to itself is reported as a deadlock. A settled state
-- hands control back to firmware and the modem.
rule "settled"
  quiet & !channel_valid & queue_count = 0 & !active & row_count = 0 & phase = IDLE
  & (forall h: HalfIndex do half_state[h] = EMPTY endforall) & out_count = 0
  & power = AWAKE & !request & !ack_pin & rail & request_delay = 0 & ack_delay = 0
==>
begin
  quiet := false;
end;

-- OWNERSHIP

invariant "a loading slot belongs to the active command or has rows in the buffer"
  forall s: SlotIndex do
    slot[s] = LOADING
      -> ((active & active_slot = s)
          | exists i: 0..ROW_BUFFER-1 do i < row_count & row_buffer[i].slot = s endexists)
  endforall;

invariant "a decoding slot belongs to the running decode"
  forall s: SlotIndex do
    (slot[s] = DECODING) = (phase != IDLE & decode_slot = s)
  endforall;

invariant "a pending slot has all its rows in the macro"
  forall s: SlotIndex do
    slot[s] = PENDING -> rows_written[s] = ROWS | !LOADED_AT_LAST_ROW
  endforall;

invariant "a running decode owns exactly one half"
  forall h: HalfIndex do
    (half_state[h] = FILLING) = (phase != IDLE & decode_half = h)
  endforall;

invariant "at most one held slot"
  !(slot[0] = HELD & slot[1] = HELD);

-- POWER

invariant "clamps set and core in reset while the rail is off"
  !rail -> (clamp & core_reset & phase = IDLE);

invariant "acknowledge low outside a wake or sleep only after a reset that found it low"
  (!ack & power != AWAKE & power != SLEEPING & power != SLEEP_CLAMP & power != SLEEP_RESET)
    -> reset_ack_low;

-- The acknowledge clears one cycle after the clamps open, at the end of a wake.
invariant "acknowledge high with open clamps only in the last cycle of a wake"
  (ack & !clamp) -> (power = WAKE_CLAMP & !request);
