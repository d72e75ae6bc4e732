Protocol models
===============

The load, decode, HARQ hold and power protocol of the block is checked with
two Murphi models before its RTL is written. We check them with Rumur (Debian
package ``rumur``). ``make model`` generates each checker, compiles it with
``cc -O2 -mcx16`` and runs it with 4 threads and a limit of five minutes. It
runs outside CI.

Both models follow the interface specification (sections Command channel,
Load command and LLR stream, Decode start and launch, Decoded-bit buffer and
output stream, HARQ hold and release, Power handshake, and the reset table).
Each model is sized where requests collide: two channel slots, two halves
of the decoded-bit buffer, a loader queue of two commands, two codewords
announced ahead of the stream, and a sleep request and a reset of either
clock domain at any point.

Every rule listed under Decisions below is a named boolean constant at the
top of its model. Setting one to false and running the model again gives the
counterexample quoted for it.

Messages model
--------------

``model/murphi/pdec_messages.m`` has one rule per message or event, in any
interleaving:

- firmware on hclk writes LOAD (new or retransmission, either slot), START
  (either slot), RELEASE and window words into the single command channel,
  which keeps AHB order and holds one command;
- hclk keeps the STATUS view (BUSY, STALE, HELD, held slot) from whole
  status copies taken after the last command;
- the loader keeps the slot table (free, loading, loaded, decoding, held,
  with a hold flag that stays on through the retransmission), its queue of
  two commands and the active command. The active command leaves the queue
  at its codeword's last beat, and the rows still in flight carry the
  loader's held slot and kept flag until a last-row message sets
  ``SLOT_LOADED``;
- the modem streams each announced codeword as one message, and the sink
  takes each frame as one message;
- the decoder keeps one pending START and one running decode, reserves a
  buffer half at launch and ends with pass or fail;
- the power sequencer (AWAKE, SLEEPING, ASLEEP, two wake steps), the
  request and acknowledge crossings, the modem's four-phase handshake and
  the rail;
- ``rst_dec_n`` alone, ``hresetn`` alone and both together at any point.

A message that its receiver does not expect in its state is an explicit
error rule (a third load command that finds the queue full, a window write reaching clk_dec during a
decode, a codeword with no loading slot, the request falling before the
acknowledge rose).

It checks:

- ownership: a loading slot belongs to the active load command, a decoding
  slot to the running decode, a running decode owns exactly one half, a held
  slot carries the hold, at most one slot is held;
- data: each codeword on the stream goes to the slot of its own load
  command, a retransmission joins the hold that firmware means (ghost hold
  numbers), a held slot takes no new codeword, no window write lands during a
  decode, no decode overwrites a frame not yet sent;
- order: frames leave in decode order;
- power: clamps set and core in reset whenever the rail is off, the
  acknowledge high only with the clamps set, the acknowledge cleared only
  with the clamps open and the core out of reset (a reset of both domains,
  which loads it from the request, excepted), and the acknowledge low
  outside a wake or sleep only after a reset that found it low;
- deadlock: from every state, once firmware and the modem stop asking (they
  may still start a loaded codeword), the block must reach a settled state
  with no command, codeword, decode or frame left and the core awake. The
  checker runs with stuck-state detection, so a state that is not settled
  and has no move left is reported.

Pipeline model
--------------

``model/murphi/pdec_pipeline.m`` is one rule per ``clk_dec`` edge, with
firmware's command, ``llr_valid``, ``dec_ready``, the crossing delay and the
decode result chosen freshly each cycle. All units update from the
registered state of the cycle before:

- the command channel, whose command arrives 2 or 3 cycles after it is
  written;
- the slot table and a ghost count of the rows of each slot in the channel
  macro;
- the loader with its queue of two commands, the active command, its
  two-row buffer and ``llr_ready`` (active command and buffer not full). A
  row is written when the core does not read the channel macro;
- the decoder with its pending START (snapshot of the slot), launch
  conditions, two channel reads, one compute cycle and two gather writes;
- the decoded-bit buffer, whose output side reads a word only in a cycle
  without a gather write, into a two-entry output queue, and frees the half
  after the last beat is taken;
- the power sequencer cycle by cycle (clamps, core reset one cycle later,
  clock stop, acknowledge; wake with the clock on, reset release, clamps,
  then AWAKE and the acknowledge cleared), with the request and acknowledge
  each arriving 2 or 3 cycles after they change.

It makes the same checks, and stops with an error where a clk_dec reset
clears the acknowledge. Deadlock is checked with stuttering detection,
because a clock edge is always possible: a state where firmware and the
modem have gone quiet, that is not settled and whose every move leads back
to itself is reported.

What the models leave out
-------------------------

The messages model:

- plain codewords, which behave as new ones that are never held;
- a third load command written before the active codeword's last beat has
  been sent (the model's firmware writes one only after it, as the
  interface notes allow), and the cycle between the last beat and the pop,
  which the model takes as one step: a command written after the last beat
  crosses to clk_dec in more than one cycle;
- beats within a codeword or frame, DEC_CFG checks, schedule errors, window
  reads, IRQ flags and the length of the internal resets (a reset is one
  event, and a reset of both domains is one event in which they overlap);
- the two cycles by which the core's reset follows the ``rst_dec_n`` pin
  ahead of the sequencer, and the crossing of the acknowledge's fall to
  hclk. The rule on the acknowledge is therefore checked where it is set
  and cleared, in the sequencer, as the RTL's assertion checks it;
- the hclk reset beyond what it does to the protocol (the status view becomes
  stale, the command in the channel is kept);
- firmware that writes a retransmission without seeing the hold (the model's
  firmware only writes one when STATUS is current and shows a hold).

The pipeline model:

- the pop of the load queue one cycle after the last beat. The model pops
  the active command at its last row, so the cycle between the last beat
  and the pop and the rows in flight behind it are checked by the messages
  model and the bench alone;
- retransmissions, window accesses and ``hresetn`` (the messages model has
  them). Holds come from failed decodes and end by RELEASE;
- sizes: a codeword is two rows, a frame two words, the wake holds the core
  reset 2 cycles instead of 6, the output queue has two entries instead of
  three, and the core reads the channel memory only in the first two cycles
  of a decode;
- ``rst_dec_n`` is a one-cycle event, not the stretched internal reset, and
  hclk is seen only through the crossing delays;
- a refused codeword is dropped at once instead of beat by beat.

Results
-------

Runs with 4 threads on the build machine, rules as listed below. The times
were taken with the machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 30

   * - model
     - states
     - rules fired
     - time
     - result
   * - pdec_messages
     - 9,900,938
     - 74,579,483
     - 121 s
     - no error
   * - pdec_pipeline
     - 2,871,994
     - 41,228,114
     - 52 s
     - no error

The messages model is kept small. It leaves a stale status's busy flag and
a released hold's number undefined, numbers codewords and holds from 0
again once nothing refers to them, folds the rail into the handshake, and
lets firmware and the modem go quiet only in states where the block has no
move of its own left. A quiet move is a subset of the others, so every
stuck state is still found.

``make model`` fails when ``rumur`` is missing, when a model does not
compile, when a property or deadlock check fails and when a run passes five
minutes. We saw each of these once: a copy of the models in the build folder
with the free-half rule turned off in the pipeline model and the refused
codeword drain turned off in the messages model (both runs failed with their
traces), ``RUMUR=rumur-absent``, a model file that is not Murphi, and
``MURPHI_TIMEOUT=5``. Each exited with status 2 from make.

Decisions
---------

Each rule below was forced by a counterexample in one of the models, unless
it says otherwise. The specification must state each one.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - id
     - rule
     - what breaks without it
   * - P1
     - A refused load command still takes its codeword: ``llr_ready`` rises and the N/8 beats are
       dropped.
     - The next queued command takes the refused codeword's beats, so a codeword lands in another
       command's slot (M1).
   * - P2
     - A load into a slot that holds a loaded codeword is refused unless a START for that slot is
       pending.
     - Hang: the load waits for a slot nobody starts while the one pending START waits for a codeword
       queued behind that load (M2, C1).
   * - P3
     - RELEASE also refuses a retransmission command that is still queued for the held slot.
     - The queued retransmission later joins a different codeword that failed in the same slot (M3).
   * - P4
     - Firmware writes one retransmission command per HOLD event. STATUS shows HELD until the
       extended decode ends, so HELD alone does not say whether the retransmission was announced.
     - A second retransmission for the same hold joins the next codeword held in that slot (M4).
   * - P5
     - The pending START, the running decode and a window access share one in-order command channel,
       and STATUS is stale, BUSY reading 1, from each command until a copy taken after it arrives.
     - A window write issued right after START lands in the schedule memory during the decode (M5).
   * - P6
     - A decode launches only on a free half of the decoded-bit buffer.
     - With the output stalled, the third decode overwrites a frame not yet sent (M6, C2).
   * - P7
     - The request capture flop, the acknowledge flop and both handshake synchronisers have no reset.
     - hresetn during SLEEPING makes clk_dec see the request fall before the acknowledge rose (M7).
       rst_dec_n while asleep starts a wake and releases the core reset on a dead rail (C3).
   * - P8
     - A clk_dec reset raises the acknowledge only with a high synchronised request, never by itself.
     - rst_dec_n while awake raises the acknowledge with the request low. A modem that has just
       raised its request takes it as permission and removes the rail while the core wakes (M8).
   * - P9
     - While asleep the acknowledge is set by a high request and cleared only at the end of a wake,
       one cycle after the clamps open.
     - The acknowledge falls as the wake starts, with the clamps set and the core in reset (M9, C4).
   * - P10
     - The core's channel read wins over the loader's row write, which waits in the two-row buffer.
     - Two accesses to one single-port macro in one cycle (C5).
   * - P11
     - A clk_dec reset alone never clears the acknowledge; only the end of a wake does. A reset of both
       domains loads it from the request, as at power-up.
     - ``pwr_sleep_ack`` falls with the clamps set and the core in reset, before any wake has run, so the
       modem takes the block as awake (M10, C6).

   * - P12
     - The active load command leaves the queue one cycle after its codeword's last beat, kept or
       dropped.
     - With the pop at the last row, a third command written after the last beat, while the rows wait
       for channel reads, finds the queue full and is refused, and the next codeword goes to the next
       command written (M11).
   * - P13
     - ``SLOT_LOADED`` is set at the last row from the loader's held slot and kept flag, never from the
       queue head.
     - After the early pop the head is the next command, and its slot is marked loaded before its own
       rows exist (M12; the design review's E1 has the hang of the same cause).

Checked and not forced:

- A buffer half may be freed when its last word is read into the output
  queue instead of when its last beat is taken. Both pass, so the earlier
  release is free to use.
- A START pending through a sleep, and a START refused while not AWAKE,
  raise no fault. Note that BUSY stays 1 while a START is pending, so the
  windows cannot be written during such a sleep.

Counterexamples and directed runs
---------------------------------

Traces are shortened to their messages (M) or cycles (C). Each becomes a
directed testbench run.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - id
     - trace
     - testbench run
   * - M1
     - LOAD A to slot 1, LOAD B to slot 1, A streams in. LOAD C to slot 0. B is refused (slot 1 loaded,
       no START). C becomes active and takes B's beats into slot 0. The same happens when a queued new
       load finds its slot held by a failure meanwhile.
     - ``load_refused_drain``: A (new, slot 0) decoding, LOAD C (slot 0) and D (slot 1) queued, A fails
       and is held. Check LOAD_ERR for C, C's beats dropped, D's LLRs bit-exact in slot 1.
   * - M2
     - LOAD A to slot 1, LOAD B to slot 1, START slot 0, A streams in. B waits for slot 1 and the
       pending START waits for slot 0. Nothing moves.
     - ``load_unstarted_slot``: the same sequence. Check LOAD_ERR for B within 100 cycles and that a
       later START of slot 1 decodes A.
   * - M3
     - A fails in slot 1 and is held while LOAD B to slot 1 waits. Firmware writes the retransmission
       of A, then RELEASE. B loads, fails and is held. The queued retransmission joins B.
     - ``release_queued_retx``: the same sequence. Check LOAD_ERR for the retransmission and B's
       LLRs unchanged in slot 1.
   * - M4
     - A held in slot 0, its retransmission loaded and decoding. Firmware writes a second
       retransmission (HELD still reads 1). The extended decode fails and ends the hold. C loads into
       slot 0, fails and is held. The second retransmission joins C.
     - ``retx_second``: the bench's firmware model keeps P4. A directed case writes the second
       retransmission with no new hold and checks LOAD_ERR.
   * - M5
     - START slot 1, then a window write before any status copy. The write reaches clk_dec while the
       START is pending.
     - ``window_after_start``: window write in the first hclk cycle after START and in each of the
       next 20. Check ERROR and the schedule unchanged.
   * - M6
     - Two decodes fill both halves with ``dec_ready`` low. A third START is accepted and its decode
       writes half 0 before frame 1 has left.
     - ``stall_third_start``: ``dec_ready`` low for 3 frames, then high. Check all three frames in
       order and bit-exact, and START_PENDING while both halves are full.
   * - M7
     - Request high, SLEEPING seen, hresetn. The captured request resets to 0 and the sequencer sees
       the request fall before it acknowledged.
     - ``hreset_sleeping``: hresetn while the sequencer waits for a decode to end. Check the sleep
       completes and the acknowledge rises.
   * - M8
     - rst_dec_n while awake with the request low. The acknowledge resets to 1, the modem raises its
       request, sees the acknowledge and removes VDD_DEC while the core leaves reset.
     - ``rst_dec_awake_request``: rst_dec_n and a request rise within 5 hclk cycles of each other, all
       offsets. Check ``pwr_sleep_ack`` rises only after the clamps are set.
   * - M9
     - Asleep, request dropped. The acknowledge falls as the core clock starts, with the clamps set.
     - ``wake_ack_order``: assert that ``pwr_sleep_ack`` falls only after STATUS.POWER reads AWAKE,
       and that a START written at the fall is accepted.
   * - M10
     - A reset while waking with the request high leaves the block asleep with the acknowledge high. The
       modem drops the request, and as the low request reaches clk_dec, rst_dec_n reloads the
       acknowledge from it. It falls with the clamps set and the core in reset. A reset at a later
       cycle of the wake, before the clamps open, does the same.
     - ``wake_reset``, the wake-reset run of the top testbench (``+test=power,wake_reset``): ``rst_dec_n`` and
       ``hresetn``, alone and together, at each cycle of a wake. Check that ``pwr_sleep_ack`` falls only
       after a whole wake, except after a reset of both domains.
   * - M11
     - LOAD A (new, slot 1) accepted, LOAD B (new, slot 0) queued. A streams to its last beat while its
       rows wait for the channel reads. LOAD C is written after A's last beat and reaches the loader
       while A is still queued: C is refused.
     - ``eco_race`` in ``+test=stream,eco_queue``: slot 1 decodes while K streams into slot 0, a third
       LOAD is written just after K's last beat. Check no LOAD_ERR and every codeword bit-exact in its
       own slot. It fails on an RTL that pops the queue at the last row.
   * - M12
     - LOAD A (slot 0) accepted, LOAD B (slot 1) queued. A streams and the queue pops; A's last row is
       written before B's first check, and slot 1 is marked loaded.
     - ``eco_short`` and ``eco_status_rows`` in ``+test=stream,eco_queue``: N = 64 back to back into
       alternate slots, and STATUS read back to back while the rows wait. Check that only slot 0 is
       loaded at A's last row and that slot 1 is loaded only after B's own.
   * - C1
     - Cycle 1 LOAD slot 0, cycle 4 LOAD slot 0, cycle 7 START slot 1, then quiet: the second load
       waits on slot 0 for ever.
     - Covered by ``load_unstarted_slot``.
   * - C2
     - Cycles 1 to 20: START slot 0, LOAD slot 0, LOAD slot 1, START slot 1, LOAD slot 0, START slot 0
       with ``dec_ready`` low. At cycle 23 the third decode writes a half still holding frame 1.
     - Covered by ``stall_third_start``.
   * - C3
     - Cycle 0 request, cycle 6 acknowledge and rst_dec_n. The request synchroniser resets to 0, the
       sequencer starts a wake, and the modem removes the rail at cycle 9 with the core reset released.
     - ``rst_dec_asleep`` and ``hreset_asleep``: each reset alone while VDD_DEC is off (core outputs
       forced unknown). Check clamps set, ``pwr_sleep_ack`` high and known, no unknown always-on output.
   * - C4
     - The acknowledge clears at the first wake cycle while the core is in reset.
     - Covered by ``wake_ack_order``.
   * - C5
     - The loader writes a row in the cycle the decode reads the root row of the same macro.
     - ``core_read_priority``: stream into slot 1 while slot 0 decodes. Assert one access per macro
       per cycle and that ``llr_ready`` falls when the row buffer is full.
   * - C6
     - Cycles 1 to 9: request, sleep and acknowledge. The request drops after cycle 9 and reaches clk_dec
       at cycle 11; rst_dec_n then clears the acknowledge while asleep.
     - Covered by ``wake_reset``.
