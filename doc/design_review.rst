Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock
and power plans, and the design's own hazards. Findings R1 to R15 come
from the first review. S1 to S5 are the cases of a second review of the
plan. A1 and A2 were found in the design after the reviews. L1 to L4 come
from the review of the change from 64 to 32 lanes. H1 and H2 come from the
hand-off review of release 1.0. E1 to E6 come from the review of the
change in which the load queue frees its entry at the last beat. D1 to D4
are defects found in the design after release 1.2, each shown at the ports.
Every fix is now part of the specification. A covering test or run
that does not exist yet is marked "not yet written", and a check that
exists but has not been run on the design yet is marked "not yet run".
The runs named below are recorded in runs/. Rows up to L4 and H2 name the
runs of release 1.1 (run 58, one ``make signoff`` on a clean clone of its
release commit, and the views built on its layouts). Rows E1 to E6 and D1
to D4 name run 66, one ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of release 1.3's commit, in which both levels were laid out anew
with all of these fixes in the RTL. The 64-lane block's runs stay in runs/
as history.

.. list-table::
   :header-rows: 1
   :widths: 5 15 32 7 23 18

   * - id
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Cycle budget of 850 missed
     - The plain rate-1/2 N = 2,048 code (100 to 119 visits) takes 950 to
       1,220 cycles with a macro round trip on every step and 7 cycles a
       visit.
     - serious
     - Stages of 64 LLRs or less in flops, f/g output fed straight back,
       held rows between wide steps, decisions bypassed into the next
       g-step, cycle model before the RTL (761 cycles at 64 lanes). The
       block is now built at 32 lanes, where the budget is 1,200 and the
       model gives 1,096 (L1).
     - tb/pdec_tb.sv run +test=workload (goal ``bench_decode_cycles``),
       model/cycle_model.py on tests/cases/rate_half_2048.nodes
   * - R2
     - Channel macro select collides on the retransmission decode
     - Mother N = 1,024 with select bit 9 XOR bit 8: root pair (0, 1,024)
       of the extended decode, and every other pair, lies in macro A.
     - serious
     - First transmission written as the second half of 2N, macro = parity
       of q[10:5], lane-wise operand swap.
     - tb/pdec_tb.sv runs +test=harq (bit-exact extended decodes) and
       +test=models (one access per channel macro a cycle)
   * - R3
     - Power handshake cannot meet 1.2 ns on clk_dec
     - ``pwr_sleep_ack`` on clk_dec with a 1.2 ns output delay has
       1.017 - 1.2 - 0.03 = -0.21 ns before any insertion.
     - serious
     - ``pwr_*`` and ``irq`` timed on hclk, synchronisers both ways.
     - sign-off sdc, slack and crossings at the top (pass in run 58,
       setup +69.6 ps, hold +18.3 ps)
   * - R4
     - IR split puts the small share where the large drop lies
     - The core's check, fed along its M7 pins, sees a few tenths of a
       percent, while the 1.3% to 2.7% spreading from the bumps fell in the
       top's 0.6%.
     - serious
     - Core 0.6%, top 1.8%, sum 2.4% = 3% / 1.25.
     - sign-off ir at both levels, bumps as feed points, and make ir-sum
       (run 58: VDD 0.95%, VDD_DEC 0.46% + 1.60%, VSS 0.49% + 1.68%)
   * - R5
     - Schedule and bit-type macros do not fit the north band
     - The north band is 36 um tall and a fakeram7_256x32 is 42 um tall
       with its pins on the long edge.
     - serious
     - Both stand at the north end of the west band, pins east.
     - scripts/check_floorplan.py on the top's placement (pass), sign-off
       macros check at the top (pass)
   * - R6
     - 512-bit channel bus does not fit a 26 um pin window
     - The core's 120 um west edge less two 46.8 um macros leaves 26.4 um,
       about 480 pin slots on M4 and M6 at two tracks, against 526 pins.
     - serious
     - Bus enters along the whole west edge on M6 over the macros, M4 in
       the gap. The 32-lane bus has 256 bits (270 pins) and keeps this
       placement (L3).
     - scripts/check_floorplan.py pin sides and layers at the partition
       (pass), global route of the partition (no overflow against track
       capacity, 10 gcell edges into the quarter kept for detailed
       routing), sign-off routing (pass), all in run 58
   * - R7
     - Clock insertion split leaves no margin
     - 110 ps to the core pin and 220 ps in the core give 346 ps with 5%
       derate, and a 270 ps core tree gives 399 ps.
     - serious
     - Core clock gate at the core pin above the port: (50 + 270) x 1.05
       = 336 ps.
     - make flat-clock on the routed levels of run 58 (247.4 ps insertion,
       22.4 ps skew over 11,254 registers);
       runs/trial_cts.rst has the trial tree that first tested the split
   * - R8
     - Configuration snapshot tears on a write after START
     - START, then a write of log2 N from 11 to 6 in the next hclk cycle:
       the clk_dec snapshot 2.0 to 3.1 ns after START takes the new N or
       a mix.
     - serious
     - hclk shadow copy at START held until clk_dec acknowledges, wait
       states meanwhile.
     - tb/pdec_tb.sv run +test=config
   * - R9
     - ``hresetn`` alone corrupts a window write in flight
     - ``hresetn`` 2.5 ns after an accepted schedule write clears the held
       address and data, so entry 0 is written with 0, and the busy copy
       resets to idle.
     - serious
     - Held address and data not reset, busy copy resets to busy.
     - tb/pdec_tb.sv run +test=reset_ahb
   * - R10
     - Power sequencer has no safe reset state under ``rst_dec_n`` alone
     - Asleep with VDD_DEC off, a ``rst_dec_n`` pulse makes a sequencer
       that resets awake open the clamps on a dead rail.
     - serious
     - Reset state asleep, a high request sets the acknowledge and the
       reset alone never clears it (A2), wake on the level.
     - tb/pdec_tb.sv runs +test=reset_dec, +test=power and +test=models
       (reset and request close together), make check-poweroff on the RTL,
       synthesized and routed netlists (pass, runs/checks.rst)
   * - R11
     - PC-frozen pairing assumed in SC order
     - For N = 1,024, K = 512 in PW order, 71 of 72 source pairs differ
       from SC-order pairing, so every extended decode uses a wrong pc.
     - serious
     - Source table in the bit-type memory, copy store by rank.
     - tb/pdec_tb.sv run +test=harq (PW pairing, not in SC order)
   * - R12
     - Macro power for IR counted twice
     - Liberty's 1.345 pJ per clock edge and its leakage already give
       2.77 mW per macro, so adding 3 mW counts a 64x256 at 5.8 mW.
     - minor
     - Add only the shortfall to the requirement's figure, 0.23 mW per
       64x256 and nothing for the others.
     - sign-off power and ir with the macro add-on of signoff/pdec.toml
       and signoff/pdec_core.toml (both pass at both levels in run 58)
   * - R13
     - Decoded-bit buffer is single port
     - Draining one frame every cycle blocks writing the other.
     - minor
     - Gather writes win, three-entry output queue on the drain side.
     - tb/pdec_tb.sv run +test=stream
   * - R14
     - Two held codewords block the LLR stream
     - X held in slot 0, Y fails in slot 1: Z finds no slot and
       ``llr_ready`` stays low, with X and Y behind it.
     - minor
     - At most one held slot, a second failure is reported, not held.
     - tb/pdec_tb.sv run +test=hold
   * - R15
     - HARQ event needs two full memory reloads
     - A 2N decode needs its own schedule and map, and writes are refused
       during a decode, so each event reloads up to 512 words.
     - minor
     - None in hardware: the reload (about 9 us through the command channel,
       L4) is done while VDD_DEC is off.
     - tb/pdec_tb.sv run +test=harq (maps rewritten while asleep)
   * - S1
     - A reset during sleep can open the clamps on a dead rail
     - VDD_DEC off, request high: ``hresetn`` alone clears the request
       capture flop, clk_dec sees a low request and wakes the core.
     - serious
     - Request capture flop, acknowledge flop and both handshake
       synchronisers have no reset.
     - tb/pdec_tb.sv runs +test=reset_dec and +test=reset_ahb (each reset
       alone while asleep) and +test=models (``hresetn`` while going to
       sleep), model/murphi/pdec_messages.m and
       pdec_pipeline.m
   * - S2
     - A third decode overwrites undelivered output
     - With ``dec_ready`` low, frames 1 and 2 fill both buffer halves and
       an accepted START writes frame 3 over frame 1.
     - serious
     - A decode reserves a half at launch, freed by its last accepted beat.
       START stays pending in clk_dec until a half is free.
     - tb/pdec_tb.sv run +test=stream (output held, third START pending),
       model/murphi/pdec_messages.m and
       pdec_pipeline.m
   * - S3
     - The loader has no configuration for a codeword that streams in
       during a decode
     - N = 512 streams in while N = 1,024 decodes, and the loader writes it
       at positions 1,024 to 1,535 from the running decode's snapshot.
     - serious
     - Load command per codeword over AHB, ``llr_ready`` low until the
       loader holds it.
     - tb/pdec_tb.sv runs +test=lengths and +test=hold
   * - S4
     - Two rules for ``pwr_sleep_ack`` conflict, so it can fall before the
       core is awake
     - Asleep, the modem drops the request: the acknowledge follows it low
       at once, then the waking state drives it high, a one-cycle pulse.
     - serious
     - While asleep a high request sets the acknowledge and a low one never
       clears it. Only the end of wake clears it, and a ``rst_dec_n`` in
       mid-wake no longer clears it early (A2).
     - tb/pdec_tb.sv runs +test=power and +test=models (START as the
       acknowledge falls), model/murphi/pdec_messages.m and
       pdec_pipeline.m
   * - S5
     - ``hresetn`` just after START can launch a decode with a cleared
       configuration
     - ``hresetn`` one hclk cycle after START clears the shadows before the
       clk_dec snapshot, taken up to 3.05 ns after START.
     - serious
     - START's configuration travels in the command channel, whose held
       data and request have no reset, and a new command waits until the
       channel is idle.
     - tb/pdec_tb.sv run +test=reset_ahb
   * - A1
     - Decision bypass built differently from the plan
     - The plan computes the next g-step for both candidate bits of a REP
       or SPC node. The node unit has a fixed latency of three cycles, so
       a decision could reach the next g-step late.
     - minor
     - The decided codeword goes from the node unit straight into the
       combine network and the g-step in the cycle it leaves the unit,
       three cycles after the node starts, within the four the
       requirements allow. The cycle budget holds (761 cycles at 64
       lanes, 1,096 at 32).
     - tests/unit/core run of rate_half_2048 (1,096 cycles, bit-exact;
       761 at 64 lanes), tb/pdec_tb.sv run +test=workload (1,097 cycles;
       762 at 64 lanes)
   * - A2
     - ``pwr_sleep_ack`` falls before the block is awake after a
       ``rst_dec_n`` in a wake
     - Asleep, the modem drops the request and the wake starts. A
       ``rst_dec_n`` pulse in the wake, before the clamps open, reloads the
       acknowledge from the low request. ``pwr_sleep_ack`` falls with the
       clamps set and the core in reset, and only then does the wake run
       again.
     - serious
     - A clk_dec reset alone never clears the acknowledge, and a high
       request sets it, so only the end of a whole wake clears it.
       ``hresetn`` alone does not reach the sequencer. A reset of both
       domains loads the acknowledge from the request, as at power-up. An
       assertion in the sequencer checks that the acknowledge falls only
       with the clamps open and the core reset released.
     - the wake-reset run of the top testbench, tb/pdec_tb.sv run
       +test=power,wake_reset; model/murphi/pdec_messages.m
       and pdec_pipeline.m (counterexample M10)
   * - L1
     - 32-lane cycle estimate keeps the narrow steps at their 64-lane cost
     - The estimate of 1,070 cycles (2 x 306 + 455) doubles only the wide
       steps. Every step from a 64-LLR stage to a 32-LLR child takes two
       cycles at 32 lanes.
     - minor
     - The 32-lane cycle model counts every step by its child size and
       must give at most 1,170 cycles before the RTL changes. It gives
       1,096.
     - model/cycle_model.py on tests/cases/rate_half_2048.nodes (1,096
       cycles), tb/pdec_tb.sv run +test=workload against 1,200 (goal
       ``bench_decode_cycles``, 1,097 cycles)
   * - L2
     - Cell saving at 32 lanes assumed and overstated
     - The estimate took about 8,000 cells off the partition. The macro
       read registers stay whole rows, a 256-bit gather register and the
       half-row multiplexers are added, and only the f/g array and the
       core's channel input register halve.
     - minor
     - A trial synthesis at 32 lanes must come nearer 48,000 cells than
       59,152. It gives 55,561 (42,162 + 13,399), against 59,164 at 64
       lanes with the same settings.
     - trial syntheses of commits 1bfcf03 (64 lanes) and d202046
       (32 lanes), both counts in the specification, section Lane count
   * - L3
     - West-edge pin capacity miscounted for ASAP7 pitches
     - M4 at 48 nm pitch, with pins two tracks apart, holds about 270 pins
       in 26 um, against about 270 for the 256-bit bus and its row
       requests.
     - minor
     - M6 pins over the west internal-LLR macros as well as M4 pins in the
       46.8 um gap between them.
     - scripts/check_floorplan.py pin sides and layers at the partition
       (pass), global route of the partition with no overflow against the
       tracks (10 gcell edges into the reserve), both in run 58
   * - L4
     - HARQ reload time ignores the crossing on every word
     - 1.3 us for a full reload assumed a window write every hclk cycle.
       Each write waits for its request to cross to clk_dec and its
       acknowledge to return, about 7 hclk cycles a word, so the 512 words
       take about 9 us.
     - minor
     - The figure is stated in the specification and in *pdec interface*,
       section Command channel.
     - make reload-rate times the window writes of tb/pdec_tb.sv run
       +test=harq: 7.36 hclk cycles a word over its longest run of 292
       words, 512 words in 9.4 us (release 1.1 commit)
   * - H1
     - The partition's ``chan_data`` budget does not describe the routed
       top
     - On release 1.0 the half-row select register drove 256 multiplexer
       selects through seven buffers, and ``chan_data`` reached the
       partition about 657 ps after its mean register clock, against a
       late budget of 430 ps.
     - serious
     - 32 copies of the select, one for each byte of ``chan_data``; every
       port budget derived again from the routed top with the margin that
       the specification states (section Port budgets), and the partition
       rebuilt against them.
     - make check-budgets-top and check-budgets-routed, steps of make
       signoff (pass in run 58), each with a failing case
   * - H2
     - No spare cells
     - Any fix after tapeout needs new base layers.
     - minor
     - Tied sets of spare gates and one scan flop at both levels, about 1%
       of the cells, every row within 20 um of a set (specification,
       section Spare cells).
     - make check-spares-core and check-spares-top, steps of make signoff
       (pass in run 58), with a failing case
   * - E1
     - ``SLOT_LOADED`` decided from the next command after the early pop
     - Slot 1 held, K (new, slot 0) active, the retransmission R for slot 1
       queued and cancelled by ``RELEASE``, a START for slot 0 pending.
       K's last beat pops K and R is refused in the next cycle. K's last
       row then finds the refused R at the head, so slot 0 is never marked
       loaded, the START never launches and the block hangs until
       ``rst_dec_n`` (case A). Mirror case: K's last row is written in the
       first cycle in which R is at the head, before its refusal, and held
       slot 1 is marked loaded with nothing written (case B).
     - serious
     - The loader holds the slot and a kept-rows flag from the start of each
       stream until its last row. ``SLOT_LOADED`` is set from them at the
       last row, and the queue's granted and dropping flags clear at the
       pop (*pdec interface*, section Load command and LLR stream).
     - tb/pdec_tb_queue.sv: ``queue_hold`` in +test=hold,queue_hold (cases
       A and B, and ``RELEASE`` during a retransmission's rows),
       ``load_queue`` in +test=stream,load_queue (the race, the third LOAD
       swept across the pop, START during the rows), ``queue_reset_power``
       in the ``reset_dec`` run; sign-off ``bench`` and ``gatesim`` in run
       64; make model (model/murphi/pdec_messages.m)
   * - E2
     - The project's spare and scan checks fail on any used spare
     - The spare check wants every spare input on its set's tie net and
       every output open, and both scan checks hold every ``spare_*`` flop
       off the chains, so any used set fails ``make signoff``. Renaming a
       used spare would count as one cell removed and one added.
     - serious
     - Used spare flops stay off the chains, and the specification counts
       the flops that scan then misses. The spare check takes a list of
       used cells, holds those to the logic and every other set to its tie
       net, holds the reach where the sets stand, and reports the reach over
       the whole sets alone. The change now stands in the RTL and uses no
       spare cell.
     - the spare check's failing cases (tests/cases/spares, make
       check-spares-case); make check-spares-top and check-scan in run 66,
       with no used cell
   * - E3
     - The new pop is timed from the ``llr_*`` ports through spares and long
       wire
     - Popping on the last beat's handshake itself times a path from
       ``llr_valid`` and ``llr_last`` (460 ps input delay in a 1,017 ps
       period) through x1 spare gates and about 40 um of wire into the
       queue. ``llr_valid`` to the loader's beat count is already the top's
       worst path at the typical corner. No miss was shown at SS.
     - serious (risk)
     - The queue pops one cycle after the last beat, from a registered
       last-beat flag, so no new path starts at a port.
     - sign-off timing of the top in run 66; port budget of ``llr_*``
       (make check-budgets-routed in run 66)
   * - E4
     - A held slot taken at the last beat would misaddress the stream's rows
     - Rows are written during the stream. With back-to-back codewords into
       alternate slots, a held slot loaded only at the last beat still
       names the first codeword's slot while the second codeword streams,
       so the second codeword's first rows overwrite the first.
     - minor
     - The held slot follows the active command while the loader is idle
       and is taken as the stream starts. Every row of the codeword is
       addressed from it.
     - ``load_queue`` in +test=stream,load_queue (back-to-back codewords
       into alternate slots, N = 64, early ``llr_last``) in run 66; a
       mutant that addresses the rows from the queue head fails it
   * - E5
     - ``SLOT_BUSY`` without ``SLOT_LOADED`` does not show the end of the row
       writes
     - After the early pop ``LOAD_ACTIVE`` can fall, and ``SLOT_BUSY`` stays
       set, while the slot's last rows still wait for the core's reads.
       Firmware that takes either as a complete codeword misreads the
       status.
     - minor
     - *pdec interface* says that only ``SLOT_LOADED`` shows a complete
       codeword, and gives what ``LOAD_ACTIVE`` and ``SLOT_BUSY`` cover.
     - the specification's status table (*pdec interface*, ``STATUS``);
       ``load_queue`` reads STATUS back to back while the rows wait
   * - E6
     - The loader's nets run past the top's most crowded routing area
     - The tightest global-routing area of the top, at channel macro A's pin
       edge (about 37, 89 um, 99% of capacity), lies on the loader's nets,
       so the rerouted nets can overflow there.
     - minor
     - Release 1.2's ECO rerouted only the touched nets, with that area in
       view. The change is now placed and routed with the rest of the top.
     - sign-off ``routing`` and timing of the top, and the global route's
       overflow, in run 66
   * - D1
     - A command cut by ``hresetn`` in its wait states is carried out with
       the reset's bus data, or after the internal reset has begun
     - ``SCHED[200]`` written while an earlier command holds the channel,
       ``hresetn`` low in the last wait states while the master drives other
       values on ``hwdata``: the word reads the reset-time value, or a write
       that got no OKAY is still carried out. The same with a LOAD pairs
       every later codeword with the wrong command.
     - serious
     - The slave takes ``hwdata`` in the first cycle of the data phase and
       posts two cycles later at the earliest, only while the internal hclk
       reset is high, so no value driven while ``hresetn`` is low reaches the
       channel (*pdec interface*, Clocks and resets).
     - ``hreset_command`` in +test=reset_ahb,hreset_command, which fails on
       release 1.2's RTL; run 66
   * - D2
     - A window read cut by ``rst_dec_n`` is answered OKAY with the previous
       read's word
     - Read ``SCHED[w1]``, then ``SCHED[w2]``, and pulse ``rst_dec_n`` 0 to 15
       cycles after the second address phase: the read can get OKAY with the
       first word, since the reset's drop raises the acknowledge with no data.
     - serious
     - The acknowledge carries ``rsp_ok``, set only for a read that clk_dec
       carried out and changed only while the acknowledge is low, so the
       answer does not rest on the order of two synchronisers. A dropped read
       gets ERROR.
     - ``dec_reset_read`` in the ``reset_dec`` run, which fails on release
       1.2's RTL; run 66
   * - D3
     - RATE0 nodes over type-2 positions never load the copy store
     - N = 64, positions 5 to 7 of type 2 in single-bit and wider RATE0
       nodes: the outstanding copy count never drains and the walk stops
       for ever after the third copied bit.
     - serious
     - Nodes decided without LLRs pass their copied flags to the
       sequencer, as every other node does.
     - ``rate0_copied`` in +test=sched_error,rate0_copied at both levels,
       which fails on release 1.2's RTL; run 66
   * - D4
     - ``llr_ready`` takes a beat at the edge at which the loader resets
     - A beat offered in the cycle before the loader takes its reset, after
       ``rst_dec_n`` falls, is handshaken and lost with its codeword, so the
       LLR port takes a transfer while the logic behind it is in reset.
     - minor
     - ``llr_ready`` is gated by the internal reset, as ``dec_valid`` is.
     - ``dec_reset_stream`` in the ``reset_dec`` run, which fails on the
       RTL before the fix; run 66
