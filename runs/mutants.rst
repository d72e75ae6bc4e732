Mutation testing of the top-level bench
=======================================

The first mutants run of the sign-off command stopped before drawing a
mutant: with no mutant on, the workload run failed on the RTL as the open
synthesis front end writes it (frame 0, word 0 wrong).

Cause
-----

The front end's netlist was correct. It lowers a write into a variable
part-select (``x[32*w +: 32] = y``) to a read at a negative offset that is
wider than its source, for example ``d[$signed(off) +: 128]`` on a 32-bit
``d``. Icarus simulates that as the language defines it, with the bits out
of range unknown. Verilator truncates the offset to the source's index
width, so ``-32`` reads as ``0`` (warnings SELRANGE and WIDTHTRUNC), and
three words of the sequencer's bit-type window were lost. The same form
came from the loader's beat packing and from the copy store's clear.
Synthesis reads the RTL directly, so the gates were never affected.

We rewrote the three writes as a loop over constant offsets, each under
its own compare. The open equivalence check (``equiv_make`` and
``equiv_induct``) proved each module equal to its previous version, and
the core bench passes all 14 cases on the front end's netlist.

Result
------

============================  ======  ======  ===
draw                          caught  drawn   bar
============================  ======  ======  ===
all modules                   29      30      26
control logic                 18      20      14
============================  ======  ======  ===

Five of the eight survivors of the first clean run were caught by new
steps in the config and harq runs (IRQ_ENABLE read back, an RPC class-sum
tie, two HARQ pairs whose 509 copied and 384 PC-frozen bits reach every
copy-store word boundary). Three stay, and none can show at the top's
ports:

- ``pdec_node_pcr``, bit 6 of the margin stuck at 0: the compare reads
  only the sign bit.
- ``pdec_seq``, the length load condition inverted: the top changes the
  configuration only in the start cycle, and the length is first read
  three cycles later.
- ``pdec_out``, a frame-length select stuck at 0: the length changes only
  when a decode starts, which cannot happen while both buffer halves are
  queued.

Draw of the whole runs at RTL freeze
------------------------------------

The top's whole run 34 (the same RTL, a new layout) drew a different set: 28 of 30 caught and 18 of 20
in the control draw (one proved equivalent). Its survivors are the PCR margin bit, the sequencer's length
load condition and the output buffer's frame-length select above, and one new one:

- ``pdec_loader``, bit 2 of ``load_log2n - 3`` stuck at 1 in the last-beat count. It changes the count
  only for N = 64 (7 beats become 127; for N = 2,048 the shift runs out of the 9-bit width and gives the
  same 255). The codeword still ends on ``llr_last``, but the loader would then flag a stream error on
  the last beat. The lengths run streamed a 64-bit codeword but never read ``STREAM_ERR``. It now
  expects the flag clear after its fifteen codewords of 64 to 2,048 bits. On a copy of the RTL with
  this mutation written in by hand the run fails (``IRQ_STATUS`` 0x717, bit 8 set after the 64-bit
  codeword), and on the RTL it passes.

The top's whole run 35, with that check, drew the same mutants and caught 29 of 30 and 18 of 20. The
partition's runs 33 and 36 drew the same 28 of 30 and 17 of 20 as before.

Draw of the 32-lane release
---------------------------

The whole runs at 32 lanes (runs 48 to 50, ``runs/release-1.0.rst``) drew again. In run 49 the partition
caught 28 of 30 (3 others proved equivalent, 4 set aside by the command's rule) and 17 of 20 in the control
draw; in run 50 the top caught 28 of 30 and 18 of 20. Both are over the bars (85% and 70%). Run 48's
partition draw, on the layout before, also let the ``pc_hit`` mutant below survive (16 of 20). The
survivors, with what we know of each; none got a new test in this pass, and the ones marked "not shown" are
open.

.. list-table:: Survivors at 32 lanes
   :header-rows: 1
   :widths: 12 38 50

   * - draw
     - mutant
     - why the bench passes
   * - partition, all
     - ``pdec_copy_store.sv:117``, ``queued`` inverted in ``load && (!advance || queued)``
     - The two forms differ only when a node's copied bits arrive in the cycle that a queued node starts
       to drain. The issue unit holds a node with copied bits while the store is busy, so we expect no
       such cycle; not shown by a proof.
   * - partition, all
     - ``pdec_node_repeat.sv:17``, bit 2 of ``log2len`` stuck at 1 in the length mask
     - The mask then covers 16 or more bits of a short REP node's codeword. The partial sums take only the
       node's own 2^s bits and repeat them, so the extra bits are never read.
   * - partition, control
     - ``pdec_psum.sv:54``, the g-step test of ``combine0`` stuck at 1
     - It reads the partial-sum register files for every token at stages above 8, not only for g and
       combine tokens. Each g token uses the row read for itself, so the extra reads change nothing seen.
   * - partition, control
     - ``pdec_issue.sv:277``, ``leaf_after`` stuck at 0
     - It drops the wait for a node's decision from a g step issued from the walk's next state. The walk
       reaches that state later than the node unit's three cycles in every case we run; not shown for all
       schedules.
   * - partition, control (run 48 only)
     - ``pdec_seq.sv:701``, ``pc_hit`` stuck at 1 in the PC-bit scan
     - Not shown. It skips the wait for the next PC-frozen bit of a node; run 49 caught it with the same
       bench, so whether it is caught depends on the gate-level start. Open for a directed test.
   * - partition, control
     - ``pdec_issue.sv:221``, the after-node stall stuck at 1 for every token
     - It stalls any token issued within two cycles of a node start. Tokens of a step never come that
       close to the node before them, so only performance could change, and the decode counts did not.
   * - top, all
     - ``pdec_clk_gate.sv:11``, the core clock enable stuck at 1
     - The core's clock then runs while it is asleep, with the core held in reset and clamped; nothing
       changes at the ports, only power.
   * - top, all
     - ``pdec_node_pcr.sv:13``, bit 6 of the margin sum stuck at 0
     - As before: the compare reads only the sign bit.
   * - top, control
     - ``pdec_seq.sv:828``, ``start`` inverted in the length load
     - As before: the configuration changes only in the start cycle, and the length is first read three
       cycles later.
   * - top, control
     - ``pdec_out.sv:84``, ``frame_valid[1]`` stuck at 0 in the frame-length select
     - As before: both buffer halves queued cannot meet a finishing frame (``runs/freeze.rst``).

Four survivors answered
-----------------------

Four survivors of the 32-lane draws had a reason argued but not shown. We wrote each into a copy of the RTL
by hand (none was kept) and ran the new test or proof on it and on the RTL.

.. list-table:: Four survivors, with the test or proof that now answers each
   :header-rows: 1
   :widths: 22 38 40

   * - mutant
     - answered by
     - on the mutant, and on the RTL
   * - ``pdec_seq.sv:701``, ``pc_hit`` stuck at 1 in the PC-bit scan
     - Case ``tb_pc_words`` in ``+test=harq`` (two HARQ pairs, ``tests/cases/gen_tb_cases.py``)
     - As drawn (stuck in the logic of ``pc_error`` only): ``harq`` fails at the second pair's extended
       decode with ``RESULT`` 0x0001a000 (schedule error) at seeds 1, 2 and 3, and no earlier frame fails.
       The same decode fails in the sign-off's own mutant build of the partition draw below. Stuck in
       every register of the scan: all 16 words of the first pair's extended frame are wrong at seeds 1,
       2, 3 and 7 (on an earlier version of the case, the first pair alone). The RTL passes at seeds 1, 2
       and 3.
   * - ``pdec_clk_gate.sv:11``, the core clock enable stuck at 1
     - A check in the power-off run (``tb/extra/pdec_poweroff_tb.sv``): no rising edge on ``u_core``'s
       clock pin while the rail is off
     - ``make check-poweroff POWEROFF_SETS=rtl`` fails with "the partition's clock rose with the rail off"
       (6,214 edges over the two off times). The RTL, mixed, synthesized and routed sets pass with none.
   * - ``pdec_copy_store.sv:117``, ``queued`` inverted in ``load && (!advance || queued)``
     - Proof ``copy`` of ``make prove-mutants``: no copied bits arrive while a node waits in the queue
     - Proved by k-induction at depth 12. The mutant differs only in a cycle that the property rules out.
   * - ``pdec_issue.sv:277``, ``leaf_after`` stuck at 0
     - Not answered. The argument below, a count in simulation, and the undecided proof ``walk``
     - No run and no schedule we know of reaches the state it changes.

PC-bit scan
~~~~~~~~~~~

The scan takes one PC-frozen bit a cycle and fetches the next source word while it reads the current one.
A fetch takes four cycles and a word holds three ranks, so the first bit of each new word waits one cycle,
and the first bit of a decode waits for the first fetch because a start empties the cache. The mutant as
the command drew it (mutant 97 of the partition draw) skips that wait only in the error check, which then
compares the rank in the stale cache word with the copied-bit count.

The first pair of ``tb_pc_words`` is an extended decode whose 384 PC-frozen bits fill six rate-0 nodes of
64. The first field of every one of its source words names a copied bit of rank 256 or more, of value 0 in
even words and 1 in odd words. A first bit that does not wait therefore takes the other value, which shows
in the frame, since PC-frozen bits are output bits of an extended decode. The second pair's extended
decode reaches its first PC-frozen bit after at most 128 copied bits, so the rank left in the cache is out
of range and the drawn mutant ends the decode with a schedule error. Neither depends on the start values.
The older cases caught the drawn form only from some starts, when the cache began with a large rank.

Core clock gate
~~~~~~~~~~~~~~~

The sign-off bench cannot hold this check. Its design check forbids a bench that looks inside the design
(``bench/inside`` fails on a reference to ``dut.u_core.clk``), and with the core held in reset and clamped
nothing changes at the ports. The check therefore stands in the power-off run, which already reaches into
the partition and runs on the RTL and on the synthesized and routed netlists, where ``u_core`` keeps its
clock pin. On the RTL the mutant also failed the power-off run's older check, since the running clock
reset the core registers that the run had made unknown. On a netlist set that check would pass, because
the run forces those outputs unknown for the whole off time. The mutant stays a survivor of the top's
sign-off draw.

Copy store queue
~~~~~~~~~~~~~~~~

The two forms of the load condition differ only in a cycle with ``load`` and ``advance`` high. With
``queued`` low the mutant also copies the arriving bits into the queue register, which is read only after a
later cycle that writes it in both forms. With ``queued`` high a third node's copied bits would arrive
while one node drains and another waits, and the mutant would drop them. The sequencer counts the nodes
with copied bits that have started and not drained, and the issue unit starts no such node while the count
is two. A node's copied bits reach the store six cycles after its start, so both nodes in the store were
counted when the third started, which could not happen.

The proof states this as ``load_not_queued`` (``tb/formal/pdec_mutant_checks.sv``), over the core's RTL
from a reset, with every SRAM read, the walk and the node entries left free. Seven lemmas carry the
induction:

- the count never passes two, and it covers the node on its way to the node unit, the node inside it and
  the nodes in the store
- a queued node has flags, and a draining node before it
- at most one node start is in the token pipeline, and one node in the node unit
- an idle core has no tokens and no node in the node unit

``make prove-mutants-case`` removes the sequencer's limit, and the proof then fails on
``load_not_queued``.

Leaf wait
~~~~~~~~~

The hazard that a node's decision reaches the next g step within four cycles lies on the path in which the
issue unit starts the next visit in the cycle of the node's start. That path sets the wait from the node's
own type and never reads ``leaf_after``, and every node that a g step follows takes it, in every run. The
mutated register is read only when a visit starts from the walk's next state, which the issue unit enters
when a node starts with the walk queue empty, and only if the walk entry then arrives in the very next
cycle. We found no schedule that does this, and we believe none exists:

- The walk queue is empty at a node start only if the walker has not started the next node. The node's own
  entry leaves the type pipeline at least six cycles after the walker read its last type word, and later
  still for a node with PC-frozen bits.
- Over those cycles the walker can be held only by the PC loop's reads, at most one in four cycles, and by
  the schedule fetch, which runs ahead by a word after the first. The hold for two PC jobs in flight cannot
  apply, because every job of an earlier node has finished before the issue unit reaches this node.

A count added to a copy of the RTL found no node start with the walk queue empty in any of the twelve runs
(285 decodes, every case). The proof ``walk`` (``make prove-mutants PROOF_TASKS=walk``) states the property
as ``next_visit_late``, over the same model with the copy store, the PC loop's ranks and counts, the
position check and the step lengths also left free. PDR ran 30 minutes without a result, and k-induction
found no violation within 24 cycles of a reset but failed its induction step from states with more walk and
entry words than the queues hold, which would need lemmas we did not write. Neither is a pass, and the
mutant stays a survivor with its reason argued. A first version of that model also left
the schedule-word checks free. Its counterexample held the walker with two PC jobs counted, one of them for
a rate-0 node of 128 with pc set, which the walker refuses, and released it in the cycle that the next
node's entry was taken. The argument above rests on that refusal.

Draws with the new tests
~~~~~~~~~~~~~~~~~~~~~~~~

We drew again at both levels with ``signoff run CONFIG --only design,bench,mutants -j 3``, in a clone at
``02bbdf6`` with the commits above, on netlists synthesized from it. The first partition draw ran at
``0558207``, before the second HARQ pair of ``tb_pc_words`` was added. Every run passed with no mutant on.
Both levels stay over the bars (26 of 30 and 14 of 20), and no new survivor appeared.

.. list-table:: Draws with the new tests
   :header-rows: 1
   :widths: 24 12 12 52

   * - draw
     - all modules
     - control
     - survivors
   * - partition, first
     - 28 of 30
     - 17 of 20
     - copy store queue term, repeat length bit, psum g-step test, ``leaf_after``, after-node stall
   * - partition
     - 28 of 30
     - 18 of 20
     - copy store queue term (proved above to change nothing), repeat length bit, psum g-step test,
       ``leaf_after``; the after-node stall was set aside by the command's rule in this draw
   * - top
     - 28 of 30
     - 18 of 20
     - core clock enable (caught by the power-off run), PCR margin bit 6, sequencer length load on
       ``start``, output buffer frame-length select

In both partition draws the ``pc_hit`` mutant was drawn in the logic of ``pc_error`` and caught, first by
``+test=hold``. The command still counts the copy store and clock-gate mutants as survivors, since its own
proof did not decide the first and its bench cannot see the second.

The release run (run 58, ``runs/release-1.1.rst``) drew again at both levels, on its own netlists. The
partition caught 28 of 30 and 17 of 20, with the survivors of the first partition draw above (the copy store
queue term, the repeat length bit, the psum g-step test, ``leaf_after`` and the after-node stall); the top
caught 28 of 30 and 18 of 20, with the same four survivors as the top's draw above. Run 59 drew the same.

Release 1.2's run (run 61, ``runs/release-1.2.rst``) drew on the patched design and the ECO's netlists. The
partition again caught 28 of 30 and 17 of 20. The ECO's top caught 28 of 30 and 18 of 20 (one more proved
equivalent), and its survivors are the same four as the top's draw above: the core clock enable, bit 6 of
the PCR margin sum, ``start`` in the length load and ``frame_valid[1]`` in the frame-length select. No mutant
of the changed loader and queue logic survived; four hand-drawn mutants of the review's findings are each
caught by the patched bench (``runs/eco.rst``).

Status freshness after ``hresetn``
----------------------------------

The freshness count of the hclk status, reset to 1 instead of 2 after ``hresetn`` with the command channel
idle (``pdec_ahb.sv:386``, ``cmd_req ? 2'd3 : 2'd1``), makes ``STALE``, and with it ``BUSY``, fall with the
first status copy after the reset instead of the second. At the ports it shows only between those two copies.

The ``reset_ahb`` run ends with eight trials of ``hresetn`` alone with the channel idle and the core awake,
each after a different wait. It reads ``STATUS`` in each of the 20 cycles after the reset and expects the
reset view (``POWER`` = ASLEEP) until the first copy, ``STALE`` and ``BUSY`` at 1 in the first read that
shows the copy (``POWER`` = AWAKE), ``STALE`` fallen at most 12 ``hclk`` cycles after the first edge that
samples ``hresetn`` high, and never back to 1. Edges are counted from that edge as edge 1. We wrote the fault
into a copy of the RTL by hand (it was not kept) and ran ``+test=reset_ahb`` under the simulator and under
Verilator with seed 1.

=================  ===========================================================================
RTL                ``reset_ahb`` at seed 1
=================  ===========================================================================
with the fault     fails: "the first status copy (read 2, 0x00000000) shows STALE 0 BUSY 0,
                   expected both 1", in all eight trials under the simulator, and in the first
                   under Verilator, which stops at the first failure
as committed       passes under both; the first copy shows at edge 3 and ``STALE`` falls at edge
                   9 to 11
=================  ===========================================================================

Open
----

- The model and the RTL disagree on ``dec_crc_ok`` for a frame of fewer
  than 24 output bits (the RTL reports 1 for an all-zero frame, the model
  0). Such frames are outside normal use and no run checks them.

Partition draw
--------------

The partition's own draw, over the core's modules, first caught 24 of 30
(bar 26). A new case ``tests/cases/tb_nodes`` (single-node SPC2 and PCR
codes with ties, an RPC node with class sums 4, -6, 100 and 100, small
rate-0 nodes) and a check of DEC_CYCLES against the cycle model after each
of its decodes catch five more: ties in the SPC2, RPC and PCR rules, rate-0
nodes sent through the node unit (three cycles more, same bits), and a
length bit in the first-visit compare. The draw now passes at 28 of 30 and
17 of 20. The survivors that remain cannot show at the ports as far as we
could establish: a queued-flag path in the copy store that needs a third
node in flight (the copy store admits two), codeword bits above the node
length that the partial sums never read, partial-sum reads on tokens that
do not use them, and an operand OR that reads the value already selected.
One more, ``leaf_after`` stuck at 0 in the issue unit, needs a walk entry
one cycle after a node start, which no run produced; we believe the
walker's stall rules exclude it, without a proof.
