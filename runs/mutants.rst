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
