Release 1.2 (runs 60 to 62)
===========================

Release 1.2 is release 1.1's block with the load-queue change made as a
metal-only ECO of the top, at commit ``16f47a4``, which is ``d70cf63``
with documents, records, a make rule for the ECO's report excerpt and the
sign-off record that run 61 wrote; none of them changes what make builds
or judges. Its layouts are
those of one ``make signoff`` on a clean clone of ``d70cf63`` (run 61),
which rebuilt both levels of release 1.1 from the frozen sources, applied
the ECO and signed off the partition and the ECO's top. Run 62 applies the
release bars to both. Run 60 was the trial of the ECO's sign-off on the same
layouts (*Release 1.2 ECO*).

What changed from release 1.1
-----------------------------

- The load queue frees its entry one cycle after the last beat, and the
  loader holds the slot and kept flag of the rows in flight
  (``eco/release-1.2.patch``; *pdec interface*, section Load command and LLR
  stream; review rows E1 to E6).
- The change is mapped onto 11 spare cells of release 1.1's routed top by
  ``flow/eco.tcl``; the partition and every cell's place stay as released.
- ``signoff/pdec_eco.toml`` signs off the ECO's top with a ``[frozen]``
  table against release 1.1's routed top and goals that hold every cell in
  place. Its shared settings with ``signoff/pdec.toml`` are in one include.
- ``make signoff`` applies the ECO and runs every project check on the ECO's
  top, the equivalence tool's proof against the patched RTL among them; release 1.1's top
  gets no sign-off run of its own.
- CI runs its parts in three lanes side by side, with the patched bench.

Run 61: make signoff on a clean clone of d70cf63
------------------------------------------------

A clone of ``d70cf63``, with ``build/`` linked to an empty folder, ran
``make signoff`` (8 threads for the flow): both levels of release 1.1 to GDS
and the ECO in about 10 minutes, the whole sign-off of the partition (40
minutes) and of the ECO's top (65 minutes, beside a CI run), and then every
project step (50 minutes), 2 hours 44 minutes in all. The partition's, the
top's and the ECO's final DEF are the same, byte for byte, as those of the
development build on which the trial (run 60) ran.

- The partition gave **SIGNOFF PASS** (26 checks passed): setup +36.0 ps at
  SS, hold +15.4 ps, 0.49% of ground drop and 0.46% of VDD_DEC drop against
  0.6%, 99.63% of lines and 99.42% of branches covered, mutants 28 of 30 and
  17 of 20, gate-level runs 20 of 20, 42,321 cells after synthesis and
  47,727 placed.
- The ECO's top gave **SIGNOFF PASS** (29 checks passed, ``frozen``,
  ``levels`` and ``goals`` among them): setup +69.6 ps at SS, hold +18.3 ps,
  drop VDD 0.945%, VSS 1.68% and VDD_DEC 1.60% against 1.8%, 99.56% of lines
  and 99.53% of branches covered on the patched RTL, mutants 28 of 30 and 18
  of 20, gate-level runs 24 of 24 on the patched synthesis and the routed
  ECO netlist with the release 1.2 cases, ``equiv`` against the patched
  synthesis and ``rtl`` against the patched RTL, DRC clean on its drawn
  windows, and the frozen check with 0 cells added, removed, moved or
  resized and 30 nets rerouted. Its synthesis of the patched RTL has 13,427
  cells; the layout keeps release 1.1's 19,744.

Both runs wrote their figures with ``--record``: the partition's were
unchanged, and the ECO's top's first rows are in ``runs/signoff.csv``
(``16f47a4``). The ``lock`` check had nothing to compare in the clone; the
release runs (run 62), from the working checkout, passed it.

The summary, as the target printed it (lines cut at 110 characters)::

    make signoff at commit d70cf63, 2026-12-21 22:12
    commit                PASS  d70cf63, 0 tracked files changed
    build-core            PASS
    build-top             PASS
    eco-top               PASS  3 registers added, 0 removed; 26 ends changed; 78 new gate functions, 75 gone; cel
    signoff-core          PASS  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
    signoff-eco           PASS  SIGNOFF PASS pdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, 
    flat-timing           PASS  setup +36.0 ps (func/SS), hold +15.4 ps (func/FF)
    flat-clock            PASS  insertion 247.4 ps, skew 22.4 ps over 11257 registers
    ir-sum                PASS  VDD 0.94%, VDD_DEC 2.06%, VSS 2.17% summed over the levels
    check-bumps           PASS  65 bump points as derived
    check-budgets-top     PASS  0 misses, 0 ports without a budget
    check-budgets-routed  PASS  func and shift: 0 misses, 0 ports without a budget, 0 misses, 0 ports without a bu
    check-floorplan-core  PASS  density 61.7%, 0 of 62 items failed
    check-floorplan-top   PASS  utilization 52.5%, 0 of 54 items failed
    check-spares-core     PASS  sets 47 sets, buf 47, reach farthest row point (159.1, 92.2) is 16.8 um from a set
    check-spares-top      PASS  sets 33 sets, 30 whole, 11 cells used and 220 left, reach farthest row point (234.
    check-slvt-core       PASS  pdec_core 6.85%
    check-slvt-top        PASS  pdec 2.35%, pdec with pdec_core 5.54%
    check-scan-core       PASS  8 chains, 4624 shifts
    check-scan-top        PASS  12 chains, 4624 shifts, 3 used spare flops off the chains
    check-fourstate       PASS  judged 227 hclk edges and 560 clk_dec edges
    check-isolation       PASS  clamps: 172 for 172 partition outputs
    check-poweroff        PASS  sets rtl mixed synth final
    equiv-eco             PASS  Verdict: EQUIVALENT (exit 0), 1137 of 1137 compare points decided, 23 s
    make signoff: PASS, 24 steps

The step ``eco-top`` ran ``make eco-tree eco-synth eco-top``; its figure is
the synthesis's view of the change, which the ECO maps onto 3 flops and 8
gates (*Release 1.2 ECO*). Each step with a ``-case`` target ran its case
inside the step and saw it fail as it must (budgets, spares, scan,
floorplan and the top's equivalence among them). Flat timing's worst paths
lie in the partition, as in release 1.1; the ECO's top adds three
registers to the flat clock's 11,254.

Run 62: the release bars
------------------------

``signoff run --release`` on each level, from the working checkout at
``16f47a4`` with ``build/`` linked to run 61's build folder, each with its
own ``--out`` (``build/signoff/release_pdec_core`` and
``release_pdec_eco``), the partition first (40 minutes, beside run 61's
project steps) and then the ECO's top, once the partition's had ended.
``signoff/pending`` is empty.

- ``pdec_core``: **SIGNOFF PASS** (28 checks passed, ``lock`` and
  ``record`` among them: the figures match run 61's record).
- ``pdec_eco``: **SIGNOFF PASS** (31 checks passed, ``lock``, ``frozen``,
  ``goals`` and ``record`` among them), 57 minutes: setup +69.6 ps, hold
  +18.3 ps, 0 cells added, removed, moved or resized, 30 nets rerouted.

Views
-----

``make views`` in the same clone, once run 61 had ended (about 7 minutes),
built every hand-off view from the partition's and the ECO's routed
databases and read each back: the merged GDS (top cell ``pdec``, the
partition placed once), the abstract (235.98 x 169.02 um, 261 signal pins,
obstructions on M1 to M7, supply pins on M8 and M9 holding all 65 sign-off
feed points), the netlists, SPEF at SS and FF, the SDC of both modes, the
UPF and the Liberty models at SS, TT and FF. The views' timing matches the
sign-off runs it names within 0.3 ps (the ECO's top +69.6 ps setup and +51.9
ps hold at SS in ``func``), and the slow model is at most 0.2 ps optimistic
over 988 arcs. The ECO's ``load_last`` flop joins the registers behind the
ports (764 on ``clk_dec``, skew 19.0 ps).

CI
--

``.ci/run`` passed on a clean clone of ``5c3a817`` (the content of
``d70cf63`` with documents, records and a report-excerpt rule) with an empty HOME:
9 parts in three lanes, 1,634 s, while run 61's whole sign-off run of the
ECO's top ran beside it (load 15 to 19 on 15 cores). On a quieter machine
(others using about 4 cores) the same lanes took 830 to 970 s; the
sequential CI of release 1.1 took 1,628 s without the patched bench.

=============  =====  =======  ======
part           lane   threads  time
=============  =====  =======  ======
bench-top      top    8        1079 s
early-top      top    8        84 s
bench-core     core   4        870 s
eco-bench      core   4        753 s
eco-tree       flow   3        8 s
unit           flow   3        504 s
place-core     flow   3        223 s
floorplan      flow   3        14 s
early-core     flow   3        477 s
=============  =====  =======  ======

Release 1.1's databases are what run 61 rebuilt from the frozen sources, the
same byte for byte as run 58's; release 1.0 builds from its tag as recorded
in *Release 1.1*. Tags ``release-1.0``, ``release-1.1`` and ``release-1.2``
name the three release commits.

What failed or went unchecked
-----------------------------

- The reach of the whole spare sets at the top is 58.9 um after the ECO,
  reported and not held (*Release 1.2 ECO*).
- The DRC deck ran on drawn windows only, as in earlier releases.
- CI's lanes ask for more than 15 threads for a few seconds at a time, and
  beside another 8-thread run it took 27 minutes.
- The surviving mutants are the four of release 1.1's top draw, with their
  reasons in *Mutants*.
