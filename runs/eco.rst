Release 1.2 ECO: the load queue frees at the last beat
======================================================

Release 1.1 popped the load queue's head at the loader's ``load_done``, when
the last row of the codeword was in the channel memory. Release 1.2 pops it
one cycle after the last beat, from a registered flag, and the loader keeps
the slot and the kept-rows bit of the rows still in flight (*pdec
interface*, section Load command and LLR stream). The change is made in the
metal layers of release 1.1's routed top, on its spare cells. The partition
is not touched.

The change as RTL and as gates
------------------------------

``eco/release-1.2.patch`` changes three RTL files (``pdec_loader.sv``,
``pdec_ctrl.sv``, ``pdec.sv``) and the bench. ``make eco-tree`` applies it to
a copy, and ``make eco-synth`` synthesizes that copy as the top is
synthesized and writes ``build/flow/pdec_eco/synth/change.txt``:

- 3 registers added (``u_loader.load_last``, ``u_loader.rows_slot``,
  ``u_loader.rows_kept``), none removed.
- 26 register and macro inputs whose logic changed: ``addr_in[5]`` of both
  channel macros, ``granted``, ``dropping``, both ``slot_loaded``, the
  queue's valid, slot, kind, size and cancel bits, and two event counter
  bits (``LOAD_ERR``).
- In their cones, 78 gates of the patched netlist compute a function that
  release 1.1's has on no net, and 75 of release 1.1's are gone (4,096
  random patterns, an estimate). Synthesis rebuilds the queue's update
  logic around the new pop, so the whole netlist differs by 431 cells.

The ECO does not copy that netlist. In release 1.1 every use of
``load_done`` in the queue reaches it through one buffer tree, so the pop
is made by driving that tree from the new flag instead, and only the two
``slot_loaded`` set gates keep the old ``load_done``. The mapping needs 3
flops and 8 gates:

========================  ====  ==================  =================================================
cell                      set   place (um)          role
========================  ====  ==================  =================================================
``spare_22_nand0``        22    (32.83, 133.38)     NAND of the next and present state bit 1
``spare_22_flop0``        22    (35.05, 133.38)     ``load_last``, stored inverted so that QN is the flag
``spare_22_inv0``         22    (32.62, 133.38)     ``rows_slot`` for ``slot_loaded[1]`` and row address bit 5
``spare_25_nand0``        25    (34.83, 156.06)     loader busy
``spare_25_inv0``         25    (34.61, 156.06)     loader idle
``spare_25_aoi0``         25    (35.48, 156.06)     ``rows_slot`` next state: the head's slot while idle
``spare_25_flop0``        25    (37.04, 156.06)     ``rows_slot`` (QN is its inverse)
``spare_26_oai0``         26    (59.02, 159.30)     dropped kind, NOT (``load_kind`` != 3)
``spare_26_aoi0``         26    (58.48, 159.30)     ``rows_kept`` next state: the kept kind while idle
``spare_26_flop0``        26    (60.05, 159.30)     ``rows_kept`` (QN is its inverse)
``spare_26_nor0``         26    (58.16, 159.30)     ``rows_kept`` AND NOT reset, for both set gates
========================  ====  ==================  =================================================

Sets 22 and 25 lie 7 and 24 um from the loader's state registers, set 26
42 um from the ``slot_loaded`` registers, which sit 60 um east of the
loader. The spare flops have only QN, so each stores the inverse of what
QN must give: the flag flop takes a NAND, the two holding flops an AOI22
whose hold input is their own QN. Their scan pins stay on the set's tie
net, so they stay off the chains, and each clock pin joins the nearest
``clk_dec`` leaf net (``clknet_leaf_18_clk_dec`` 0.8 um away,
``clknet_leaf_19_clk_dec`` 9.4 and 11.2 um away). Seven existing pins are
moved: the input of the ``load_done`` buffer tree, the three set-term
inputs of each ``slot_loaded`` set gate, and the input of the last buffer
before the channel macros' address bit 5.

The stage
---------

``flow/eco.tcl`` (``make eco-top``) reads ``build/flow/pdec/layout/10_final.odb``,
finds every object from named registers and the structure between them,
and stops if a query finds anything but one candidate or lands on another
net than release 1.1's synthesis named. It lifts dont_touch from the used
cells alone, makes the connections, destroys the wires of every touched net
and routes them again incrementally, then writes the database, DEF,
netlist, SPEF and GDS into ``build/flow/pdec_eco/layout``. It counts the
instances, their masters and their places before and after and stops on
any difference. The stage takes under a minute, the routing 3 s.

- 30 nets rerouted: 11 new, 14 existing ones that gained or lost a pin, two
  clock leaves and three tie nets. A comparison of every net's wiring
  before and after finds no other net changed.
- Global route overflow 0, detailed route violations 0, antenna
  violations 0.
- Channel macro A's pin edge (the window 32.5 to 42.8 by 83.8 to 94.1 um)
  is the top's fullest routing area (100% on M2 to M7 in its fullest
  gcell). No rerouted net has a guide or a wire in it, which the script
  checks; the lowest rerouted wire lies at y = 127.4 um.

Timing of the change
--------------------

The layout tool's own extraction, both corners in one session (single
corner sessions agreed within 0.5 ps). Worst slack in ps:

=======================  =========  ======  =========  ======
                         SS setup   SS hold  FF setup  FF hold
=======================  =========  ======  =========  ======
whole top, release 1.1   +59.4      +54.0   +295.6     +18.6
whole top, ECO           +59.4      +54.0   +295.6     +18.6
through the change, 1.1  +277.0     +145.2  +631.0     +63.1
through the change, ECO  +167.7     +94.5   +344.2     +38.5
=======================  =========  ======  =========  ======

"Through the change" is through the rewired pins in release 1.1 and
through them and the spare cells in the ECO. The worst new setup path runs
from ``llr_last`` through the loader's state logic and the set 22 NAND to
the flag flop; the worst new hold path is the ``rows_kept`` flop's own hold
loop at FF. The longest new nets are on weak drivers but within the slew
limit: the ``rows_slot`` inverse (94 um from an SDFHx1 QN, 221 ps at the far
gate), ``load_done`` (82 um from an AND3x1, 207 ps) and ``rows_slot`` (92 um
from an INVx2).

Tests of the change
-------------------

The patch adds ``tb/pdec_tb_eco.sv`` to the bench, with three runs that
ride on existing ones, so the bench keeps its 12 runs: ``eco_queue`` after
``stream``, ``eco_hold`` after ``hold`` and ``eco_reset_power`` after
``reset_dec``. Each case forces its window: a decode of the other slot
holds the loader's rows back, and the bench first measures how long that
read window is and fails if a case does not land inside it.

- ``eco_queue``: the race (a third LOAD written just after the last beat,
  queued and decoded bit-exact in its own slot), the same after an early
  ``llr_last``, STATUS read back to back while the rows wait (slot busy and
  not loaded with ``LOAD_ACTIVE`` 0), N = 64 with both rows held, the third
  LOAD swept across the last beat one cycle at a time, a START swept from
  before the last beat to after the last row, back-to-back codewords into
  alternate slots, and N = 64 back to back.
- ``eco_hold``: both E1 cases (a retransmission cancelled by RELEASE behind
  K with a START pending, and a stray retransmission refused behind K's
  held rows; neither hangs and neither marks a slot loaded wrongly), and
  RELEASE while an accepted retransmission's rows wait.
- ``eco_reset_power``: ``rst_dec_n`` during the row writes, then an AHB
  access and a LOAD in the first cycles after the reset, and a sleep request
  while rows wait.

The 12 runs pass in the simulator (``make eco-bench-sim``, 39 s) and in
Verilator (``make eco-bench``, sign-off's bench, 16 of 16 items). On
release 1.1's RTL with the same bench, ``eco_queue`` fails, as it must::

    BENCH FAIL: 13596.633 ns eco_queue: third load command written 13.9 ns after the last beat was taken got LOAD_ERR, IRQ_STATUS 0x00000082
    BENCH FAIL: 21391.633 ns eco_queue: load command written 20.7 ns after an early llr_last got LOAD_ERR, IRQ_STATUS 0x00000182
    BENCH FAIL: 29319.133 ns eco_queue: no STATUS read showed slot 0 busy and not loaded with LOAD_ACTIVE 0 while its rows waited

``eco_hold`` and ``eco_reset_power`` pass on release 1.1's RTL too. The
faults that E1 and E4 describe belong to an early pop without the held
slot and kept flag, which release 1.1 does not have, so these runs guard
the new pop rather than show an old fault.

Four mutants of the patched RTL, drawn by hand for the review's findings
and run in the simulator, are each caught:

===========================================  ==============================================================
mutant                                       caught by
===========================================  ==============================================================
``SLOT_LOADED`` from the queue head (E1)     the race hangs; the E1 case with RELEASE shows slot 1 loaded
                                             and slot 0 not, and hangs
kept-rows flag ignored                       the E1 case with RELEASE (STATUS 0x280)
row address from the queue head (E4)         data mismatches in ``eco_queue`` and ``eco_hold``
``SLOT_LOADED`` set at the pop               STATUS read back to back while the rows wait
===========================================  ==============================================================

``eco_reset_power`` catches none of the four. The bench's stream driver now
drives a codeword's first beat one ``clk_dec`` edge after it is called: a
codeword sent right after an AHB access could put its first beat exactly on
a clock edge, which Verilator then took twice (the existing ``config`` run
failed at seed 20 on both releases before the change). With it, every run
of the patched bench, with each new run on its own, passed in Verilator at seeds 1 to 60 (900 runs) and the
new runs in the simulator at seeds 1 to 12.

Equivalence
-----------

The equivalence tool proves the ECO's routed netlist equal to the patched RTL (``make
equiv-eco``, 1,137 of 1,137 points, 20 s, the partition and SRAMs as
boxes); it paired the three spare flops with the new registers unaided.
Sign-off's ``equiv`` compares the same netlist with the patched synthesis
and its ``rtl`` check with the patched RTL. ``make equiv-top-case`` shows
the proof failing on a netlist with two inputs of one gate swapped.

Run 60: sign-off of the ECO's top (trial)
-----------------------------------------

``signoff run signoff/pdec_eco.toml`` on the ECO's top built from release
1.1's layouts of run 58 (the same sources), with the patched RTL and the
bench of the RTL change alone. Every check passed except ``record``, which
wants a run with ``--record`` first (``make signoff`` records). Setup +69.6
ps at SS and hold +18.3 ps, as release 1.1's top; ``frozen`` (6 of 6),
``equiv`` against the patched synthesis (6 of 6), ``rtl`` (7 of 7),
``routing``, ``lvs``, ``drc`` on 82 windows, ``ir``, ``gatesim`` (24 of 24),
``mutants`` and ``goals`` (13 of 13; ``nets_rerouted`` = 30) passed. The
flat checks on the same run passed: flat timing +36.0 ps setup and +15.4 ps
hold, the flat clock 247.4 ps insertion and 22.4 ps skew over 11,257
registers (three more than release 1.1), summed drop VDD 0.95%, VDD_DEC
2.06%, VSS 2.17%, and the routed port budgets with no miss.

What failed or went unchecked
-----------------------------

- The whole sets' reach: over the 30 sets that the change leaves whole, the
  farthest row point lies 58.9 um from a set, against the 20 um to which the
  sets were placed. The spare check reports it and does not hold it, since
  no bar can once sets are used (*pdec specification*, section Spare
  cells).
- The three used spare flops are not on any scan chain, so scan misses
  their registers and the gates that only they observe.
- The stage's own timing is on the layout tool's extraction; sign-off's
  figures are those of the runs above.
- The held slot and kept flag have no reset, although the plan has the
  reset clear the held slot. The loader reloads both in every idle cycle and
  a reset leaves it idle, so no port or status bit can see the difference;
  a reset would have cost two more spare gates. The interface notes say so.
- The row wait is forced by a running decode of the other slot, and the
  cases rest on the bench's own measurement of that read window being
  repeatable. Only three cases see the held rows directly. A START can only
  be swept across row waits of about one cycle, since the decode that holds
  the rows also blocks the launch, so an early launch by a few cycles is
  caught by the STATUS case instead. The E1 case with held rows uses a
  stray retransmission, since one cancelled by RELEASE cannot be combined
  with held rows. N = 64 is tested as plain codewords only, the reset case
  checks the dropped rows through STATUS and the next decode rather than by
  reading the memory, and the sleep case waits for the running decode
  anyway.
