Release 1.0 (runs 49 and 50)
============================

Release 1.0 is the 32-lane block at the commit that the README names. Its layouts are those of two runs:
``make signoff`` on a clean clone of ``0de9a0c`` (run 49), which built both levels and signed off the
partition, and a rebuild of the top with a larger hold margin at ``8fe7794`` (run 50), signed off whole
against run 49's partition. Both levels give SIGNOFF PASS; the project's flat timing misses hold by
0.5 ps at FF on one path across the boundary, so the block is not signed off, and ``signoff/pending`` lists
the miss.

Run 49: make signoff on a clean clone
-------------------------------------

The clone of ``0de9a0c`` was built from nothing (``make signoff THREADS=8``): synthesis, layout, views,
equivalence and GDS of the partition and then of the top, in about 25 minutes, then the whole sign-off of
the partition (36 minutes) and of the top.

- The partition gave **SIGNOFF PASS** (26 checks passed): setup +61.5 ps at SS, hold +8.9 ps, 0.49% of
  ground drop and 0.46% of VDD_DEC drop against 0.6%, 99.63% of lines and 99.42% of branches covered,
  mutants 28 of 30 and 17 of 20, gate-level runs 20 of 20, DRC clean on 51 of its 255 windows.
  The target marked the step failed all the same: it looked for a verdict line of the bare words
  ``SIGNOFF PASS``, where the command prints the level's name after them (mended in ``6977e59``).
- The top's run failed one check::

      FAIL  slack        34 of 36 items passed, 129 s
              fail hold/func/FF: -0.000605 ns (at least 0), scan_in[8] to u_loader.entry_data[7]$_DFFE_PP_/SI;
              1 of 6424 endpoints miss, by 0.000605 ns in all

  The flow's own extraction had left 11.4 ps there, and the routed repair's rounds were undone because each
  broke setup. Every other check that ran before we stopped the run passed (bench, coverage, gate-level
  runs, power, IR, LVS and the rest; DRC and mutants had not finished).

Run 50: the top with hold repaired to 24 ps
-------------------------------------------

``8fe7794`` repairs the top's hold at placement to 24 ps beyond the limit in place of 16. The top was built
again from its floorplan on run 49's partition (its views and GDS unchanged) and signed off whole with
``--record``, with run 49's partition run in place for the ``levels`` check.

The top gave **SIGNOFF PASS** (28 checks passed, ``levels`` among them): setup +63.6 ps at SS, hold +3.6 ps
at FF, drop VDD 1.77%, VSS 1.72% and VDD_DEC 1.60% against 1.8%, 99.56% of lines and 99.52% of branches
covered, mutants 28 of 30 and 18 of 20, gate-level runs 24 of 24, DRC clean on 82 of its 408 windows, and
the core-area goal met (39,015.2 um2). The hold repair added about 1,000 cells (17,797 to 18,838 placed).
Its figures are in ``runs/signoff.csv``.

Project checks
--------------

On the layouts of runs 49 (partition) and 50 (top), each check as ``make signoff`` runs it:

==========================  ======  ==================================================================
check                       result  figure
==========================  ======  ==================================================================
flat-timing                 FAIL    setup +61.5 ps (SS); hold -0.5 ps at FF, func and shift, from
                                    ``scan_in[4]`` to ``u_core/u_psum.left7[11]$_DFFE_PP_/SI``
flat-clock                  PASS    insertion 248.0 ps, skew 22.8 ps over 11,223 registers (257.1 and 32.0 with SRAMs)
ir-sum                      PASS    VDD 1.77%; VDD_DEC 0.46% + 1.60% = 2.06%; VSS 0.49% + 1.72% = 2.22% (2.4%)
check-bumps                 PASS    65 feed points
check-floorplan-core        PASS    0 of 62 items failed, 61.9% of the partition's rows
check-floorplan-top         PASS    0 of 54 items failed, 51.8% flat (placed), 52.0% routed
check-slvt                  PASS    8.61% partition, 1.70% top, 6.63% both
check-scan                  PASS    8 partition chains of 1,099 to 1,100, top chains 808 to 809 and 314
check-fourstate             PASS    227 hclk and 560 clk_dec edges judged
check-isolation             PASS    172 of 172 clamps
check-poweroff              PASS    sets rtl, mixed, synth and final; 9,949 bits forced; 5 frames
==========================  ======  ==================================================================

The flat miss is 0.5 ps on the first flop of a scan chain, where each level's own run holds hold (+8.9 ps in
the partition, +3.6 ps at the top). The partition's port budget for its scan inputs leaves less than the
linked paths need; more hold margin on those inputs, or a delay at the top's scan buffers, is the next step.

DRC windows
-----------

The deck runs on a draw of each die's windows. Counting distinct windows by their place (a short scratch
script over the window files, not part of the project):

- Partition: the whole run's draw and ``--seed 1`` and ``--seed 2`` (``--only drc``, each with its own
  ``--out``), 51 windows each, all clean: about 106 of the 255 windows.
- Top: the whole run's draw, 82 of 408 windows, clean. No further draw of the top was run.

Not run
-------

- ``make signoff SIGNOFF_FLAGS=--release`` was not run on these layouts: a release compares its figures
  with ``runs/signoff.csv``, which run 50 wrote only at the end of this session, and a whole run of both
  levels takes over an hour.
- A single ``make signoff`` that builds both levels at ``8fe7794`` from a clean checkout was not run; run 50
  rebuilt only the top, whose inputs are the only ones that changed.
- ``make views`` was not run on these layouts; the views and their read-back were shown on the 64-lane
  layouts (*Integration notes*), and the figures there are those layouts'.
- CI (``.ci/run``) passed on a clean clone of ``b64bfd3`` with an empty HOME in 25 minutes; later commits
  change layout scripts, records and one assertion's guard.
