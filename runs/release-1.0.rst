Release 1.0 (runs 51 to 53)
===========================

Release 1.0 is the 32-lane block at commit ``699dbe3``, which adds to ``eff0228`` only the sign-off record
that run 52 wrote. Its layouts are those of one ``make signoff`` on a clean clone of ``eff0228`` (run 52):
both levels give SIGNOFF PASS on whole sign-off runs and every project check that it runs passes, flat
timing across both levels among them. Run 53 applies the release
bars to both levels on the same layouts. Run 51 was the trial of the two changes that closed the flat hold
miss of the earlier declaration (runs 49 and 50, at the end of this record), which this one replaces.

Run 51: the scan inputs' budget and the routed repair (trial)
-------------------------------------------------------------

On the layouts of runs 49 and 50 the top's scan inputs reached the partition about 8 ps after the
partition's mean clock arrival at FF, through two port buffers, against the 20 ps that the partition's
early budget for ``scan_in`` assumed; flat timing missed hold by 0.5 ps on ``scan_in[4]``'s first flop.
``df03225`` sets that budget to -10 ps in both modes, in the partition's SDC and in its budget file, so the
partition's own side of each scan input carries the hold delay (setup there has hundreds of ps to spare).

The trial rebuilt both levels in a build folder of its own, from the floorplan on:

- The partition met hold at +16.0 ps after repair, but its extracted routes left ``scan_in[0]`` to
  ``u_llr_regs.chan_a[123]`` at -10.7 ps (the flow's report) and -9.8 ps (sign-off's ``slack`` check, FF,
  shift mode): that flop sits late on the partition's tree and no hold buffer had gone in front of it. The
  partition therefore repairs again on its extracted routes with 10 ps of margin, as the top did: one round,
  187 hold buffers, +15.8 ps, setup unchanged at +58.0 ps. Sign-off's timing checks (``--only timing``) then
  passed.
- The top rebuilt on that partition failed sign-off's ``electrical`` check: 336 ps of slew at
  ``rebuffer4164/A`` and 349 ps at the core clock gate's ``SE`` against 320 ps, on the test mode's net,
  which ran from the south edge round the partition to a buffer at the north edge and back. The flow's
  routed repair had seen these pins, but each of its rounds was undone: its design repair also cut the
  long clamp-enable and ``rst_dec_n`` nets into chains of small buffers and took setup from +47.6 ps to
  -54 to -59 ps (a probe of the same repair showed the chains, nine buffers on the clamp enable). ``eff0228`` splits the
  routed repair in two passes: hold with the design repair skipped, then slew and capacitance only on the
  nets at or over 288 ps (90% of the limit) on the extracted routes, with the test controls' case analysis
  lifted and every other net kept as it is. On that top the two passes mended both pins in two rounds with
  setup unchanged; the top built on the final partition had no net over 288 ps to begin with.
- With both changes the partition and the top, rebuilt once more, passed sign-off's timing checks
  (``--only timing``: partition setup +62.2 ps and hold +15.6 ps, top +104.0 ps and +15.4 ps), and flat
  timing on the flow's own netlists and parasitics gave setup +58.0 ps and hold +14.4 ps.

The layouts of the trial and of run 52 are the same: the clean build gave the same DEF, byte for byte, at
both levels.

Run 52: make signoff on a clean clone
-------------------------------------

A clone of ``eff0228``, with ``build/`` linked to an empty folder, ran ``make signoff`` (8 threads for the
flow): synthesis, layout, views, equivalence and GDS of the partition (3 minutes) and of the top (2), the
whole sign-off of the partition (34 minutes) and of the top (35), and then every project check.

- The partition gave **SIGNOFF PASS** (26 checks passed): setup +62.2 ps at SS, hold +15.6 ps, 0.49% of
  ground drop and 0.46% of VDD_DEC drop against 0.6%, 99.63% of lines and 99.42% of branches covered,
  mutants 28 of 30 and 17 of 20, gate-level runs 20 of 20, DRC clean on its drawn windows, 47,134 placed
  cells.
- The top gave **SIGNOFF PASS** (28 checks passed, ``levels`` and ``goals`` among them): setup +104.0 ps at
  SS, hold +15.4 ps, drop VDD 1.76%, VSS 1.72% and VDD_DEC 1.60% against 1.8%, 99.56% of lines and 99.52% of
  branches covered, mutants 28 of 30 and 18 of 20, gate-level runs 24 of 24, DRC clean on its drawn windows,
  the core-area goal met (39,015 um2), 18,801 placed cells.

Both runs wrote their figures with ``--record``; they are in ``runs/signoff.csv`` (``699dbe3``). The
sign-off's ``lock`` check had nothing to compare in the clone, whose folder has no copy of the locked limits
beside it; the release runs (run 53), from the working checkout, passed it.

==========================  ======  ==================================================================
check                       result  figure
==========================  ======  ==================================================================
flat-timing                 PASS    setup +62.2 ps (SS), hold +12.5 ps (FF, ``llr_data[58]`` into the
                                    loader); paths from the top into the partition +40.7 ps of hold
flat-clock                  PASS    insertion 230.7 ps, skew 9.4 ps over 11,223 registers (253.8 and
                                    32.5 with the SRAM clock pins)
ir-sum                      PASS    VDD 1.76%; VDD_DEC 0.46% + 1.60% = 2.06%; VSS 0.49% + 1.72% = 2.22% (2.4%)
check-bumps                 PASS    65 feed points
check-floorplan-core        PASS    0 of 62 items failed, 61.5% of the partition's rows
check-floorplan-top         PASS    0 of 54 items failed, 51.8% flat (placed)
check-slvt                  PASS    8.58% partition, 7.12% top, 8.17% both
check-scan                  PASS    8 partition chains of 1,099 to 1,100, top chains 808 to 809 and 314
check-fourstate             PASS    227 hclk and 560 clk_dec edges judged
check-isolation             PASS    172 of 172 clamps
check-poweroff              PASS    sets rtl, mixed, synth and final; 9,949 bits forced; 5 frames
==========================  ======  ==================================================================

The summary of the run, as the target printed it (lines cut at 104 characters):

    make signoff at commit eff0228, 2026-12-21 02:05
    commit                PASS  eff0228, 0 tracked files changed
    build-core            PASS
    build-top             PASS
    signoff-core          PASS  SIGNOFF PASS pdec_core: 26 passed; not applicable: lock, frozen, antenna, re
    signoff-top           PASS  SIGNOFF PASS pdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt
    flat-timing           PASS  setup +62.2 ps (func/SS), hold +12.5 ps (func/FF)
    flat-clock            PASS  insertion 230.7 ps, skew 9.4 ps over 11223 registers
    ir-sum                PASS  VDD 1.76%, VDD_DEC 2.06%, VSS 2.22% summed over the levels
    check-bumps           PASS  65 bump points as derived
    check-floorplan-core  PASS  density 61.5%, 0 of 62 items failed
    check-floorplan-top   PASS  utilization 51.8%, 0 of 54 items failed
    check-slvt-core       PASS  pdec_core 8.58%
    check-slvt-top        PASS  pdec 7.12%, pdec with pdec_core 8.17%
    check-scan-core       PASS  8 chains, 4624 shifts
    check-scan-top        PASS  12 chains, 4624 shifts
    check-fourstate       PASS  judged 227 hclk edges and 560 clk_dec edges
    check-isolation       PASS  clamps: 172 for 172 partition outputs
    check-poweroff        PASS  sets rtl mixed synth final
    make signoff: PASS, 18 steps

Run 53: the release bars
------------------------

``signoff run --release`` on each level, from the working checkout at ``699dbe3`` with ``build/`` linked to
run 52's build folder, each with its own ``--out`` (``build/signoff/release_pdec_core`` and
``release_pdec``), the partition first (34 minutes) and then the top (39). ``signoff/pending`` is empty.

- The partition gave **SIGNOFF PASS** (28 checks passed, ``lock`` and ``record`` among them): the same
  figures as run 52, every recorded figure within the record's bounds.
- The top gave **SIGNOFF PASS** (30 checks passed, ``lock``, ``levels``, ``goals`` and ``record`` among
  them): the same figures as run 52.

Their excerpts are ``runs/excerpts/signoff_release_pdec_core.txt`` and ``signoff_release_pdec.txt``.

Views after run 52
------------------

``make views`` on the layouts of run 52 (in the same clone, 6.5 minutes) built every hand-off view of both
levels and read each back (``build/views/readback.txt``): the top's abstract (235.98 x 169.02 um, 261
signal pins, the outline obstructed on M1 to M7, supply pins on M8 and M9 holding all 65 sign-off feed
points), the three timing models of each level, the UPF with both power domains, the merged GDS (the
partition placed once), and each level's netlist with its SPEF in both modes at SS within 0.2 ps of
sign-off's worst setup and hold. Of the slow model's 988 arcs none is optimistic by more than 0.1 ps
against the routed netlist; the most pessimistic is the hold of ``llr_data[16]``, by 24.4 ps. clk_dec
reaches the partition's clock pin 49.8 ps after the port at SS (the planned split gives it 50 ps; the
earlier layouts took 75). The figures are in *Integration notes*, last section.

Port budgets at the top's placement
-----------------------------------

``make excerpts`` also runs ``check-budgets-top``, which holds the partition's port budgets against the
top's side of each boundary path at the top's placement (ideal clocks, wires estimated). On these layouts it
misses on ``chan_data``: the top's latest arrival is 644.1 ps against the budget of 430 ps, and its earliest
150.3 ps against 190 ps (``runs/excerpts/pdec_budgets.txt``). The late path starts at the channel store's
half-row select register and passes a chain of seven buffers of the select's 256-bit fan-out before the row
mux. The late budget rests on a placement at 64 lanes, without the select (as the SDC says), and was not
measured again. The routed top keeps it no better: linked with the partition at SS (OpenSTA on both levels'
sign-off netlists and SPEF, a scratch script not in the project), ``chan_data`` reaches the partition's
input buffers up to 883.1 ps after the clock port, about 657 ps after the partition's mean register clock
(226 ps). The partition's own side of those paths is short, so flat timing, which links both routed
netlists, meets every path from the top into the partition (+79.1 ps of setup at SS, +40.7 ps of hold at
FF). The miss is a budget that no longer describes the top, not a timing failure of these layouts: a partition
that used all the time its budget gives would not meet timing with this top. The check is not a step of ``make
signoff``. Its make rule at the release commit leaves the report of a failed run in place, so a second
``make`` finds the target made and passes it; the excerpt was written by the rule's own commands from that
report. After the release the rule writes the report and the checker's exit status as one target and the
verdict as another, and a failed check fails at every ``make`` (seen twice in a row on these layouts, and
passing once with the status set to 0 by hand).

DRC windows
-----------

The deck runs on a draw of each die's windows, and each ``--seed`` draws others. On the layouts of run 52,
each draw is a sign-off run of the ``drc`` check alone (``--only drc --seed N``, each with its own ``--out``),
every draw clean. Distinct windows were counted by their place with a short scratch script over the window
files (not part of the project), so the counts are approximate:

- Partition: the whole run's draw and ``--seed`` 3 to 8, 51 windows each: about 142 distinct places of 255.
- Top: the whole run's draw and ``--seed`` 1 to 4, 82 windows each: about 141 of 408. The top's draws
  share many places, so each new seed adds far fewer than its 82.

The release runs drew the same windows as the whole runs of run 52.

Not run
-------

- No draw covered every window; the counts above say how many were checked.
- CI (``.ci/run``) passed on a clean clone of ``699dbe3`` with an empty HOME in 25.5 minutes, while the top's
  release run and two DRC draws ran beside it; later commits change documents and records only.

The earlier declaration (runs 49 and 50)
----------------------------------------

Release 1.0 was first declared at ``4eebd8d`` on two runs: ``make signoff`` on a clean clone of
``0de9a0c`` (run 49), whose partition passed (setup +61.5 ps, hold +8.9 ps) and whose top missed hold by
0.6 ps at FF on ``scan_in[8]``, and a rebuild of the top with its hold repaired to 24 ps at ``8fe7794``
(run 50), which passed (setup +63.6 ps, hold +3.6 ps). Every project check passed on those layouts except
flat timing, which missed hold by 0.5 ps at FF from ``scan_in[4]`` to ``u_core/u_psum.left7[11]``; the
README said plainly that the block was not signed off. The release bars and a single clean-checkout
``make signoff`` were not run on them. Runs 51 and 52 replace those layouts.
