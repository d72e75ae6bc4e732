pdec specification
==================

pdec is a successive-cancellation (SC) polar decoder with special nodes and
incremental-redundancy HARQ (IR-HARQ) by matrix extension. The modem places
four of them on its data-channel path. Each takes 8-bit channel LLRs on a
64-bit valid/ready stream, decodes codewords of 64 to 2,048 bits and sends
the decoded bits, with their CRC-24 status, on a second 64-bit valid/ready
stream. Firmware configures it over a 32-bit AHB-Lite slave. The block runs
at 983.04 MHz (``clk_dec``, 32 times the 30.72 MHz sample rate) in ASAP7,
with the bus on its own asynchronous 400 MHz clock (``hclk``).

A failed codeword's channel LLRs stay in the block until its
retransmission arrives. The retransmission extends the code to twice its
length, and the block decodes the extended code from both sets of LLRs.
Between the two, the modem can switch off the rail of the decoding core.

Design
------

The block is built as two levels.

- The top ``pdec`` runs on the always-on rail VDD. It holds the two
  streams, the channel-LLR store, the node-schedule and bit-type memories,
  the decoded-bit buffer, the AHB-Lite slave and the power control.
- The hardened partition ``pdec_core`` (instance ``u_core``) runs on the
  switched rail VDD_DEC. It holds everything that descends the code tree:
  the sequencer, the f/g array, the internal-LLR memories, the special-node
  units and the partial sums.

Data flows from west to east:

1. Firmware writes a load command (length, kind, slot) for the next
   codeword. The loader then raises ``llr_ready`` and writes the streamed
   LLRs into channel memory, 32 LLRs a row.
2. Firmware writes the codeword's node schedule and bit-type map, then
   START. The core's sequencer walks the schedule. The f/g array reads
   32 LLRs a cycle, from the channel memory at the root and from the
   internal-LLR memories or the flop stages below it, and writes 16.
3. The special-node units decide each node in one visit. The decided
   bits go up the tree as partial sums and leave the core as one
   ``node_valid`` word a node, with a mask of the output bits.
4. The gather unit keeps the output bits, packs them into 64-bit words in
   the decoded-bit buffer and computes the CRC. The output unit sends the
   frame east on ``dec_data``, with ``dec_last`` and ``dec_crc_ok`` on the
   last beat, and the AHB slave raises ``irq``.

Every ``pdec_core`` port is synchronous to ``clk_dec``. Every core output
passes through a clamp on the VDD side before it reaches top logic. The
ports, registers, firmware sequences and reset behaviour are specified in
*pdec interface*. The decoding algorithm, with the code construction and
the exact node rules, is in *Decoding algorithm*.

Code and numbers
----------------

- A plain code has N = 2^n bits, 64 <= N <= 2,048. A first transmission
  that may be retransmitted is a mother code of 64 to 1,024 bits. Its
  retransmission doubles it to 2N by matrix extension, which turns some
  frozen bits of the mother code into parity-check-frozen (PC-frozen)
  copies of new information bits.
- Channel and internal LLRs are 8-bit two's complement, saturated to
  [-127, 127]. The stream never carries -128, and the loader saturates it
  to -127 if it does.
- The last 24 output bits of a frame are its CRC24C (3GPP TS 38.212,
  section 5.1, register initialised to 0). ``dec_crc_ok`` is 1 when the
  CRC of all K output bits is zero.
- The code construction is the polarization-weight (PW) order with
  beta = 2^(1/4), defined in *Decoding algorithm*, section Code
  construction. The reference model, the firmware scripts and the
  testbench all use it.
- The core decodes rate-0, rate-1, REP, REP-2, SPC, SPC-2, RPC and PCR
  nodes of up to 64 bits in one visit, and rate-0 nodes up to 2,048. Each
  rule folds the node's encoded PC-frozen vector ``pc`` into its
  accumulator or parity target, as "Enabling Fast Polar SC Decoding with
  IR-HARQ", Section III derives it. The rules, their tie-breaking and the
  split rule for nodes whose PC-frozen source is not yet decided are in
  *Decoding algorithm*, sections Node types and Node detection and split
  rule.
- A PC-frozen bit takes its value from the decided copy of its source,
  found through the source table of the bit-type memory (section
  Bit-type memory), so no pairing order is assumed.
- Throughput: a plain rate-1/2 code of N = 2,048 (K = 1,024 output bits)
  decodes in at most 1,200 ``clk_dec`` cycles, the requirements' budget
  for 32 lanes, so 1,024 bits take at most 1,221 ns, about 0.84 Gb/s.
  The count runs from the cycle the core decode starts to the cycle the
  frame's last output bit is written to the decoded-bit buffer. The
  block shows the last frame's count in the DEC_CYCLES register, and the
  workload run of the testbench prints it as ``FIGURE decode_cycles N``
  (the worst frame of the run).
- Lanes: ``LANES = 32`` is built, with 16 f/g elements (section Lane
  count). The requirements accept 32 to 128 lanes after trial synthesis,
  with a budget of 1,200 cycles at 32 lanes, 850 at 64 and 650 at 128.
  128 lanes would need a 1,024-bit read and a 512-bit write in the same
  cycle from four single-port macros, so they cannot run at full rate
  with the planned memories, and we do not offer them.

Lane count
~~~~~~~~~~

The block was first built at 64 lanes. Its first syntheses gave 59,152
cells (46,126 in the partition and 13,026 at the top), well above the
estimate of about 48,000. We therefore planned 32 lanes, to be built if
two checks held:

- The 32-lane cycle model, which counts every f/g step by its child size,
  gives at most 1,170 cycles for the throughput code, 30 below the
  budget, before the RTL changes (finding L1).
- A trial synthesis at 32 lanes comes nearer the estimate of 48,000 cells
  than the 64-lane count of 59,152 (finding L2).

=================================  ========  ========
figure                             64 lanes  32 lanes
=================================  ========  ========
cycle budget of the requirements   850       1,200
synthesis, partition cells         46,132    42,162
synthesis, top cells               13,032    13,399
synthesis, all cells               59,164    55,561
=================================  ========  ========

The two syntheses are of commits 1bfcf03 (64 lanes) and d202046
(32 lanes) at the same settings. The cycle model
(``model/cycle_model.py`` on ``tests/cases/rate_half_2048.nodes``) gives
1,096 cycles at 32 lanes, and the core testbench and the workload run
measure the same within one cycle (section Pipeline and cycle budget).

Both checks hold, so the block is built at ``LANES = 32``, and sign-off
holds the workload figure to the specification's 1,200 cycles (goal
``bench_decode_cycles``). The partition loses 3,970 cells. Only the f/g
array and the core's channel input register halve, while the macro read
registers and the held rows stay whole rows and a row register gathers
the two halves of each result row. The top gains 367 cells with the
half-row select beside the channel macros. The block stays above the
estimate, and the planned size is corrected (see Floorplan). In the first
syntheses about 11,000 of the partition's cells were inverters behind
flops, because the only flops with a scan twin have an inverted output
alone.

Units
-----

=====================  =====  =======  =======  ==================================================
unit                   level  rail     clock    job
=====================  =====  =======  =======  ==================================================
``pdec_ahb``           top    VDD      hclk     AHB-Lite slave, registers, hclk side of the command
                                                channel and of the power handshake, ``irq``
``pdec_ctrl``          top    VDD      clk_dec  commands from hclk, decode launch, slot, hold and
                                                buffer-half bookkeeping, status copies to hclk
``pdec_loader``        top    VDD      clk_dec  LLR beats to 32-LLR rows, written to the slot of the
                                                load command
``pdec_chan_mem``      top    VDD      clk_dec  channel macros A and B, core reads before loader
                                                writes, half-row select for the core
``pdec_cfg_mem``       top    VDD      clk_dec  schedule and bit-type macros, sequencer reads and
                                                window accesses
``pdec_gather``        top    VDD      clk_dec  output bits of each decided node into 64-bit words,
                                                CRC24C
``pdec_out``           top    VDD      clk_dec  decoded-bit buffer, three-entry output queue,
                                                ``dec_*`` stream
``pdec_power_seq``     top    VDD      clk_dec  sleep and wake sequence, isolation register, core
                                                clock gate, core reset
``pdec_clamp_bank``    top    VDD      none     one AND2 clamp to 0 for each of the 172 core
                                                output bits
``pdec_reset_sync``    top    VDD      both     reset synchronisers, clk_dec release stretched
``pdec_seq``           core   VDD_DEC  clk_dec  schedule walk, bit types, ``pc`` of each node
``pdec_issue``         core   VDD_DEC  clk_dec  node visits to f/g row operations, node starts and
                                                combines
``pdec_fg_array``      core   VDD_DEC  clk_dec  16 f/g elements, 32 LLRs in and 16 out a cycle
``pdec_llr_regs``      core   VDD_DEC  clk_dec  operand and half-row selection, stage flops of 64
                                                LLRs or less, row register of two halves
``pdec_llr_mem``       core   VDD_DEC  clk_dec  four internal-LLR macros as pairs P0 and P1
``pdec_node_unit``     core   VDD_DEC  clk_dec  special-node decoders up to 64 bits, ``pc`` folded in
``pdec_psum``          core   VDD_DEC  clk_dec  partial sums in two 1R1W macros, combine network,
                                                g-step bits to the lanes
``pdec_copy_store``    core   VDD_DEC  clk_dec  decided copied bits by rank
=====================  =====  =======  =======  ==================================================

Each macro sits behind a wrapper (``pdec_sram_64x256``,
``pdec_sram_256x32``, ``pdec_sram_128x64``, ``pdec_rf_64x64``), and the
synchronisers (``pdec_sync2``), clock gate (``pdec_clk_gate``) and clamps
(``pdec_clamp_and``) are wrappers of library cells.

Memories
--------

The block has eleven macros. None has a write mask, so every write is a
whole row. Every macro output is registered before any logic, except that
the half-row select of the channel macros, a two-input multiplexer in the
top, lies in front of the core's channel register.

==============  ===================  =====  =====  ===========================================
memory          macro                count  level  organisation
==============  ===================  =====  =====  ===========================================
channel LLRs    fakeram7_64x256      2      top    A and B, two slots of 2,048 LLRs,
                                                   32 LLRs a row
internal LLRs   fakeram7_64x256      4      core   pairs P0 and P1, each a left and a right
                                                   macro (64 LLRs a pair row)
partial sums    fakeregfile_64x64    2      core   1R1W, left-child partial sums by stage
node schedule   fakeram7_256x32      1      top    one word a node visit, at most 256
bit-type map    fakeram7_256x32      1      top    words 0-127 types of 2,048 positions,
                                                   words 128-255 PC-frozen source table
decoded bits    fakeram7_128x64      1      top    two halves of 64 words, one frame each
==============  ===================  =====  =====  ===========================================

Firmware writes the schedule and bit-type memories through the AHB
windows described in *pdec interface*. Their word formats follow, and the
meaning of each field is in *Decoding algorithm*.

Node schedule memory
~~~~~~~~~~~~~~~~~~~~

One word a node visit, in SC order from word 0.

=======  =====  ==============================================================
bits     field  meaning
=======  =====  ==============================================================
[3:0]    type   0 RATE0, 1 RATE1, 2 REP, 3 REP2, 4 SPC, 5 SPC2, 6 RPC, 7 PCR,
                15 END (no node, ends the schedule)
[7:4]    s      node length 2^s
[18:8]   p      position of the node's first bit in the decode, a multiple
                of 2^s
[19]     pc     the node holds at least one PC-frozen bit
[31:20]  none   0
=======  =====  ==============================================================

Types are judged with PC-frozen bits counted as frozen. RATE0 may reach
s = 11 when it holds no PC-frozen bit. Every other node, and a RATE0 that
holds a PC-frozen bit, has s <= 6. Consecutive entries tile the decode
exactly (p of the next entry is p + 2^s). A gap, an overlap, a schedule
that reaches word 255 without END, or a PC-frozen bit whose source is not
yet decided stops the decode with a schedule error, and the core never
decides on a guess. The full list of schedule errors is in *Decoding
algorithm*, section Schedule walk and schedule errors.

Bit-type memory
~~~~~~~~~~~~~~~

- Words 0 to 127 hold a 2-bit type for each of the 2,048 positions of the
  decode, counted from the decode root. Word w holds positions 16w to
  16w + 15, position 16w + i in bits [2i+1:2i]. The types are 0 frozen,
  1 information, 2 copied information (the source of a PC-frozen bit) and
  3 PC-frozen.
- Words 128 to 255 hold the source table. For the j-th PC-frozen bit in SC
  order (j = 0 to 383), word 128 + j/3, bits [9 (j mod 3) + 8 : 9 (j mod 3)],
  hold the rank r (0 to 511) of its source among the copied bits in SC
  order. The core keeps the copied values in a 512-bit copy store by rank,
  and a PC-frozen bit takes the value copy_store[r]. The table exists
  because the extension pairs bits by reliability rank: for N = 1,024,
  K = 512, 71 of the 72 pairs differ from a pairing in SC order (finding
  R11).
- A plain decode outputs, in SC order, the bits of types 1 and 2. An
  extended decode (``cfg_harq`` = 1) outputs the bits of types 1 and 3.

Channel memory mapping
~~~~~~~~~~~~~~~~~~~~~~

The root f and g steps read the two LLRs of every pair (i, i + N/2) in
one cycle, so the two must lie in different single-port macros. A first
transmission of N is always written as the second half of the 2N code
(slot positions N to 2N - 1), because at loading time nobody knows
whether a retransmission will follow. Slot position q (0 to 2,047) of
slot t is stored at:

- macro = parity of q[10:5] (0 is A, 1 is B),
- row = {t, q[10:6]},
- lane = q[4:0], in bits [8 lane + 7 : 8 lane] of the row.

The two positions of a root pair differ in exactly one bit, bit n - 1 of
q, and n >= 6 puts that bit inside q[10:5]. Their parities therefore
differ, for a plain code, a first transmission in the upper half and an
extended decode alike. A and B are addressed separately, and the array
swaps the operands lane-wise where B holds the first one.

Worked example (design review finding R2). A mother code of N = 1,024
fails and is retransmitted, and the extended decode (2N = 2,048, slot 0)
starts with the root f step on pairs (i, i + 1,024).

==================  ==============  =======  =====  ===  =====
row read            positions q     q[10:5]  macro  row  lanes
==================  ==============  =======  =====  ===  =====
1, first operand    0 to 31         000000   A      0    0-31
1, second operand   1,024 to 1,055  100000   B      16   0-31
2, first operand    32 to 63        000001   B      0    0-31
2, second operand   1,056 to 1,087  100001   A      16   0-31
==================  ==============  =======  =====  ===  =====

Each row read takes two cycles, lanes 0-15 and then 16-31. In row read 2,
B holds the first operands, so the array swaps them. The
select that the first plan used (bit 9 XOR bit 8 of the position) puts
0 and 1,024 both in A, and so every other root pair of the extended
decode: the root steps would need two rows of one macro a cycle. The
first transmission's decode does not show the fault, only the extended
one does.

Rules the memories impose
~~~~~~~~~~~~~~~~~~~~~~~~~

- Pairs P0 and P1. Stage s of the internal LLRs lives in pair s mod 2.
  The f/g array reads one row of one pair (both macros, 64 LLRs), works
  on it in two cycles of 16 operand pairs, and writes whole rows of
  32 LLRs into one macro of the other pair, so a step never reads and
  writes the same single-port macro in one cycle. Stages of 64 LLRs or
  less are kept in flops beside the array, not in the macros.
- Core reads win. The loader (writes) and the core (root reads) share the
  channel macros. A loader row is written only in a cycle without a core
  read, so the core never waits. The loader buffers two rows of 32 LLRs
  and drops ``llr_ready`` when both are full, and after a last beat until
  that codeword's rows are written. A slot is never loaded and decoded at
  once, so the data never mix.
- One held slot. At most one channel slot is held for a retransmission,
  and the other keeps serving new codewords. A first transmission that
  fails while a slot is already held is reported and its slot freed, so
  the stream never waits behind two held codewords (finding R14).
- Load command per codeword. The loader places a codeword only from its
  own load command (length, kind and slot), given over AHB before the
  codeword streams in, and keeps ``llr_ready`` low until it holds the
  command for the codeword at hand, so a codeword that streams in during
  another decode is never placed by that decode's configuration (case S3).
  The kinds and their slot positions are in *pdec interface*.
- Queue of two load commands. The active command leaves the queue one
  cycle after its last beat, so a command written after that beat always
  finds an entry. The loader holds the slot and a kept flag of the
  codeword that it takes from the start of the stream until the last row,
  addresses the rows from them and marks the slot loaded from them at the
  last row (findings E1 and E4).
- The schedule and bit-type memories are written over AHB only while no
  decode is pending or running. An access during a decode gets an ERROR
  response. Each HARQ event therefore reloads both (up to 512 words).
  Back-to-back window writes take about 7.4 hclk cycles a word through the
  command channel, so the reload takes about 9.4 us, which is done while
  VDD_DEC is off (findings R15 and L4).
- Decoded-bit buffer. It holds two frames, one a half. A decode reserves
  a free half when it is launched, and the half is freed in the cycle after
  its last beat is taken on the ``dec_*`` stream. A START that finds no
  free half stays pending in clk_dec, so a stalled output never loses or
  mixes a frame (second review case S2). Gather writes win over reads for
  the output, and a three-entry output queue lies between the buffer and
  the stream (finding R13). While a frame leaves, each buffer word that the
  decode in the other half writes delays the stream by one cycle. With no
  decode running the frame leaves at one beat a cycle.

Pipeline and cycle budget
-------------------------

The core pipeline, its token stages, memory layout and hazard rules are
described in *Core pipeline*. This section sets the budget that the
pipeline must meet and records what it reaches.

The decode time has three terms, each counted from the node list of the
throughput code (plain, N = 2,048, K = 1,024, PW construction, 103
schedule words):

- Wide f/g steps, whose child has 64 LLRs or more, take child / 16
  cycles. A full tree down to 128 needs 640 (128 at each of the five
  stages from 2,048 to 128). Rate-0 subtrees skip some, which leaves 612.
- Narrow f/g steps, whose child has fewer than 64 LLRs, take one cycle
  for a child of 16 LLRs or fewer and two for a child of 32. The 139
  narrow steps take 169 cycles.
- Node visits, about 100, each cost the node start, the node unit's
  latency and the first g-step after it.

A naive pipeline at 64 lanes, with a macro round trip on every step and
about 7 cycles a visit, needs 950 to 1,200 cycles (finding R1). The
pipeline therefore removes the waits:

- A row operation of a step at stage 6 or above (a parent of 64 LLRs or
  more) is issued as two tokens, one for each half row of 16 operand
  pairs. The macro row pair is read once, for the first half, and the read
  register holds it for the second, so the second half follows the first
  at once. Results gather in a 256-bit row register and are written as
  whole macro rows with the second half.
- Every stage of 64 LLRs or less lives in flops beside the array. The f/g
  output feeds the array's operands and the node unit directly, so a
  narrow step costs one cycle for every 16 results and never touches a
  macro.
- A wide f-step starts on the row pair that the step before it kept in
  registers, filled half by half, so it never waits for its parent to be
  written. The held pair is written back in the second half of the
  step's second row, a cycle in which no token reads the pair.
- The node unit has a fixed latency of 3 cycles (``NODE_LATENCY``), which
  covers the 64-input REP and SPC reductions. The decided codeword goes
  straight into the combine network, so it reaches the lanes of the next
  g-step in the cycle the node unit presents it, well within the four
  cycles the requirement allows.
- The last g-step, which combines a just-decided partial-sum bit with a
  saturated LLR, is one cycle. Partial sums bypass their macros on the
  way to the lanes.
- Rate-0 nodes of 64 or fewer are decided by the core without a node-unit
  visit or an LLR step.

The cycle model counts the pipeline with the same token rules as the RTL:

=============================================  ========  ========
term                                           32 lanes  64 lanes
=============================================  ========  ========
wide f/g steps                                 612       306
narrow f/g steps                               169       139
node visits (102), start, drain and output     315       316
total (cycle model)                            1,096     761
core testbench                                 1,096     761
workload run, worst frame                      1,097     762
budget                                         1,200     850
=============================================  ========  ========

The throughput code decodes in 1,096 cycles, 104 cycles (8.7%) below the
budget, and the core's own testbench measures the same 1,096. The node
term is about three cycles a visit, plus 8 cycles from the decode start
to the first token and 5 from the last decision into the decoded-bit
buffer. The block's figure is the worst frame of the workload run, read
from DEC_CYCLES, and sign-off holds it to 1,200. The workload run
(back-to-back random rate-1/2 frames of 2,048) reads 1,097 cycles, one
more than the model, about 0.92 Gb/s. The 64-lane column comes from
``model/cycle_model.py --lanes 64`` and the runs of the 64-lane RTL. If a
later change takes the count close to 1,200, the microarchitecture
changes first (two f-levels a cycle below 16, larger REP and SPC nodes),
not the target.

Clocks, resets and modes
------------------------

============  =================  ===========================  ==========  ============================
clock         port side          func                         shift       uncertainty (setup, hold)
============  =================  ===========================  ==========  ============================
``clk_dec``   south, mid-edge    1.01725 ns (983.04 MHz)      10 ns       30 ps, 8 ps
``hclk``      north              2.5 ns (400 MHz), async      10 ns       30 ps, 8 ps
============  =================  ===========================  ==========  ============================

==========  ==================================  ===========================  ============================
mode        clocks                              ``scan_en``, ``test_mode``   constraints
==========  ==================================  ===========================  ============================
``func``    clk_dec 1.01725 ns, hclk 2.5 ns     0, 0 by case analysis        pdec_func, pdec_core_func
``shift``   both 10 ns (100 MHz scan shift)     1, 1 by case analysis        pdec_shift, pdec_core_shift
==========  ==================================  ===========================  ============================

==============  ===========  ===================================================
reset           clock        path
==============  ===========  ===================================================
``rst_dec_n``   clk_dec      two-stage synchroniser, release stretched to at
                             least 10 cycles of reset, to every clk_dec flop of
                             the top
``hresetn``     hclk         two-stage synchroniser to every hclk flop
core ``rst_n``  clk_dec      from ``pdec_power_seq``, asserted directly by the
                             ``rst_dec_n`` pin, held while asleep and waking,
                             released in test
==============  ===========  ===================================================

- No port is on a divided or derived clock. The core's clock is clk_dec
  through the core clock gate, whose enable changes only while the core is
  in reset.
- hclk and clk_dec are asynchronous. Requests cross both ways through
  two-stage synchronisers, and held data are qualified by them. Every
  crossing path is bounded by a maximum delay of 1.0 ns.
- The AHB-Lite ports, ``irq`` and the ``pwr_*`` handshake are timed on
  hclk with 1.2 ns budgets. On clk_dec a 1.2 ns output budget would leave
  1.01725 - 1.2 - 0.03 = -0.21 ns before any clock insertion (finding R3).
- Every reset is synchronous and active low. Flops that hold only data
  have no reset, and nor do the handshake and command-channel flops named
  below.

A reset of one domain alone keeps the other domain working, and no port
accepts a transfer while the logic behind it is in reset. *pdec
interface*, section Clocks and resets, gives the full behaviour of each
reset. The rules below are the ones the plan rests on:

- The ``pwr_sleep_req`` capture flop, the ``pwr_sleep_ack`` output flop
  and both handshake synchronisers have no reset. They keep tracking their
  inputs through a reset of either domain, so a reset never starts a wake
  on a dead rail (second review case S1).
- The power sequencer resets to asleep: clamps set, core in reset, core
  clock stopped. ``rst_dec_n`` alone never clears its acknowledge, and a
  high request sets it. A reset while asleep therefore keeps the core
  asleep and the acknowledge high (finding R10), and a reset during a wake
  keeps ``pwr_sleep_ack`` high until the wake that follows the reset has
  ended (finding A2). A reset while awake with the request low leaves the
  acknowledge low.
- ``hresetn`` alone does not reach the power sequencer, so the sequence
  and the acknowledge carry on as if it had not happened. Only a reset of
  both domains together, as at power-up, loads the acknowledge from the
  synchronised request.
- ``hresetn`` alone never corrupts a command or window write that has
  entered the command channel. The channel's held address, data and
  request have no reset, and clk_dec carries the command out with the data
  taken in the first cycle of its data phase (finding R9). Nothing enters
  the channel while the internal hclk reset acts, so an access still in
  its wait states is dropped. START copies ``DEC_CFG`` into that channel,
  so a decode started just before ``hresetn`` runs with the configuration
  it was given (case S5), and a new command waits until the channel is
  idle.
- After ``hresetn`` the hclk status is stale, with ``BUSY`` reading 1,
  until the second status copy after the reset and after the acknowledge
  of any command then in the channel. A window access in the first cycle
  after the reset therefore gets ERROR (finding R9).
- ``rst_dec_n`` drops the running decode, the load commands, the slot
  bookkeeping and any frame not yet sent. The contents of the channel,
  schedule and bit-type memories are kept.

Clock insertion
~~~~~~~~~~~~~~~

The modem balances the block against its neighbours, so ``clk_dec`` has
at most 350 ps insertion delay and 80 ps skew over every clk_dec register
of both levels, at SS with the 5% late derate. The clock enters mid-south.
The core's clock gate sits at the core's clock pin, right above the port,
and the split is:

===========================  ===========
part                         budget
===========================  ===========
port to core clock pin       50 ps
core tree, pin to registers  270 ps
sum                          320 ps
with 5% late derate          336 ps
limit                        350 ps
===========================  ===========

(50 + 270) x 1.05 = 336 ps, which leaves 14 ps. The first plan's split
(110 ps to the pin, 220 ps in the core) came to 346 ps and had no room
for a 270 ps core tree, which is plausible for a partition of this size.
With it, the first split would have reached 399 ps (finding R7). The top's own
clk_dec sinks are balanced to the core's mean arrival, which keeps the
80 ps skew across both levels. A trial clock tree at the first placement
checks the split before routing.

Power domains
-------------

==========  ========  ==========  ==============================================
domain      supply    nominal     contents
==========  ========  ==========  ==============================================
PD_TOP      VDD       0.7 V       everything but the core, always on
PD_CORE     VDD_DEC   0.7 V       ``pdec_core``, switched off by the modem
==========  ========  ==========  ==============================================

The UPF names PD_TOP and PD_CORE and puts an isolation strategy on the
PD_CORE outputs that matches the clamps drawn in the RTL. Every core
output is clamped to 0 by an AND2 on the VDD side. The clamp enable is
the isolation register (clk_dec, VDD) AND NOT ``test_mode``, so the
core's scan outputs pass in test. The clamps are kept through layout as
drawn (no cell merged with them and no buffer ahead of them), which the
project's isolation check judges on the routed top. While asleep, the channel LLRs, the
schedule and the bit-type map keep their contents on VDD. The core's
memories are lost and not needed, since every decode starts from the
channel LLRs.

Sleep sequence, with ``pwr_sleep_req`` and ``pwr_sleep_ack`` on hclk and
the sequencer on clk_dec behind synchronisers:

1. The modem raises ``pwr_sleep_req``.
2. The block launches no new decode and refuses a new START. If a decode
   is running, the sequencer waits for the core's last decision. It does
   not wait for the gather unit, the output stream or the loader, which
   keep working. The frame's last words can reach the buffer while the
   core sleeps, so ``RUNNING`` can read 1 with ``POWER`` = SLEEPING or
   ASLEEP.
3. The sequencer sets the clamps, then holds the core in reset, then stops
   its clock.
4. ``pwr_sleep_ack`` rises. The modem may then remove VDD_DEC.

Wake sequence:

1. The modem restores VDD_DEC and drops ``pwr_sleep_req``.
2. The sequencer starts the core clock with the core reset held for at
   least 4 core clock edges, then releases the reset.
3. It releases the clamps.
4. ``pwr_sleep_ack`` falls.

Rules of the handshake:

- Wake starts on the level of the synchronised request, never on its
  edge.
- While asleep, a high synchronised request sets the acknowledge and a low
  one never clears it. Only the end of a wake, after the clamps are
  released, clears it, so the acknowledge never pulses low during a wake
  (case S4). A request that rises during a wake is served after the wake.
- A START while sleeping, asleep or waking is refused with an error flag.
  A START accepted before the request stays pending and is launched after
  the wake.
- ``pwr_sleep_ack`` falls only after a whole wake, with the core reset
  and the clamps released, whatever either reset does alone. A
  ``rst_dec_n`` during a wake puts the sequencer back to asleep with the
  acknowledge still high, and the wake runs again from its first step once
  the reset ends. ``hresetn`` alone does not touch the sequence.
- The rule is kept at the sequencer, which sees the ``rst_dec_n`` pin two
  cycles after the core does. The sequencer sets its acknowledge one
  clk_dec cycle after ASLEEP and clears it as the state becomes AWAKE.
  ``pwr_sleep_ack`` is the second stage of a two-stage hclk synchroniser
  of that acknowledge, so it follows 1 to 2 hclk cycles later. A
  ``rst_dec_n`` that arrives in those last cycles resets a block that has
  already woken, as a reset while awake does.
- A reset of both domains together is a power-up. The acknowledge is then
  loaded from the request, so with the request low it falls while the
  block wakes, and the power controller must treat such a reset as a new
  start of the handshake.

The cycle-level sequence, the status bits and the error flags are in
*pdec interface*, section Power handshake, and the model of the handshake
is in *Protocol models*.

Protocol rules
--------------

The load, decode, hold and power protocol between hclk, clk_dec and the
core is model-checked at its smallest colliding size (two slots, two
buffer halves, a queue of two load commands), once at the level of its
messages and once cycle by cycle. Each rule below was forced by a
counterexample of the models, and the ids are those of *Protocol models*,
section Decisions, which also gives the counterexamples and their
directed testbench runs.

- P1. A refused load command still takes its codeword: ``llr_ready``
  rises and the N/8 beats are dropped. Otherwise the next queued command
  takes the refused codeword's beats into its own slot.
- P2. A load into a slot that holds a loaded codeword is refused unless a
  START for that slot is pending. Otherwise the load can wait for a slot
  that nobody starts while the pending START waits for a codeword queued
  behind it.
- P3. RELEASE also refuses a retransmission command still queued for the
  held slot, so it cannot join a later codeword held in that slot.
- P4. Firmware writes one retransmission command for each HOLD event.
  ``STATUS.HELD`` stays 1 until the extended decode ends, so it does not
  say whether the retransmission was already announced.
- P5. START, LOAD, RELEASE and window accesses share one in-order command
  channel, and the hclk status is stale, with BUSY reading 1, from each
  command until a copy taken after it has arrived. A window write right
  after START is therefore refused.
- P6. A decode is launched only on a free half of the decoded-bit buffer
  (case S2).
- P7. The request capture flop, the acknowledge flop and both handshake
  synchronisers have no reset (case S1).
- P8. A clk_dec reset raises the acknowledge only with a high synchronised
  request, never by itself, so a reset while awake never raises it without
  a request (finding R10).
- P9. While asleep the acknowledge is set by a high request and cleared
  only at the end of a wake, one cycle after the clamps open (case S4).
- P10. The core's channel read wins over the loader's row write, which
  waits in the two-row buffer.
- P11. A clk_dec reset alone never clears the acknowledge. Only the end of
  a wake does, so a wake cut short by the reset must run again in full
  before ``pwr_sleep_ack`` falls (finding A2).
- P12. The active load command leaves the queue one cycle after its
  codeword's last beat. With the entry freed at the last row instead, a
  third load command written after a last beat meets a full queue.
- P13. The last row marks its slot loaded from the loader's held slot and
  kept flag. Taken from the queue head, the mark falls on the next
  command's slot with nothing written, and the slot that was written is
  never marked.

*pdec interface* states P1 to P5, P12 and P13 at the ports, and the RTL
follows them. The directed runs of the model's cases (``+test=models``)
and the top's unit tests ``load_refused_drain``, ``load_unstarted_slot``,
``release_queued_retx`` and ``retx_second`` fail on a controller without
P1 to P4 and pass on this one.

The pipeline model also passes with a slot counted as loaded at its last
beat and with a buffer half freed when its last word is read. We keep the
stricter rules (last row in the macro, last beat taken), since they do not
rest on the pipeline's timing. The pipeline model pops the load queue at
the last row, so P12 and P13 rest on the messages model and the
testbench.

IR drop
-------

The requirement is a static drop within 3% on each rail at 1.25 times the
power of back-to-back decodes with random LLRs while the next codeword
streams in. The drop scales with current, so at the workload's own power,
which sign-off analyses, the limit is 3% / 1.25 = 2.4%. The workload run
of the testbench gives that activity: back-to-back rate-1/2 frames of
2,048 random LLRs, each streaming in while the one before it decodes. The two levels' drops on VDD_DEC and VSS add, so the 2.4% is
split between them:

=======  ==========  =========  =====
rail     core share  top share  sum
=======  ==========  =========  =====
VDD_DEC  0.6%        1.8%       2.4%
VDD      none        1.8%       1.8%
VSS      0.6%        1.8%       2.4%
=======  ==========  =========  =====

The core share covers the drop from the core's M7 pins to its cells. The
top share covers the spreading from the bumps through M9 and M8 to the
core's pins, and to the top's own cells.

Most of the drop lies in the spreading from the bumps through M9 and M8,
so the top takes the larger share (finding R4). The partition's own drop,
fed along its M7 pins, is the small part, a few tenths of a percent. Each
level's sign-off holds its own share. Bumps are modelled as feed points at
50 um pitch on the M9 straps, each rail's bumps over its own region, with
the pad's footprint on the straps.

Macro power. The requirement counts 3 mW for each 64x256 macro and 1 mW
for each other macro. Each macro's Liberty view already charges 1.345 pJ
on every clock edge and 128.9 uW of leakage, so a macro clocked every
cycle draws 2 x 1.345 pJ x 983.04 MHz + 0.129 mW = 2.77 mW, and a
register file, with a read and a write clock, about 5.4 mW. Adding the
full 3 mW on top would count a 64x256 at 5.8 mW (finding R12).
The power analysis therefore adds to each macro only the shortfall of its
Liberty power against the requirement's figure: 3.0 - 2.77 = 0.23 mW for
each 64x256, and nothing for the others, which Liberty already puts above
1 mW.

Floorplan
---------

The core area of the die is a 1.4:1 rectangle of 233.82 x 166.86 um, in
which the standard cells and macros of both levels fill 52% of the area.
It was fixed at RTL freeze from the areas measured on the first routed
32-lane layouts (below), and the top's sign-off configuration holds it as
a goal on the core area. A first cut of 232.8 x 166.32 um, sized from the
syntheses, came before it; at 64 lanes the core was 235.6 x 168.2 um.

::

                         north: AHB-Lite, irq, pwr_*
   +------------+------------------------------------------------+--------+
   |[sched][bt] |  AHB slave, registers, crossings, power seq    |        |
   |(pins east) +------------------------------------------------+        |
   |            | L0 (pins E)        [psum rf0]       R0 (pins W) | gather |
   | channel A  |                                                | CRC    |
   | (pins east)|=> 256-bit      f/g array, node units,          | [buf]  |
   | loader     |   channel      sequencer, partial sums         |        |
   | channel B  |   bus                                          | dec_*  |
   | (pins east)| L1 (pins E)        [psum rf1]       R1 (pins W) | (east) |
   |            +------------------------------------------------+        |
   | llr_* (west)         core clock gate, clock root                      |
   +--------------------------- clk_dec (mid-south) -----------------------+

Outline
~~~~~~~

Utilization is counted flat: the standard-cell area of both levels plus
the eleven macros, over the die area. The partition therefore counts with
its contents, not its outline. Counting its outline as used area would
grow the die to about 295 x 211 um, with the top's own rows about 6%
full, and the requirement's 52% would no longer describe the block. Each
level's own density follows from the bands below.

The macro areas are the kit's LEF sizes:

=====================  =====  ===============  ==========  ===========
macro                  count  size (um)        each (um2)  total (um2)
=====================  =====  ===============  ==========  ===========
fakeram7_64x256        6      33.25 x 46.80    1,556.1     9,336.6
fakeram7_256x32        2      8.36 x 42.00     351.1       702.2
fakeram7_128x64        1      16.72 x 21.60    361.2       361.2
fakeregfile_64x64      2      8.36 x 28.00     234.1       468.2
all macros             11                                  10,868.2
=====================  =====  ===============  ==========  ===========

The plan assumed about 48,000 cells of about 0.17 um2 each, about
8,300 um2, which gave (8,300 + 10,868) / 0.52 = 36,862 um2 and a die of
about 227 x 162 um. The 32-lane syntheses have more cells than that
(55,561) but less area (7,424 um2), because the cells average 0.134 um2.
The planned size is therefore corrected to about 56,000 cells. Layout
then adds scan flops, taps and repair buffers. At 64 lanes the routed
cells with taps came to 1.20 times the synthesized area in the partition
and 1.41 times at the top, and the first cut took the same factors:

===========  ========  ===============  ==================
part         cells     synthesis (um2)  after layout (um2)
===========  ========  ===============  ==================
partition    42,162    5,748            6,910 (x 1.20)
top          13,399    1,676            2,360 (x 1.41)
macros       11        10,868           10,868
sum                                     20,138
===========  ========  ===============  ==================

- die area at 52%: 20,138 / 0.52 = 38,727 um2,
- width at 1.4:1: sqrt(1.4 x 38,727) = 232.8 um, height 232.8 / 1.4 =
  166.3 um, 166.32 um in whole rows.

The first routed layouts on that cut (runs 37 and 40 in *Runs*) held
7,016 um2 of partition cells and 2,412 um2 of top cells, with taps, so
with the macros 20,296 um2. The frozen outline follows from them:

- die area at 52%: 20,296 / 0.52 = 39,031 um2,
- width at 1.4:1: sqrt(1.4 x 39,031) = 233.8 um, height 233.8 / 1.4 =
  167.0 um, 166.86 um in whole rows (233.82 um on the site grid).

Each 1,000 um2 of cells more would move the die by about 6 x 4 um. The
floorplan check measures the utilization on the placed layouts.

Bands and partition
~~~~~~~~~~~~~~~~~~~

==================  ===============  ==========================================
region              size (um)        contents
==================  ===============  ==========================================
west band           45 x 167         schedule and bit-type macros side by side
                                     (16.7 x 42), channel A and B
                                     (33.25 x 46.8 each), loader, ``llr_*``
north band          17.3 tall        AHB slave, registers, crossings, power
                                     sequencer
east band           28.7 x 167       gather unit, CRC, decoded-bit buffer
                                     (16.72 x 21.6), output queue, ``dec_*``
south channel       7 tall           clock root, core clock gate, east-west
                                     routes
partition           158.0 x 140.4    everything on VDD_DEC
==================  ===============  ==========================================

- The west band's macros stand from north to south, all mirrored so their
  pins face east, towards the partition: 42 + 46.8 + 46.8 = 135.6 um of
  macros in 166.9 um. The 42 um tall 256x32 macros never fit a north band
  (finding R5). 42 um of width holds a 33.25 um macro with its 1 um halo,
  a 3 um band for hold buffers in front of its pins and the loader.
- The east band holds the decoded-bit buffer with its halo and pin band.
- The partition fills what the bands leave, 158.0 x 140.4 um. Its
  expected contents, 13,603 um2 with its six macros, fill about 61% of
  its own core, and the top's bands about 40% of theirs. The sum is the
  52% of the die, which scripts/check_floorplan.py measures flat on the
  placed databases of both levels.
- Inside the partition, the four internal-LLR macros sit in its corners,
  pair P0 across the north and P1 across the south, with the left macros'
  pins facing east and the right macros' pins facing west. The two
  partial-sum register files stand in the middle of the north and south
  edges, pins towards the array, each where one M7 strap of each net
  crosses it (in the middle of an edge they first fell between two ground
  straps and read 0.63% of ground drop). The f/g array, the partial sums and the
  REP and SPC reduction trees fill the central band.
- Every macro has a 1 um halo, and the band in front of its pins is kept
  free of logic through placement, which leaves room for about five hold
  buffers on each SRAM input.

Partition pin budget
~~~~~~~~~~~~~~~~~~~~

The partition has 512 signal pins. Its west edge carries the channel
read port: ``chan_data`` (256 bits, 16 LLRs of each channel macro), the
two 6-bit row addresses, ``chan_rd`` and ``chan_half``, 270 pins.
West-edge pins go on the horizontal layers M4 (48 nm pitch) and M6
(64 nm pitch), and the west macros block M1 to M4 only.

In the plan the partition was 120 um tall, and its two west macros
(46.8 um each) left a 26.4 um gap. At two tracks apart the gap holds
26.4 / 0.096 = 275 pins on M4 and 26.4 / 0.128 = 206 on M6, about 480,
too few for the 525 pins of the 64-lane bus (finding R6). The bus
therefore entered along the whole west edge on M6, over the west macros,
with M4 pins in the gap, and its routes cross the macros on M5 to M7 to
the central band. The 32-lane bus needs about as many pins as 26 um of M4
holds at two tracks apart, about 270, so M4 alone leaves it no margin
(finding L3).

We keep the whole-edge placement. The partition is 140.4 um tall, and
its west internal-LLR macros leave a 46.8 um gap. Macro A's 128 bits
enter the north half and macro B's the south half, in line with the
channel macros in the west band, on M6 over the west macros and on M4 in
the gap. The row requests and ``chan_half`` sit on M6 in the middle. The
bus uses a small part of the 1,096 M6 slots and 487 M4 slots of the edge.
Decided bits (``node_*``) leave the east edge, the sequencer's memory port
(``sched_*``, ``btype_*``) and the control pins the north edge, and the
clock, scan and test pins the south edge, next to the core clock gate.

Port budgets
~~~~~~~~~~~~

The partition is closed against a budget at every pin: the time that the
top takes on its side, counted from the partition's mean register clock.
We derive each budget from the routed top, with both levels' routed
netlists and parasitics linked flat, and from the placed top, with ideal
clocks and estimated wires, since a step of ``make signoff`` holds the
budgets against each. An input's figure is the top's latest and earliest
arrival, an output's the top's share of the period and its hold
requirement, the worst of SS and FF in each mode. The budget adds a
margin of 40 ps to a late figure and takes 20 ps from an early one,
rounded outwards to 10 ps, and takes the outermost of the two views. A
budget that the figures would relax keeps its earlier value, so that a
new derivation never gives the partition time that an earlier top did
not leave it. The margin covers the partition's clock mean and the top's
routes moving when either level is built again.

========================================  ==========  ==========
pins (functional mode)                    early, ps   late, ps
========================================  ==========  ==========
``rst_n``, ``start``, ``cfg_*`` in        20          300
``chan_data`` in                          40          480
``sched_data``, ``btype_data`` in         200         420
``scan_in`` in                            -10         470
``chan_rd``, ``chan_addr_*`` out          -50         510
``sched_*``, ``btype_*`` requests out     -60         310
``chan_half`` out                         10          380
``busy``, ``done``, ``sched_error`` out   -20         300
``node_*`` out                            -40         510
``scan_out`` out                          10          530
========================================  ==========  ==========

An output's early budget is its minimum output delay. It is negative
where the top's capture clock comes later than the partition's mean, so
that the partition holds its data that much longer. In shift every late
budget is 2 ns, a fifth of the period, except the scan pins, which take
the top's own 2 ns and its buffers (2.07 ns in, 2.13 ns out). The early
budgets are those of functional mode.

``make check-budgets-top`` holds the budgets against the placed top and
``make check-budgets-routed`` against the routed one, and both are steps
of ``make signoff``. The half-row select of ``chan_data`` is held in 32
copies beside the multiplexers: with a single register the routed top
delivered the bus 657 ps after the mean clock, 227 ps over the budget of
the time. The spare cells and the denser M8 grid, added to the top after
the first derivation, moved ``chan_half``, ``node_mask`` and ``rst_n``
later by up to 57 ps, past their budgets on one view or the other; the
budgets above were derived again from that top.

Grids
~~~~~

- The core draws M1 to M7, with its VDD_DEC and VSS pins on M7.
- The top draws M1 to M7 for VDD outside the core, and M8 and M9 over the
  whole die: VDD_DEC straps over the core, VDD elsewhere, VSS everywhere.
- Signals use M1 to M7 only. M8 and M9 carry power.

Spare cells
~~~~~~~~~~~

Both levels carry sets of spare cells, so that a fix after tapeout can be
made in the metal layers alone. A set can rebuild a few gates of control
logic and one register. It holds inverters, NAND2 and NOR2 gates, an AOI22
and an OAI22, an AO22 that serves as a multiplexer (the kit has none, and
the set's inverter gives the select's other phase), and one SDFHx1, the
flop of the scan chains. The partition's sets also have a buffer. The top's
are one cell lighter, because its logic lies in narrow bands and needs
more sets for each cell (a NAND2 with its inputs joined and the inverter
make a buffer there). Each set has one TIELO that holds every input of the
set low, clock and scan pins included. The outputs are left open.

``flow/spares.tcl`` adds the sets on the global placement, in the scan
stitching stage once the chains stand, so no spare flop joins a chain. It
cuts the core into squares of the level's spare pitch, and every square
with at least a quarter of the fullest square's rows gets a set in the
middle of its rows. A thinner strip beside a macro gets one only where its
rows are out of reach of the others. Sets never stand in a macro, its halo
or a hold-buffer band. In the partition the sets cover the lane array and
the central band, on VDD_DEC like every cell there. At the top they stand
in the bands round the channel macros, the decoded-bit buffer and the
partition, on VDD, and none lies over the partition. The spare gates,
the tie cells and the tie nets are dont_touch. The flops are left free,
because the tree builder stops on a kept flop, but all their pins are on
the kept tie net.

Spare instances are named ``spare_<set>_<kind><n>`` (``spare_12_flop0``).
The scan checks (``scripts/sim/scan_chains.py``, ``check_floorplan.py``
and the broken netlist of ``make check-scan-case``) set spare flops apart
by that name, and the flow's constraint check leaves their tied clock pins
off its list of unclocked registers. ``scripts/check_spares.py`` checks
each set's cells, ties and open outputs, its place outside the keep-outs,
and the farthest point of any standard-cell row from the middle of a set,
which must be within the 20 um reach. It fails on the case of ``make
check-spares-case``. The figures below are from the routed layouts (``make
check-spares-core check-spares-top`` in run 58):

=========  ====  ===  ====  ===  ===  ===  ====  ===  ====  =====  =====  ===========  ========
level      sets  inv  nand  nor  aoi  oai  AO22  buf  flop  cells  share  pitch (um)   farthest
=========  ====  ===  ====  ===  ===  ===  ====  ===  ====  =====  =====  ===========  ========
pdec_core  47    94   94    47   47   47   47    47   47    470    1.0%   17.6 x 17.6  16.8 um
pdec       33    33   33    33   33   33   33    0    33    231    1.2%   23.4 x 23.8  18.4 um
=========  ====  ===  ====  ===  ===  ===  ====  ===  ====  =====  =====  ===========  ========

The cell counts leave out the tie cells, one a set. The share is of each
level's routed cells without taps, fill and macros (47,727 in the
partition, 19,744 at the top, as sign-off counts them in run 58). The pitch
is the setting (18 and 24 um) fitted to the core in whole squares. The
layout pictures highlight the spare cells in orange.

No spare cell is used, and every set at both levels stands tied as
placed.

Test
----

Scan is mux-D with the kit's SDFH flops, inserted and stitched by script
after the floorplan and the first placement. Chains never mix clocks or
rails:

=============  ======================  ========  =======
scan pins      domain                  rail      chains
=============  ======================  ========  =======
``[7:0]``      core, clk_dec           VDD_DEC   8
``[10:8]``     top, clk_dec            VDD       3
``[11]``       top, hclk               VDD       1
=============  ======================  ========  =======

The partition's 8,138 flops of its first synthesis make eight chains of
about 1,020 flops, 10.2 us a load at the 100 MHz shift clock. The top's
2,676 flops go into three clk_dec chains and one hclk chain.
``scan_out`` is tied low in the RTL, and the chains reach it after
stitching. Every clock gate's test enable follows ``test_mode``, so the
gates are open in ``shift``, where both clocks run at 10 ns. A scan shift
simulation through every chain checks the stitching.

Sign-off targets
----------------

These are the specification's limits. Timing holds at SS, 0.63 V, 100 C
with 5% OCV, and hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - target
     - limit
     - checked by
   * - ``clk_dec`` period
     - 1.01725 ns in ``func``, 10 ns in ``shift``
     - sign-off timing
   * - ``hclk`` period
     - 2.5 ns in ``func``, 10 ns in ``shift``
     - sign-off timing
   * - uncertainty
     - 30 ps setup, 8 ps hold, both modes
     - sign-off timing
   * - LLR stream ports (``llr_*``)
     - 460 ps input and output delay, on clk_dec
     - sign-off timing
   * - decoded stream ports (``dec_*``)
     - 400 ps, on clk_dec
     - sign-off timing
   * - AHB-Lite, ``irq``, ``pwr_*``
     - 1.2 ns, on hclk
     - sign-off timing
   * - scan ports
     - 400 ps in ``func``, 2.0 ns for every port in ``shift``
     - sign-off timing
   * - port driver and load
     - BUFx2_ASAP7_75t_R, 5 fF
     - sign-off timing
   * - clock-domain crossings
     - at most 1.0 ns path delay
     - sign-off timing and crossings
   * - ``clk_dec`` insertion delay
     - at most 350 ps over both levels, SS with late derate
     - ``make flat-clock``
   * - ``clk_dec`` skew
     - at most 80 ps over every clk_dec register of both levels
     - ``make flat-clock``
   * - SLVT cells
     - at most 25% of cells
     - ``make check-slvt``
   * - static IR drop
     - 3% at 1.25 times workload power, so 2.4% at 1.0 (VDD_DEC 0.6%
       partition and 1.8% top, VDD 1.8%, VSS as VDD_DEC)
     - sign-off ir at each level
   * - utilization
     - 52% of the die, counted flat over both levels
     - scripts/check_floorplan.py, flat over both levels at the top
   * - outline
     - 1.4:1 rectangle, LLRs west, decoded stream east, AHB-Lite and
       handshake north, clock mid-south
     - scripts/check_floorplan.py pin sides, ratio not yet checked
   * - routing layers
     - M1 to M7 signals, M8 and M9 power
     - sign-off routing, scripts/check_floorplan.py
   * - decode cycles
     - at most 1,200 for the throughput code (32 lanes), workload run
     - sign-off goal ``bench_decode_cycles``

The first synthesis of the partition has 1.3% SLVT cells.
