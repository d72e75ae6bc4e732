pdec interface
==============

The block takes channel LLRs on a 64-bit valid/ready stream, decodes them
with the successive-cancellation core and sends the decoded bits out on a
second 64-bit valid/ready stream. Firmware drives it over a 32-bit AHB-Lite
slave: it writes the node schedule and the bit-type map, announces each
codeword with a load command, starts each decode and reads the results. The
modem's power controller switches the core rail VDD_DEC through a two-wire
request/acknowledge handshake.

Everything in this note is seen at the ports of ``pdec``. Numbers given as
"cycles" are rising edges of the named clock. Where a value crosses between
``hclk`` and ``clk_dec`` we give a bound, because the two clocks are
asynchronous.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk_dec``
     - in
     - 1
     - decoder clock, 983.04 MHz
   * - ``rst_dec_n``
     - in
     - 1
     - reset of the clk_dec domain, active low, asynchronous to the pin, synchronised inside
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk_dec``
   * - ``hresetn``
     - in
     - 1
     - reset of the hclk domain, active low, synchronised inside
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - 1 in test: clock gates open, core clamps transparent, core reset released
   * - ``scan_in``
     - in
     - 12
     - [7:0] core chains, [10:8] top clk_dec chains, [11] top hclk chain
   * - ``scan_out``
     - out
     - 12
     - same split as ``scan_in``; driven low until the chains are stitched after placement

.. list-table:: LLR stream (clk_dec)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``llr_valid``
     - in
     - 1
     - a beat is offered
   * - ``llr_ready``
     - out
     - 1
     - the block takes the beat at this edge if ``llr_valid`` is also high
   * - ``llr_data``
     - in
     - 64
     - 8 LLRs, LLR j of the beat in bits [8j+7:8j], two's complement
   * - ``llr_last``
     - in
     - 1
     - last beat of the codeword

.. list-table:: Decoded stream (clk_dec)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``dec_valid``
     - out
     - 1
     - a beat is offered
   * - ``dec_ready``
     - in
     - 1
     - the sink takes the beat at this edge if ``dec_valid`` is also high
   * - ``dec_data``
     - out
     - 64
     - output bit i of the frame is in beat i/64, bit i%64; unused high bits of the last beat are 0
   * - ``dec_last``
     - out
     - 1
     - last beat of the frame
   * - ``dec_crc_ok``
     - out
     - 1
     - with ``dec_last``: 1 when the CRC of the frame's K output bits is zero; 0 on other beats

.. list-table:: AHB-Lite slave and power handshake (hclk)
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 12
     - byte address; the register map below
   * - ``htrans``
     - in
     - 2
     - only bit 1 is used: NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``hsize``
     - in
     - 3
     - must be 2 (word); any other size gets an ERROR response
   * - ``hburst``, ``hprot``
     - in
     - 3, 4
     - ignored; bursts are taken as single transfers
   * - ``hwdata``
     - in
     - 32
     - write data, data phase
   * - ``hready``
     - in
     - 1
     - bus ready; an address phase is taken only when ``hready`` is high
   * - ``hreadyout``
     - out
     - 1
     - 0 inserts a wait state
   * - ``hresp``
     - out
     - 1
     - 1 for ERROR (two-cycle response)
   * - ``hrdata``
     - out
     - 32
     - read data, valid in the data phase cycle with ``hreadyout`` high
   * - ``irq``
     - out
     - 1
     - level interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero
   * - ``pwr_sleep_req``
     - in
     - 1
     - from the power controller: 1 asks the block to release VDD_DEC
   * - ``pwr_sleep_ack``
     - out
     - 1
     - to the power controller: 1 means VDD_DEC may be removed

All inputs are sampled by flip-flops of their clock. Every output comes
from a flip-flop, except ``hrdata``, which is a multiplexer of hclk
flip-flops selected by the registered address, ``llr_ready`` and
``dec_valid``, which are gated by the internal clk_dec reset, and
``dec_last`` and ``dec_crc_ok``, which are gated by ``dec_valid``.

Clocks and resets
-----------------

The block has two clock domains. ``hclk`` runs the AHB slave, its registers
and the hclk side of every crossing. ``clk_dec`` runs everything else: the
loader, the channel memory, the schedule and bit-type memories, the decoder
control, the gather and output units, the power sequencer and, through a
clock gate, the core. The two domains exchange requests through two-stage
synchronisers, and the data that travels with a request is held stable until
the other side has acknowledged it.

Each reset pin goes through a two-stage synchroniser of its own clock, and
every flip-flop with a reset takes it synchronously. Counting the first
rising edge that samples the pin's new level as edge 1:

- the hclk logic takes its reset values at edge 3 after ``hresetn`` falls,
  and edge 3 after it rises is the first at which it runs;
- the clk_dec logic of the top (loader, decoder control, gather and output
  units, power sequencer) takes its reset values at edge 3 after
  ``rst_dec_n`` falls, and edge 12 after it rises is the first at which it
  runs. The release is stretched so that even a one-cycle pulse gives an
  internal reset of at least 10 cycles, which the hclk side always sees.

The core's own reset also follows the ``rst_dec_n`` pin directly, so the
core takes its reset at edge 1, two edges before the rest of the clk_dec
logic. Its release stays synchronous and comes from the power sequencer at
the wake that follows the internal reset. A low pulse on ``rst_dec_n`` must
therefore last at least two ``clk_dec`` cycles: a shorter one could reset
the core without the rest of the clk_dec logic.

At power-up both reset pins must be low together for at least 16 ``hclk``
cycles with both clocks running. A reset of one domain alone is allowed at
any time and does the following.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_dec_n`` alone
     - The running decode is dropped, the core is isolated, reset and its clock stopped (power state
       ASLEEP), and it wakes again by itself if ``pwr_sleep_req`` is low. The loader drops its load
       commands, any partial codeword and any rows not yet written into the channel memory. Slot
       bookkeeping is cleared: no slot is loaded or held. Both halves of the decoded-bit buffer are
       freed and frames not yet sent are lost. ``llr_ready`` and ``dec_valid`` fall with the internal
       reset, after edge 2, so either stream takes a beat at edge 2 at the latest, and a ``dec_*`` beat
       on offer is otherwise withdrawn. A command that clk_dec has not carried out when the reset
       arrives is dropped (a window write may or may not have been written). A window read in the
       channel is answered with OKAY and its word if clk_dec carried it out before the reset, and with
       ERROR if the reset dropped it.
       The contents of the channel, schedule and bit-type memories are kept. The reset never clears the
       acknowledge: ``pwr_sleep_ack`` stays high if it was high, rises if the request is high, and
       otherwise stays low. A wake cut short by the reset runs again in full after it, and
       ``pwr_sleep_ack`` falls only at the end of that wake. The hclk side sets ``IRQ_STATUS.DEC_RESET``,
       shows ``STATUS.DEC_RESET`` = 1 and answers with ERROR every command and window access that it
       checks while it sees the clk_dec domain in reset. The copied ``STATUS`` bits (15:2), ``RESULT``,
       ``DEC_CYCLES`` and ``FRAMES`` keep the last status copy taken before the reset, and ``BUSY``
       follows them, until the first copy after the reset. That copy arrives 1 to 2 ``hclk`` cycles
       after ``STATUS.DEC_RESET`` falls and shows the reset state: ``POWER`` = ASLEEP, every other copied
       bit 0, and ``RESULT``, ``DEC_CYCLES`` and ``FRAMES`` 0. In those cycles ``STATUS`` can read
       ``DEC_RESET`` = 0 with the state from before the reset.
   * - ``hresetn`` alone
     - The hclk registers take their reset values: ``DEC_CFG``, ``LOAD``, ``IRQ_ENABLE`` and
       ``IRQ_STATUS`` are 0, ``irq`` is 0. The status copy is invalid, so ``RESULT``, ``DEC_CYCLES``
       and ``FRAMES`` read 0, and ``STATUS`` as its table gives, until the first status copy. That
       copy's data shows with ``STATUS.STALE`` and ``BUSY`` still 1. ``STALE``, and with it ``BUSY``,
       falls with the second status copy that arrives after the reset and after the acknowledge of any
       command that was in the command channel at the reset. It falls at most 30 ns (12 ``hclk``
       cycles) after the first ``hclk`` edge that samples ``hresetn`` high. Counting the first edge
       that samples ``hresetn`` low as edge 1, a command or window access that enters the command
       channel at edge 1 or 2 is carried out in clk_dec, a write with the ``hwdata`` of its data
       phase's first cycle, which was sampled while ``hresetn`` was high. The channel's held address,
       data and request are not reset. The internal reset acts from edge 3, and from then on nothing
       enters the channel, so an access still in its wait states is dropped. Decodes, loads, the two
       streams, slot holding and the power sequence carry on untouched. ``pwr_sleep_ack`` and the
       capture of ``pwr_sleep_req`` are not reset and keep following their inputs, so the acknowledge
       changes only as the sequence does.
   * - both
     - Everything above, and the command channel is cleared: a command in it is dropped. The acknowledge
       is loaded from the synchronised request, as at power-up, for as long as the clk_dec domain is in
       reset and sees ``hresetn`` low. With the request low, ``pwr_sleep_ack`` is then low while the block
       wakes.

No port takes a transfer while the logic behind it is in reset:

- ``llr_ready`` is 0 during the clk_dec reset and rises only after a load command has reached the
  loader after the reset.
- ``dec_valid`` is 0 during the clk_dec reset.
- During the hclk reset ``hreadyout`` is 1 and ``hresp`` 0, as AHB requires, and the master must keep
  ``htrans`` at IDLE while ``hresetn`` is low. An address phase taken while the internal hclk reset is
  still active (the first two ``hclk`` edges after the pin is sampled high) gets wait states and is
  carried out once the internal reset has ended. An access in the first cycle after the pin rises is
  therefore served normally, with two or three more wait states. This needs a low pulse on ``hresetn`` of
  at least two ``hclk`` cycles: after a one-cycle pulse the internal reset begins only after the pin has
  risen, and a write taken in the first cycle after it is lost.
- Commands and window accesses checked while ``STATUS.DEC_RESET`` is 1 get ERROR. That bit falls 1 to 2
  ``hclk`` cycles after the internal clk_dec reset ends, at most about 19 ns after ``rst_dec_n`` is
  sampled high.
- The power handshake is level based. Its hclk flip-flops are never reset and a reset of one domain alone
  never clears the acknowledge, so it needs no port reset.

Register map
------------

Every register is 32 bits wide and word aligned. Bits not listed read 0 and
ignore writes. Reads and writes of simple registers complete without wait
states. Commands (``START``, ``LOAD``, ``RELEASE``) and window accesses get
at least three wait states (see Command channel).

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 10 64

   * - address
     - name
     - access
     - purpose
   * - 0x000
     - ``ID``
     - RO
     - constant 0x5044_4543
   * - 0x004
     - ``STATUS``
     - RO
     - decoder, slot, buffer and power state, copied from clk_dec
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - event flags
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables, same bit positions as ``IRQ_STATUS``
   * - 0x010
     - ``DEC_CFG``
     - RW
     - configuration of the next decode
   * - 0x014
     - ``START``
     - WO
     - any write starts a decode with ``DEC_CFG``
   * - 0x018
     - ``LOAD``
     - RW
     - a write sends a load command, and a read returns the last value written with an OKAY response
   * - 0x01C
     - ``RELEASE``
     - WO
     - any write releases the held slot
   * - 0x020
     - ``RESULT``
     - RO
     - result of the last finished decode
   * - 0x024
     - ``DEC_CYCLES``
     - RO
     - cycle count of the last finished decode
   * - 0x028
     - ``FRAMES``
     - RO
     - frame counters
   * - 0x400-0x7FC
     - ``SCHED[w]``
     - RW
     - node schedule memory, word w at 0x400 + 4w
   * - 0x800-0xBFC
     - ``BTYPE[w]``
     - RW
     - bit-type memory, word w at 0x800 + 4w

Writes to RO registers are ignored with OKAY. Reads of WO registers return
0. Addresses 0x02C-0x3FC and 0xC00-0xFFC, a size other than word and a
misaligned address get an ERROR response.

.. list-table:: ``STATUS`` (0x004); until the first status copy bits 15:0 read 0x0023
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 0
     - ``BUSY``
     - a START is pending or a decode is running, or the status is stale; window accesses get ERROR while it is 1
   * - 1
     - ``STALE``
     - 1 after each command until the second status copy after the command's acknowledge, and after
       the hclk reset until the second status copy after it, or after the acknowledge of a command
       that was then in the channel
   * - 2
     - ``START_PENDING``
     - a START has been accepted and waits for its launch conditions
   * - 3
     - ``RUNNING``
     - a decode has been launched and its frame is not yet complete in the buffer
   * - 5:4
     - ``POWER``
     - 0 AWAKE, 1 SLEEPING (request seen, going to sleep), 2 ASLEEP, 3 WAKING
   * - 6
     - ``HELD``
     - a slot is held for a retransmission
   * - 7
     - ``HELD_SLOT``
     - the held slot (valid with ``HELD``)
   * - 9:8
     - ``SLOT_LOADED``
     - bit t: every row of a codeword is in slot t and its decode has not been launched; the only bit
       that says a codeword is complete
   * - 11:10
     - ``SLOT_BUSY``
     - bit t: slot t is accepted for a codeword (waiting for or taking its stream, or with rows still
       being written), holds a loaded codeword, or is being decoded. A held slot is not busy until
       its retransmission command is accepted
   * - 12
     - ``LOAD_ACTIVE``
     - the queue holds a load command whose last beat has not been taken (waiting for its slot or for
       the rows before it, taking the stream, or dropping the codeword of a refused command)
   * - 13
     - ``LOAD_QUEUED``
     - a second load command waits behind the active one
   * - 15:14
     - ``HALF_BUSY``
     - bit h: half h of the decoded-bit buffer is reserved by a decode or holds a frame not yet sent
   * - 16
     - ``CMD_BUSY``
     - the command channel is busy; a command or window access now gets extra wait states
   * - 17
     - ``DEC_RESET``
     - the hclk side sees the clk_dec domain in reset

Bits 16 and 17 are hclk state and always current. The other bits come from
the last status copy, which is refreshed continuously, every 6 to 8 ``hclk``
cycles.
``STATUS.BUSY`` is forced to 1 while ``STALE`` is 1, so firmware that writes
START and then reads ``STATUS`` never sees ``BUSY`` = 0 for a decode it has
just started.

.. list-table:: ``IRQ_STATUS`` (0x008) and ``IRQ_ENABLE`` (0x00C), reset value 0
   :header-rows: 1
   :widths: 10 16 74

   * - bit
     - name
     - set when
   * - 0
     - ``DONE``
     - a decode has finished and its frame is complete in the buffer
   * - 1
     - ``DELIVERED``
     - the last beat of a frame has been taken on ``dec_*``
   * - 2
     - ``CRC_FAIL``
     - a decode finished with ``dec_crc_ok`` = 0 (including a schedule error)
   * - 3
     - ``SCHED_ERR``
     - a decode stopped on a schedule error
   * - 4
     - ``HOLD``
     - a failed first transmission was held in its slot
   * - 5
     - ``HOLD_DROP``
     - a first transmission failed while a slot was already held; it was not held
   * - 6
     - ``START_ERR``
     - a START was refused in clk_dec
   * - 7
     - ``LOAD_ERR``
     - a load command was refused
   * - 8
     - ``STREAM_ERR``
     - ``llr_last`` came before the last beat of the codeword, or was missing on it
   * - 9
     - ``POWER``
     - the power state reached ASLEEP or AWAKE
   * - 10
     - ``DEC_RESET``
     - the hclk side saw the clk_dec domain in reset

A flag is set by its event and cleared by writing 1 to it; a set and a clear
in the same cycle leave it set. Events that happen several times between
two status copies set their flag once. The flags are taken from event
counters in the status copy; the first copy after either reset sets no flag.
``irq`` is a register: it rises on the ``hclk`` edge after a flag and its
enable are both 1, and falls on the edge after the last such pair clears.

.. list-table:: ``DEC_CFG`` (0x010), reset value 0
   :header-rows: 1
   :widths: 10 12 78

   * - bits
     - field
     - meaning
   * - 3:0
     - ``LOG2N``
     - decode length 2^LOG2N, 6 to 11
   * - 4
     - ``UPPER``
     - 1 for a first transmission that may be retransmitted: root LLRs at slot positions 2^n to 2^(n+1)-1
   * - 5
     - ``HARQ``
     - 1 for the extended decode of a retransmission (output rule: types 1 and 3)
   * - 8
     - ``SLOT``
     - channel slot to decode

``DEC_CFG`` is an ordinary register. A write to it never disturbs a decode
already started, because START copies it into the command channel. A START
with an invalid ``DEC_CFG`` gets an ERROR response and starts nothing. Valid
combinations:

.. list-table:: Decode kinds
   :header-rows: 1
   :widths: 30 14 10 10 36

   * - codeword loaded as
     - ``LOG2N``
     - ``UPPER``
     - ``HARQ``
     - note
   * - plain, length N
     - log2 N, 6-11
     - 0
     - 0
     -
   * - new, length N
     - log2 N, 6-10
     - 1
     - 0
     - held on CRC failure
   * - retransmission of a held N
     - log2 2N, 7-11
     - 0
     - 1
     - releases the hold when it finishes

The block does not compare ``DEC_CFG`` with the load command of the slot;
firmware keeps them consistent as the table shows.

.. list-table:: ``LOAD`` (0x018), reset value 0
   :header-rows: 1
   :widths: 10 12 78

   * - bits
     - field
     - meaning
   * - 3:0
     - ``LOG2N``
     - codeword length N = 2^LOG2N: plain 6-11, new 6-10, retransmission 6-10 (the mother length)
   * - 5:4
     - ``KIND``
     - 0 plain, 1 new, 2 retransmission; 3 is invalid
   * - 8
     - ``SLOT``
     - channel slot that takes the codeword

A write with an out-of-range ``LOG2N`` or ``KIND`` = 3 gets an ERROR
response and sends nothing.

.. list-table:: ``RESULT`` (0x020)
   :header-rows: 1
   :widths: 10 12 78

   * - bits
     - field
     - meaning
   * - 11:0
     - ``OUT_BITS``
     - K, the number of output bits of the frame (0 to 2,048)
   * - 12
     - ``CRC_OK``
     - the value sent on ``dec_crc_ok``
   * - 13
     - ``SCHED_ERR``
     - the decode stopped on a schedule error
   * - 14
     - ``HELD``
     - the frame's slot was held for a retransmission
   * - 15
     - ``SLOT``
     - slot that was decoded
   * - 16
     - ``HARQ``
     - the frame was an extended decode

``DEC_CYCLES`` (0x024, bits 15:0) holds, for the last finished
decode, the number of ``clk_dec`` cycles from the cycle in which the core
start pulse is high to the cycle in which the frame's last word is written
into the decoded-bit buffer (the difference of the two cycle numbers). It
saturates at 65,535. The testbench prints it as ``FIGURE decode_cycles N``.

``FRAMES`` (0x028) holds in bits 15:0 the number of finished decodes
and in bits 31:16 the number of frames whose last beat has been taken, both
modulo 2^16.

``RESULT``, ``DEC_CYCLES`` and ``FRAMES`` come from the status copy and are
consistent with each other. They change together, when ``IRQ_STATUS.DONE``
is set. ``rst_dec_n`` clears all three from the first status copy after the
reset. After ``hresetn`` they read 0 until the first status copy.

Command channel
---------------

``START``, ``LOAD``, ``RELEASE`` and every window access travel from hclk to
clk_dec through one command channel, in the order of their AHB transfers. The
channel holds one command. Its request is a four-phase handshake: hclk raises
the request with the command held beside it, clk_dec carries the command out
and raises its acknowledge, hclk drops the request, clk_dec drops the
acknowledge. The channel takes the next command 7 or 8 ``hclk`` cycles after
the previous one entered it.

- The slave takes ``hwdata`` in the first cycle of the data phase (after an
  hclk reset, in the first cycle after the internal reset has ended), and
  checks the access at the end of the third wait state against its state
  after the previous transfer has completed.
- A write that passes the check enters the channel at that edge if the
  channel is idle, and the transfer completes with OKAY in the next cycle.
  With an idle channel the data phase is therefore 4 ``hclk`` cycles (3 wait
  states). With a busy channel wait states go on, and the check is repeated,
  until the channel is idle.
- An access that fails the check gets the two-cycle ERROR response after
  its wait states.
- A window read enters the channel in the same way and then waits for the
  acknowledge, which carries a flag that says whether clk_dec carried the
  read out. The transfer completes with OKAY and the word, or with ERROR
  for a read that a clk_dec reset dropped. With an idle channel a window
  read gets 7 or 8 wait states.
- While ``STATUS.DEC_RESET`` is 1 every command and window access fails the
  check, so the bus is never held by a clk_dec domain in reset. The clk_dec
  clock must run while its reset is released, or the channel waits for it.

Back-to-back window writes therefore run at about one word every 7.4
``hclk`` cycles, and reloading the whole schedule and bit-type map (512
words) takes about 9.4 us.

Load command and LLR stream
---------------------------

Every codeword on the LLR stream is announced by a load command, written to
``LOAD`` before or while the codeword's first beat is offered. The loader
keeps ``llr_ready`` low until it holds the command for the codeword at hand,
so a stream that runs ahead of firmware is held back and never mis-placed.

The channel memory has two slots of 2,048 LLR positions. A codeword of N
LLRs arrives as N/8 beats, LLR j of beat b at relative position 8b + j, and
is written at these slot positions:

.. list-table:: Placement by kind
   :header-rows: 1
   :widths: 22 24 54

   * - kind
     - positions
     - slot
   * - plain
     - 0 to N-1
     - ``SLOT``, which must be neither held nor busy
   * - new
     - N to 2N-1
     - ``SLOT``, which must be neither held nor busy
   * - retransmission
     - 0 to N-1
     - ``SLOT``, which must be the held slot

Load commands and codewords pair up in order. Every load command that
enters the loader's queue takes exactly one codeword from the stream, whether
it is accepted or refused, so a refused command never shifts the stream onto
the next command. The LLR source must therefore send every codeword that
firmware has announced.

The loader keeps a queue of two load commands in clk_dec: the active one and
one waiting. The active command leaves the queue one cycle after the loader
has taken its codeword's last beat (beat N/8 - 1, or an earlier beat with
``llr_last``), whether the codeword is kept or dropped, and the waiting one
becomes active. The loader checks the active command in every cycle until it
is accepted or refused:

- a plain or new command whose slot is held is refused;
- a retransmission command whose slot is not the held slot is refused, and
  so is one already marked as refused (see HARQ hold and release);
- a command whose slot holds a loaded codeword that has not been launched
  (``SLOT_LOADED``) is refused unless the pending START names that slot;
- a command whose slot is busy otherwise waits with ``llr_ready`` low. The
  slot is then being loaded (its rows are still being written), being
  decoded, or it holds a loaded codeword that the pending START will launch;
- otherwise the command is accepted. The slot becomes busy and ``llr_ready``
  rises once the rows of the codeword before it have been written (see
  below).

We refuse a load into a loaded slot with no START for it, because waiting
could hang the block. The START that firmware writes next may be for a
codeword queued behind that load, and it would then wait for a load that
waits for it. Firmware that wants to queue a codeword for a slot which still
holds one writes the START of the earlier codeword first. Commands keep their
AHB order, so that START is pending or already launched when the load is
checked.

A refused command sets ``IRQ_STATUS.LOAD_ERR`` in the cycle it is refused
and stays active for its own codeword. ``llr_ready`` rises once the rows of
the codeword before it have been written, and the loader takes the
codeword's N/8 beats at up to one a cycle and drops them. Nothing is written
into the channel memory, no slot changes state and ``SLOT_LOADED`` is never
set for it. The rules on ``llr_last`` below apply to a dropped codeword as
well. One cycle after its last beat has been taken the next command becomes
active.

The loader packs the beats into rows of 32 LLRs and writes a row into the
channel memory only in a cycle in which the core does not read it. It
buffers two rows, so while a decode reads the channel memory the last row
of a codeword can follow its last beat by tens of cycles. The loader holds
the slot of the codeword that it takes, and a flag that says whether the
rows are kept (the command was accepted) or not, from the start of the
stream until the last row has been written. Every row is addressed from that
slot, so the queue can move on while rows wait:

- ``SLOT_LOADED`` is set for the held slot once the last row has been
  written, and only for a kept codeword. It is the only status bit that
  says a codeword is complete in the channel memory.
- The next active command is checked while those rows wait and can be
  accepted or refused before they have been written. The loader takes no
  beat of its codeword until they have: ``llr_ready`` stays low from the last
  beat until the last row has been written. At most one codeword's rows are
  in flight.
- A command for the slot whose rows are still being written waits. Once the
  last row has been written it is checked as for any loaded slot, so it is
  refused unless the pending START names that slot.
- A decode is launched only on ``SLOT_LOADED`` (see Decode start and launch),
  so it never starts on a slot whose rows are still waiting.

Firmware cannot see the end of the row writes. ``LOAD_ACTIVE`` can fall
before the last row has been written, and ``SLOT_BUSY`` without
``SLOT_LOADED`` covers a slot that is accepted and waiting for or taking its
stream, one whose rows are being written, and one being decoded.

A load command that reaches the loader while two are queued is refused with
``LOAD_ERR`` and is not queued. With no queue entry its codeword cannot be
dropped, so the next command written takes it. A command written on AHB
after the active command's last beat has been taken needs more than one
``clk_dec`` cycle to cross to clk_dec, so it reaches the loader after the
active command has left, and it always finds an entry while at most one
other command is queued. A command that reaches the loader in the cycle in
which the active command leaves is queued as well. Firmware therefore keeps
at most two load commands whose last beats have not been sent, and may write
the next one as soon as a last beat has been sent. ``LOAD_ACTIVE`` and
``LOAD_QUEUED`` show the queue.

Beats are taken on each ``clk_dec`` edge with ``llr_valid`` and ``llr_ready``
both high. ``llr_ready`` may be high without ``llr_valid`` and may fall at
any time (the row buffer is full, or the rows of the previous codeword are
still being written). The source may drop ``llr_valid`` before its beat has
been taken. The loader turns an LLR of -128 into -127.

The codeword ends with beat N/8 - 1, whether ``llr_last`` is high on it or
not. If ``llr_last`` is missing there, ``STREAM_ERR`` is set. If
``llr_last`` comes earlier, the codeword ends on that beat, ``STREAM_ERR`` is
set, and the positions not received hold undefined values. Either way the
slot counts as loaded once the last row has reached the memory, and the next
beat belongs to the next codeword.

A ``rst_dec_n`` while rows wait drops them. Rows already written stay in the
channel memory, the others are never written, and no slot is marked loaded.
The loader is idle after the reset, and the rows of the first codeword after
it go to the slot of that codeword's own load command, whichever slot the
dropped rows had. The held slot and kept flag have no reset: while the
loader is idle they follow the active command, and they are taken when a
stream starts. In a four-state simulation they are unknown from power-up
until the first load command, and no port or status bit depends on them
until then.

A ``RELEASE`` while the rows of an accepted retransmission wait acts as
during its stream: the hold ends, the rows are written, ``SLOT_LOADED`` is
set and the slot is freed when its decode finishes. A sleep request while
rows wait goes ahead. The clamped core does not read the channel memory, so
the rows are written while the core is asleep and ``SLOT_LOADED`` is set
then.

The load protocol is model-checked at message level (*Protocol models*). The
model takes these properties of the design as given:

- the last beat and the queue's pop count as one step, because a command
  written after a last beat reaches the loader after the pop;
- a dropped codeword has no rows, so the loader is done with it in the cycle
  in which its command leaves the queue;
- rows may wait for any number of cycles, so every other request may come
  before or after the last row;
- the held slot and kept flag are taken as the stream starts and are never
  used while the loader is idle.

Decode start and launch
-----------------------

A write to ``START`` copies ``DEC_CFG`` into the command channel. When
clk_dec takes the command it accepts or refuses it:

- refused, with ``START_ERR``, if the power state is not AWAKE or a sleep
  request is pending (STATUS.POWER other than 0), or if a START is already
  pending;
- otherwise accepted: ``START_PENDING`` is set.

A pending START is launched, and the core start pulse given, in the first
cycle in which all of these hold:

- the power state is AWAKE and no sleep request is pending;
- no decode is running (the previous frame is complete in the buffer);
- the configured slot holds a loaded codeword (``SLOT_LOADED``, set once its
  last row has been written);
- the next half of the decoded-bit buffer is free.

A START for a slot with no loaded codeword waits until a codeword has been
loaded into it. A START accepted before a sleep request stays pending through
the sleep and is launched after the wake. At launch the slot's loaded flag
is cleared, the buffer half is reserved and ``RUNNING`` is set. One decode
can therefore run while one START is pending; a third START is refused.

When the frame is complete in the buffer, ``DONE`` is set, ``RESULT``,
``DEC_CYCLES`` and ``FRAMES`` are updated, and the slot is freed or held
(see HARQ hold and release).

Decoded-bit buffer and output stream
------------------------------------

The decoded-bit buffer holds two frames, one in each half of 64 words. The
gather unit packs the output bits of each decided node, in SC order, into
64-bit words and writes them to the half reserved at launch; frames leave
in the order in which they were decoded. A frame of K output bits leaves as
max(1, ceil(K/64)) beats. A frame with no output bit is one all-zero beat
with ``dec_last``, and with ``dec_crc_ok`` = 1 unless a schedule error
stopped its decode.

- ``dec_crc_ok`` is 1 when the CRC24C of the K output bits, taken bit 0
  first, is zero. A decode stopped by a schedule error sends the bits it
  gathered, or one all-zero beat if it gathered none, with ``dec_crc_ok`` = 0.
- A frame starts to leave once it is complete in the buffer: its first beat
  is offered at the earliest 4 ``clk_dec`` cycles after the cycle in which
  its last word is written.
- ``dec_valid`` stays high, with ``dec_data``, ``dec_last`` and
  ``dec_crc_ok`` unchanged, until the beat is taken.
- While ``dec_ready`` is high, a frame's beats leave one a cycle from its
  first beat to its last, except for one cycle for each buffer word that the
  decode in the other half writes meanwhile. Such a write takes the buffer
  port from one output read. With no decode running the frame leaves at one
  beat a cycle.
- The half is freed in the cycle after its last beat is taken.

The output may be stalled for any time. A stalled output fills both halves,
and a further START then stays pending; nothing in the buffer is ever
overwritten before it has left.

HARQ hold and release
---------------------

At most one slot is held at a time. When a decode with ``UPPER`` = 1 finishes
with ``dec_crc_ok`` = 0 and no schedule error:

- if no slot is held, its slot is held: ``HELD`` = 1, ``HELD_SLOT`` = the
  slot, ``IRQ_STATUS.HOLD`` set, ``RESULT.HELD`` = 1;
- if a slot is already held, the slot is freed as usual and
  ``IRQ_STATUS.HOLD_DROP`` is set.

A held slot keeps its LLRs, takes only a retransmission load command, and
serves no other codeword. The other slot keeps serving new codewords.

Firmware writes exactly one retransmission command for each ``HOLD`` event.
``HELD`` stays 1 until the extended decode ends, so it does not tell whether
the retransmission has already been announced. The block also guards against
a stray command. When a retransmission command reaches clk_dec it is marked
as refused if no slot is held, if it names the slot that is not held, or if a
retransmission command has already been taken for the current hold. A marked
command is queued as usual and refused when it becomes active, with
``LOAD_ERR``, and its codeword is dropped. The held slot and the
retransmission already taken are not touched.

The hold ends when:

- a decode with ``HARQ`` = 1 of the held slot finishes, whatever its result;
- firmware writes ``RELEASE``. If the retransmission of the held slot is
  being loaded (accepted, streaming or with rows still being written), is
  loaded, or is being decoded, that work goes on and the slot is freed when
  its decode finishes.

``RELEASE`` also refuses every retransmission command that is queued and
not yet accepted, including one that becomes active in the cycle in which
``RELEASE`` takes effect and one that is active while the rows of the
codeword before it are still being written. Such a command is refused with
``LOAD_ERR`` when it is active, and its codeword is dropped, so it can never
join a codeword held later in the same slot. A ``RELEASE`` with no slot held
changes nothing, because every retransmission command queued at that point is
already marked as refused.

Plain decodes, schedule errors and failed extended decodes are never held.

Schedule and bit-type windows
-----------------------------

``SCHED[w]`` and ``BTYPE[w]`` read and write word w of the node schedule and
bit-type memories, in the formats of the specification (Node schedule memory,
Bit-type memory). A word keeps all 32 bits as written, and the core ignores
the bits that the format does not use. The windows can be accessed only
while ``STATUS.BUSY`` is 0: an access while it is 1 gets an ERROR response
and changes nothing. The hclk side's view of ``BUSY`` is conservative: it is
set by the START write itself and cleared only by a status copy taken after
the decode has finished, so the sequencer never reads a memory that a window
access is using. ``BUSY`` also covers ``STALE``, which stays 1 for at most
45 ns (18 ``hclk`` cycles) after the OKAY of a ``START``, ``LOAD`` or
``RELEASE`` write, so a window access checked in that time gets ERROR as
well. Firmware polls ``STATUS`` until ``BUSY`` is 0 before it uses the
windows.

The windows stay usable while the core is asleep, so the maps of an extended
decode can be written while VDD_DEC is off.

Power handshake
---------------

``pwr_sleep_req`` is captured by an hclk flip-flop and passed to the clk_dec
power sequencer through a two-stage synchroniser. The sequencer's
acknowledge returns through a two-stage hclk synchroniser whose second stage
drives ``pwr_sleep_ack``. None of these flip-flops is reset, so the
handshake keeps following its inputs through either reset. The power
controller uses it as a four-phase handshake: raise the request, wait for
the acknowledge, and later drop the request and wait for the acknowledge to
drop before raising the request again.

Sleep, from AWAKE with the request seen high:

1. STATUS.POWER = SLEEPING. No new decode is launched; a START arriving now
   is refused.
2. The sequencer waits for the core's last decision, if a decode is
   running. It does not wait for the gather unit, the output stream or the
   loader. The frame's last words can reach the buffer while the core
   sleeps, so ``RUNNING`` can be 1 with ``POWER`` = SLEEPING or ASLEEP, and
   the loader's rows are written while the core is asleep.
3. The clamps on every core output are set (outputs read 0).
4. The core reset is asserted, next cycle.
5. The core clock is stopped 2 cycles later.
6. STATUS.POWER = ASLEEP. The acknowledge is set one cycle later, and
   ``pwr_sleep_ack`` rises 1 to 2 ``hclk`` cycles after that. VDD_DEC may then
   be removed.

Wake, from ASLEEP with the request seen low (the level, not an edge):

1. STATUS.POWER = WAKING. The core clock starts with the core reset held.
2. After 6 ``clk_dec`` cycles (at least 4 core clock edges in reset) the core
   reset is released.
3. One cycle later the clamps are released.
4. One cycle later STATUS.POWER = AWAKE, and the acknowledge is cleared at
   the same edge. ``pwr_sleep_ack`` falls 1 to 2 ``hclk`` cycles later.

While ASLEEP, a high request sets the acknowledge and a low one never clears
it; only the end of a wake clears it. A request that rises during a wake is
served after the wake has finished. The power state resets to ASLEEP, so a
clk_dec reset never opens the clamps on a dead rail, and a request that is
low at the reset starts a wake by itself. The reset never clears the
acknowledge and never raises it without a high request.

Wake with ``rst_dec_n``, counting the first ``clk_dec`` edge that samples the
pin low as edge 1:

1. From edge 1 the core is held in reset by the pin.
2. At edge 3 the sequencer takes its reset state with the rest of the
   clk_dec logic: power state ASLEEP, clamps set, core clock stopped. The
   acknowledge keeps its value, which is high unless the wake itself
   followed a reset that found it low.
3. When the internal reset ends, the sequencer is ASLEEP, sees the request
   low and runs the wake above from step 1.
4. The acknowledge is cleared as that wake ends, and ``pwr_sleep_ack``
   falls 1 to 2 ``hclk`` cycles later.

If edge 1 is the edge that ends the wake or the one before it, the
sequencer clears the acknowledge before its reset arrives. The same holds
for a reset that arrives while the fall is still crossing to hclk. ``pwr_sleep_ack``
then falls while the core is held in reset, and the block goes through the
reset as an awake block does: the acknowledge stays low while it wakes
again, and STATUS.DEC_RESET shows the reset.

``hresetn`` alone during a wake does not reach the sequencer, and
``pwr_sleep_ack`` falls at the end of the wake as without it. When both
domains are in reset together, the acknowledge is loaded from the
synchronised request as at power-up. With the request low the acknowledge
falls one ``clk_dec`` cycle after the clk_dec domain, in reset, sees
``hresetn`` low, and ``pwr_sleep_ack`` falls 1 to 2 ``hclk`` cycles after
that, before the block is awake. The power controller must treat a reset of
both domains as a new start of the handshake.

While the core is asleep the loader, the output stream, the windows and the
channel, schedule and bit-type memories keep working and keep their contents.

Conflicts
---------

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - loader write and core read on a channel macro in one cycle
     - the core read wins; the loader's row waits in its two-row buffer and ``llr_ready`` falls when
       the buffer is full. A slot is never loaded and decoded at once, so the data never mix.
   * - last beat of a codeword and the next codeword's first beat
     - the next beat waits: ``llr_ready`` stays low until the last row of the codeword has been written
   * - AHB window access and sequencer read on the schedule or bit-type memory
     - cannot meet: the window access gets ERROR while a decode is pending or running
   * - ``DEC_CFG`` write after START
     - the started decode keeps the copied configuration; the write takes effect for the next START
   * - START, LOAD, RELEASE or window access while the channel is busy
     - wait states until the channel is idle; commands keep their AHB order
   * - START while ASLEEP, WAKING or SLEEPING
     - refused, ``START_ERR``
   * - START while one is pending
     - refused, ``START_ERR``
   * - START for a slot not yet loaded (streaming, or with rows still being written)
     - pending until ``SLOT_LOADED`` is set at the last row
   * - START with no free buffer half (output stalled)
     - pending until a half is freed by its last beat
   * - sleep request during a decode
     - the sleep sequence runs after the core's last decision, and the frame can be completed in the
       buffer while the core sleeps (see Power handshake)
   * - sleep request with a START pending
     - the START stays pending and is launched after the wake
   * - sleep request with the output backpressured
     - the sleep goes ahead; the frames leave when ``dec_ready`` allows, asleep or not
   * - sleep request while LLRs stream in
     - the sleep goes ahead; the loader keeps taking the codeword
   * - sleep request while rows are being written
     - the sleep goes ahead; the rows are written while the core is asleep, ``SLOT_LOADED`` is set, and a
       pending START for the slot is launched after the wake
   * - sleep request with a slot held
     - the sleep goes ahead; the hold and the slot's LLRs are kept
   * - sleep request during a wake
     - the wake finishes, then the sleep sequence runs
   * - gather write and output read on the decoded-bit buffer in one cycle
     - the gather write wins and the output read waits one cycle (see Decoded-bit buffer and output
       stream)
   * - decode launch with both halves in use
     - never: launch waits for a free half
   * - a first transmission fails while a slot is held
     - ``HOLD_DROP``; its slot is freed, the held slot is kept
   * - load command for the held slot (plain or new)
     - refused, ``LOAD_ERR``; its codeword is taken and dropped
   * - retransmission load for a slot that is not held
     - refused, ``LOAD_ERR``; its codeword is taken and dropped
   * - second retransmission load for one hold
     - refused, ``LOAD_ERR``; its codeword is taken and dropped, the first one is kept
   * - load command for a slot with a loaded codeword and no START pending for it
     - refused, ``LOAD_ERR``; its codeword is taken and dropped
   * - load command for a slot being decoded, or loaded with its START pending
     - waits until the slot is freed, ``llr_ready`` low
   * - load command for the slot whose rows are being written
     - waits; at the last row it is refused, ``LOAD_ERR``, unless the pending START names the slot, and
       then it waits until the slot is freed
   * - load command for the other slot while rows are being written
     - checked at once: accepted (``SLOT_BUSY``) or refused (``LOAD_ERR``); its beats are taken only after
       the last row
   * - last row of one codeword and the first check of the next command in one cycle
     - independent: ``SLOT_LOADED`` is set for the slot of the rows, and the next command is accepted,
       waits or is refused by its own slot; a refused command never sets ``SLOT_LOADED``
   * - third load command while two are queued
     - refused, ``LOAD_ERR``; not queued, so its codeword goes to the next command written
   * - third load command and the active command's last beat
     - with two commands queued, a third that reaches the loader no later than the cycle of the last
       beat is refused as above, and one that reaches it in the next cycle, when the active command
       leaves, or later is queued. A command written after the last beat has been taken is always
       queued; for one written earlier the order is free
   * - ``RELEASE`` during the retransmission's stream, row writes or decode
     - the hold ends; the rows are written, ``SLOT_LOADED`` is set, and the slot is freed when its decode
       finishes
   * - ``RELEASE`` with the retransmission command queued and not yet accepted
     - the hold ends; the command is refused, ``LOAD_ERR``, and its codeword is dropped
   * - ``RELEASE`` with the retransmission command active behind rows still being written
     - the command is refused and its codeword dropped; the rows ahead of it are written and their slot
       gets ``SLOT_LOADED``, so a START pending for that slot is launched
   * - event and W1C clear of the same ``IRQ_STATUS`` bit in one cycle
     - the bit stays set
   * - ``hresetn`` during a command or window access
     - one that entered the channel by the second edge that samples ``hresetn`` low is carried out in
       clk_dec with the data of its data phase's first cycle, and a read's word is discarded. Any
       other is dropped. A START either runs with the configuration it copied or does not run
   * - ``rst_dec_n`` during a command
     - a command that clk_dec has not carried out is dropped
   * - ``rst_dec_n`` during a window read
     - OKAY with the word if clk_dec carried the read out before the reset, ERROR if the reset dropped
       it
   * - ``rst_dec_n`` while rows are being written
     - rows not yet written are dropped and no slot is marked loaded; the loader is idle, and the next
       codeword goes to the slot of its own load command
   * - ``hresetn`` while rows are being written
     - no effect on the loader; the rows are written and ``SLOT_LOADED`` is set
   * - ``rst_dec_n`` during a wake
     - the wake starts again after the reset; ``pwr_sleep_ack`` stays high until that wake ends
   * - ``hresetn`` during a wake
     - the wake carries on; ``pwr_sleep_ack`` falls at its end
   * - ``rst_dec_n`` and ``hresetn`` together during a wake
     - the acknowledge takes the request, as at power-up; with the request low ``pwr_sleep_ack`` falls
       before the block is awake
   * - ``llr_valid`` with no load command
     - ``llr_ready`` stays low
   * - ``dec_ready`` high with nothing to send
     - nothing happens
   * - STATUS read and status copy in one cycle
     - order is free: the read returns either the old or the new copy, never a mix

Firmware sequences
------------------

Plain decode:

1. After reset, wait until ``STATUS.DEC_RESET`` = 0, ``STALE`` = 0 and
   ``POWER`` = 0. The block resets asleep and wakes by itself when
   ``pwr_sleep_req`` is low.
2. Write the node schedule and the bit-type map through ``SCHED`` and
   ``BTYPE`` (``BUSY`` must be 0).
3. Write ``LOAD`` with ``KIND`` = 0, ``LOG2N`` and a ``SLOT`` that holds no
   codeword, or whose codeword has already been given its START.
4. The LLR source sends the N/8 beats.
5. Write ``DEC_CFG`` (``LOG2N``, ``UPPER`` = 0, ``HARQ`` = 0, ``SLOT``) and
   ``START``. This may be done before the codeword has arrived.
6. On ``DONE``, read ``RESULT`` and ``DEC_CYCLES``. The frame leaves on
   ``dec_*``; ``DELIVERED`` follows its last beat.

For back-to-back codewords firmware alternates the slots and writes the next
``LOAD`` and ``START`` while the current decode runs. It keeps at most two load
commands whose last beats have not been sent, and writes the ``START``
of a codeword before the next ``LOAD`` for the same slot. A refused load
still takes its codeword, so the stream stays aligned. To decode that
codeword, firmware writes a correct ``LOAD`` and the source sends the
codeword again.

HARQ failure, sleep, retransmission, wake and extended decode:

1. Load the first transmission with ``KIND`` = 1 (new), ``LOG2N`` = n and
   slot t, write ``DEC_CFG`` with ``LOG2N`` = n, ``UPPER`` = 1, ``HARQ`` = 0,
   ``SLOT`` = t, and START.
2. On ``DONE`` with ``CRC_FAIL`` and ``HOLD``, slot t is held.
3. The power controller raises ``pwr_sleep_req``, waits for
   ``pwr_sleep_ack`` and removes VDD_DEC.
4. Firmware writes the schedule and bit-type map of the 2N code (the core may
   be asleep).
5. Write ``LOAD`` with ``KIND`` = 2, ``LOG2N`` = n, ``SLOT`` = t, once for
   this ``HOLD`` event; the source sends the N retransmitted LLRs. This may
   happen while asleep. A second retransmission command for the same hold is
   refused with ``LOAD_ERR`` and its codeword dropped.
6. The power controller restores VDD_DEC, drops ``pwr_sleep_req`` and waits
   for ``pwr_sleep_ack`` to fall; firmware waits for ``POWER`` = 0.
7. Write ``DEC_CFG`` with ``LOG2N`` = n + 1, ``UPPER`` = 0, ``HARQ`` = 1,
   ``SLOT`` = t, and START. When it finishes the hold is released.

If the retransmission never comes, firmware writes ``RELEASE`` and announces
no retransmission for that hold. A retransmission command written before
the ``RELEASE`` and still queued is refused, and the source must still send
its codeword, which is dropped.
