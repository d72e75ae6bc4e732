Release 1.3 (runs 63 to 66)
===========================

Release 1.3 mends three defects of release 1.2 that show at the ports, one
more of the same kind at the LLR port, and analyses power and IR drop over
the workload's back-to-back decodes. Release 1.2's load-queue change, a
metal-only ECO there, now stands in the RTL, and both levels are laid out
anew from it. Run 63 built and judged the development layouts, and run 64
is ``make signoff`` on a clean clone of ``882d86d``, which failed two project
checks. Both were mended, and run 65, ``make signoff`` on a clean clone of
``3410b2b``, passed every step but the routed port budgets. That was
mended in the flow, and run 66 is ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of ``a2c7734``: the release bars at both levels with every
project step.

What changed from release 1.2
-----------------------------

- ``eco/release-1.2.patch`` is applied to ``rtl/``, ``tb/`` and
  ``design.json``. The ECO's scripts and configuration move to ``eco/`` and
  ``tools/eco/``, outside the build and CI (``eco/README.rst``); they run
  from tag ``release-1.2``.
- ``make signoff`` builds both levels from the commit and signs off
  ``pdec_core`` and ``pdec``; the top's equivalence step proves the routed
  top against the RTL (``make equiv-top``, with its failing case).
- ``[power]`` of both levels names the workload's window
  (``from_ns = "power_from_ns"``, ``to_ns = "power_to_ns"``), so power and IR
  drop stand for back-to-back decodes while the next codeword streams in.
  The whole run from 0 ns had counted power-up, wake and the map writes,
  19% of it, at their lower activity.

Defects
-------

Each defect has a test in the top-level bench, folded into an existing run
because sign-off allows 12. Each test was run on release 1.2's RTL (the
new RTL with the fix taken out) and on the new RTL, in the simulator and in
Verilator, with seeds 1 to 5 and four more that move the hclk phase.

=====================  ==============================  =====================================  ============
defect                 test (run)                      release 1.2                             new RTL
=====================  ==============================  =====================================  ============
``hresetn`` in a       ``hreset_command``              10 of 21 window writes wrong (reset-   pass
command's wait states  (``reset_ahb``)                 time data such as 0xee005000, or
                                                       carried out with no OKAY), 4 of 21
                                                       with ``hwdata`` held; the LOAD sweep
                                                       fails at its first trial (a reset-
                                                       time LOAD for slot 1 in the queue)
window read cut by     ``dec_reset_read``              18 of 64 trials OKAY with the previous  pass (23
``rst_dec_n``          (``reset_dec``)                 read's word                             OKAY, 41
                                                                                               ERROR)
RATE0 over type-2      ``rate0_copied``                0 of 1 decodes finished, STATUS         pass
positions              (``sched_error``, both levels)  0x00004409 until the watchdog
``llr_ready`` at the   ``dec_reset_stream``            trial 0: beat 0 taken at edge 3 after   pass
loader's reset edge    (``reset_dec``)                 ``rst_dec_n`` fell
=====================  ==============================  =====================================  ============

- **hresetn.** ``command_send`` was not qualified by the internal hclk
  reset, and the command's data came from ``hwdata`` at the posting edge, so
  a command could enter the channel at the edge at which the reset acted,
  with the bus value of the edge before. The slave now takes ``hwdata`` in
  the first cycle of the data phase and posts two cycles later at the
  earliest, only while the internal reset is high. The internal reset
  follows ``hresetn`` through two stages, so a posted command's data were
  sampled at an edge that saw ``hresetn`` high. A command's data phase is
  now 4 ``hclk`` cycles with a free channel, 2 before. Two older checks of
  the ``reset_ahb`` run expected an access whose data phase ``hresetn`` cut
  to be carried out; they now expect it only when its OKAY came by the third
  edge that samples ``hresetn`` low.
- **Window read.** At a clk_dec reset the controller drops a command by
  raising the acknowledge, and the slave took any acknowledge as read data.
  The acknowledge now carries ``rsp_ok``, set only for a read that was
  carried out and changed only while the acknowledge is low, so the answer
  does not rest on the order in which the reset and the acknowledge cross.
- **RATE0.** The core gave the sequencer no copied flags for nodes decided
  without LLRs, while the sequencer counted them as outstanding copies. Such
  nodes now pass their flags, as every other node does.
- **llr_ready.** Found while the interface note was corrected: the ready
  flop takes its reset at the same edge as the loader, so a beat offered in
  the cycle before was handshaken and lost. The port is now the flop gated
  by the internal reset, as ``dec_valid`` is.

Each test adds under 12 us of simulated time, and the bench's 12 runs take
about 11 s in Verilator.

What the new tests leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``hreset_command`` expects an access whose data phase ``hresetn`` cut to
  be carried out exactly when its OKAY came by the third edge that samples
  ``hresetn`` low; a design that drops such an access one edge earlier, and
  so is still within the interface note, would fail it.
- ``dec_reset_read`` holds each trial to "the right word with OKAY, or
  ERROR", and does not say which of the two each offset must give.
- ``rate0_copied``'s random schedules are plain decodes; no HARQ extension
  mixes such nodes.
- ``dec_reset_stream`` runs with the core idle and judges ``llr_ready``
  alone; ``dec_valid`` across the same reset is not tested, and the offsets
  are whole clk_dec cycles, with no sweep within a cycle.
- Verilator prints some of ``dec_reset_read``'s messages with their
  braces garbled (a ``$sformatf`` of a concatenation); the checks are not
  affected.
- Two statements added to the documents rest on reading the RTL, not on
  a simulation of their own: the output stream loses one cycle for each
  buffer word that the other half's decode writes, and sleep waits for the
  core's last decision, so RUNNING may read 1 beside POWER SLEEPING or
  ASLEEP.
- ``design.json``'s list of data files lacks ``tb_pc_words`` and
  ``sched_error_128``, as it did before this release.

Run 63: development layouts
---------------------------

Both levels were built from the new RTL in the development checkout (8
threads): the partition in about 4 minutes and the top in 2. The
partition's whole sign-off run judged its layout. Its bench checks failed
only on the two older ``reset_ahb`` checks, whose fix landed during the
run; every layout, timing and power check passed.

- Partition: setup +43.6 ps, hold +15.7 ps; power 41.41 mW over the window
  from 4,387 to 22,687 ns (release 1.2's whole run gave 40.6 mW); drop
  VDD_DEC 0.462% and VSS 0.495% against 0.6%. The window raises the
  partition's power by 2%, since its clock is gated while it idles.
- Top, first layout (before the ``llr_ready`` fix): sign-off's
  ``electrical`` failed on one pin, ``rebuffer4605/A`` at 351 ps against
  320 ps. The flow's extraction gives that net 255 ps, sign-off's 351 ps:
  the two extractions agree on its resistance (3.5 kOhm) and within 7% on
  its capacitance, but sign-off's coarser network gives the larger slew. The
  net runs round the partition from a BUFx24 to one BUFx2. The clamp
  enables read 238 ps in the flow and 301 ps at sign-off.
- Top, second layout (the release RTL): sign-off's ``parasitics``,
  ``electrical`` and ``slack`` passed (setup +54.2 ps, hold +11.6 ps). The
  net that failed is gone from this layout, and no pin is over the limit.
  The flow's routed repair still selects nets by its own extraction, so a
  later layout can meet the same gap; it is listed as open.
- CI (``make test``) passed on the development tree of 498743e, with the
  ``dec_reset_stream`` test half written beside it: 7 of 7 parts in 26
  minutes beside other runs, the top's mutants 28 of 30 and 18 of 20, and
  99.29% of lines and 99.42% of branches covered at the top.

Run 64: make signoff on a clean clone of 882d86d
------------------------------------------------

The clone's final DEF of both levels equals, byte for byte, that of run 63.
``make signoff`` gave SIGNOFF PASS on ``pdec_core`` (27 checks) and on
``pdec`` (29 checks), and failed two of its 23 steps:

::

   flat-timing           PASS  setup +20.0 ps (func/SS), hold +11.6 ps (func/FF)
   flat-clock            PASS  insertion 251.6 ps, skew 21.6 ps over 11258 registers
   ir-sum                PASS  VDD 1.00%, VDD_DEC 2.09%, VSS 2.20% summed over the levels
   check-floorplan-top   FAIL  keepout/u_chan_mem.u_macro_a.u_macro/pins: 1 logic cells in the
                               hold-buffer band: ['u_loader.entry_data[369]$_DFFE_PP_']
   check-poweroff        FAIL  check-poweroff: FAIL in rtl (the simulator did not compile this set)
   equiv-top             PASS  EQUIVALENT, 1137 of 1137 compare points decided, 8 s

Top: power 60.75 mW over the window (release 1.2: 59.77 mW over the whole
run), drop VDD 1.005%, VSS 1.709% and VDD_DEC 1.631% against 1.8%. Coverage
99.29% of lines and 99.42% of branches, mutants 28 of 30 and 18 of 20.

The two failures
----------------

- ``check-poweroff``: the power-off run's simulator (Icarus Verilog) refused
  the window read's new end state in ``pdec_ahb``, a conditional over two
  enum values assigned to the state (``This assignment requires an explicit
  cast``); Verilator and the synthesis tool take it. The state is now chosen
  by ``if``/``else`` with the same conditions (``5c41bca``), and the run
  passes on the RTL, mixed, synthesized and routed sets of the development
  layouts.
- ``check-floorplan-top``: the holder cells that keep logic out of the
  3 um band in front of each macro's pins are removed after detailed
  placement, so that the tree's hold buffers can go there, and the
  legalisation after the tree and after repair may then shift any cell
  into a band. In run 64 one loader flop landed in the band of channel
  macro A. The flow now checks the bands after each of those
  legalisations and, where logic is inside, legalises again with the bands
  blocked and the buffers already in them held in place (``5394b2b``). On
  the layouts of ``3410b2b`` that moved 33 top cells after repair, and in
  the partition 142 tie cells of the register files' unused inputs after
  the tree, and after repair 142 ties, placed there again, and 11 logic
  cells. The partition's check reads its detailed placement, before these
  stages, so it had not seen them.

Run 65: make signoff on a clean clone of 3410b2b
------------------------------------------------

The clone's final DEF of both levels equals, byte for byte, that of the
development build of the same content. Both levels gave SIGNOFF PASS
(partition setup +45.2 ps, hold +15.9 ps; top setup +53.9 ps, hold
+15.5 ps), and its figures are the record in ``runs/signoff.csv``
(``1e0a771``). 22 of 23 steps passed:

::

   flat-timing           PASS  setup +18.3 ps (func/SS), hold +15.9 ps (func/FF)
   flat-clock            PASS  insertion 243.7 ps, skew 27.7 ps over 11258 registers
   ir-sum                PASS  VDD 0.98%, VDD_DEC 2.09%, VSS 2.20% summed over the levels
   check-budgets-routed  FAIL  ROUTED BUDGETS FAIL
   check-floorplan-top   PASS  utilization 52.6%, 0 of 54 items failed
   check-poweroff        PASS  sets rtl mixed synth final
   equiv-top             PASS  Verdict: EQUIVALENT (exit 0), 1137 of 1137 compare points decided, 6 s

The routed budget check failed on one port in the functional mode::

   port             dir     top late  budget  top early  budget          derived  verdict
   chan_rd          output     524.5     510       -1.0     -50        -20 / 570  MISS late

The partition's read enable passes its clamp, an inverter with a fan-out of
7, two BUFx5 that repair had added for other loads (fan-outs of 13 and 9),
the arbiter's AO33, an AND2, another BUFx5 and an OR2 into channel macro
B's ``ce_in``: 451 ps on the top's side. The placed top had read 466.6 ps
against the same budget, before the tree and repair. The top's flow times
the partition by its view, which gives ``chan_rd`` its own arrival, 443 ps
after the partition's clock pin and far earlier than the budget, so the
path showed 176.7 ps of slack there and nothing held its length. The
half-row select ``chan_half`` stood 11 ps inside its 380 ps.

The flow's final stage now gives the gates on the worst paths from
``chan_rd`` and ``chan_half`` (clamps and registers aside) their LVT twins,
in three rounds a pin on the placed wire estimate (``a2c7734``). The twins
have the same footprint and pins, so the routes stay as they are. On run
65's layout that swapped 18 gates: ``chan_rd`` then read 442.9 ps and
``chan_half`` 308.4 ps against 510 and 380, with the flow's parasitics, and
the flow's worst slack stayed +45.9 ps setup and +13.8 ps hold. A release
run of the partition on run 65's layouts was stopped when the miss was
found; the partition's layout does not change with the fix.

Run 66: make signoff with the release bars on a clean clone of a2c7734
---------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone beside the
working checkout (so that the ``lock`` check finds the specification's
limits), 8 threads, 97 minutes from the empty build to the summary. Both
levels' final DEFs equal those of the development build of the same
content; the partition's equals run 65's, and the top's differs from run
65's only in the 18 gates that took their LVT twins. The release bars
compared every main figure with run 65's record in ``runs/signoff.csv``,
and every one was within 2%.

- ``pdec_core``: **SIGNOFF PASS** with the release bars, 28 checks passed
  (``lock`` and ``record`` among them): setup +45.2 ps, hold +15.9 ps,
  power 41.42 mW over the window, drop VDD_DEC 0.462% and VSS 0.495%
  against 0.6%, 99.63% of lines and 99.42% of branches covered, mutants 28
  of 30 and 18 of 20, gate-level runs 20 of 20.
- ``pdec``: **SIGNOFF PASS** with the release bars, 30 checks passed:
  setup +53.9 ps, hold +15.5 ps, power 60.79 mW over the window, drop VDD
  0.975%, VDD_DEC 1.631% and VSS 1.710% against 1.8%, 99.29% of lines and
  99.42% of branches, mutants 28 of 30 and 18 of 20, gate-level runs 24 of
  24, 13,520 cells after synthesis and 19,155 placed.

The summary, as the target printed it (lines cut at 110 characters)::

    make signoff at commit a2c7734, 2026-12-22 18:24
    commit                PASS  a2c7734, 0 tracked files changed
    build-core            PASS
    build-top             PASS
    signoff-core          PASS  SIGNOFF PASS pdec_core: 28 passed; not applicable: frozen, antenna, rebuilt, lev
    signoff-top           PASS  SIGNOFF PASS pdec: 30 passed; not applicable: frozen, antenna, rebuilt, faults; s
    flat-timing           PASS  setup +18.3 ps (func/SS), hold +15.9 ps (func/FF)
    flat-clock            PASS  insertion 243.7 ps, skew 27.7 ps over 11258 registers
    ir-sum                PASS  VDD 0.98%, VDD_DEC 2.09%, VSS 2.20% summed over the levels
    check-bumps           PASS  65 bump points as derived
    check-budgets-top     PASS  0 misses, 0 ports without a budget
    check-budgets-routed  PASS  func and shift: 0 misses, 0 ports without a budget, 0 misses, 0 ports without a
    check-floorplan-core  PASS  density 61.8%, 0 of 62 items failed
    check-floorplan-top   PASS  utilization 52.6%, 0 of 54 items failed
    check-spares-core     PASS  sets 47 sets, buf 47, reach farthest row point (76.3, 1.2) is 16.8 um from a se
    check-spares-top      PASS  sets 33 sets, reach farthest row point (234.9, 167.8) is 18.3 um from a set, re
    check-slvt-core       PASS  pdec_core 6.62%
    check-slvt-top        PASS  pdec 1.09%, pdec with pdec_core 5.04%
    check-scan-core       PASS  8 chains, 4624 shifts
    check-scan-top        PASS  12 chains, 4624 shifts, 0 used spare flops off the chains
    check-fourstate       PASS  judged 227 hclk edges and 560 clk_dec edges
    check-isolation       PASS  clamps: 172 for 172 partition outputs
    check-poweroff        PASS  sets rtl mixed synth final
    equiv-top             PASS  Verdict: EQUIVALENT (exit 0), 1137 of 1137 compare points decided, 5 s
    make signoff: PASS, 23 steps

At the routed top the read enable ``chan_rd`` now reads 436.0 ps and the
half-row select ``chan_half`` 304.9 ps against their 510 and 380 ps (with
sign-off's parasitics; the flow's gave 442.9 and 308.4 ps); the closest
budgets are 18.5 ps early on ``btype_data`` and 19.4 ps late on ``busy``.
The flat timing, clock and IR figures are run 65's to the tenth, since the
swapped gates lie on no clock path and on none of the worst paths, and
they change the power by under 0.01 mW.

``make views`` in the same clone after the run (about 7 minutes) built every
hand-off view and read each back; the views' setup and hold equal
sign-off's within 0.1 ps at both levels, and the top's slow model is at most
0.1 ps optimistic over 988 arcs (*Integration notes*, Figures and their
runs). ``make excerpts pictures`` there wrote the committed excerpts and
layout pictures.

DRC draws on the release layouts
--------------------------------

The deck runs on a draw of each die's 10 um windows, and each ``--seed``
draws others. Besides the whole runs' own draws, sign-off runs of the
``drc`` check alone (``--only drc --seed N -j 4``, each with its own
``--out``) drew the partition's layout four more times (seeds 2 to 5, on run
65's build, whose partition equals run 66's) and the top's three more times
(seeds 2 to 4, on run 66's build). Every draw was clean. The windows were told apart by
a short scratch script over the window files (not part of the project),
which places each by the median centre of its layers' shapes.

=========  =====================  ========================  ================
level      draws                  new windows a draw        distinct windows
=========  =====================  ========================  ================
pdec_core  run 65, seeds 2 to 5   51, 35, 24, 14, 12        136 of 255
pdec       run 66, seeds 2 to 4   82, 29, 20, 10            141 of 408
=========  =====================  ========================  ================

Each partition draw took about 8 minutes and each of the top's 18 on 4
threads. The draws add fewer new windows each time, since each favours
windows with more signal wires. No
draw covers the whole die.

CI on the release commit
------------------------

``.ci/run`` on a clean clone of ``c97fe9c`` (run 66's content with its
records) with an empty HOME: 7 of 7 parts passed in 868 s, with nothing
else running. The top's bench lane took 829 s, the partition's 754 s.
