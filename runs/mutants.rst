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
