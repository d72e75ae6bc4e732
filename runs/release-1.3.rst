Release 1.3 (runs 63 and 64)
==========================

Release 1.3 mends three defects of release 1.2 that show at the ports, one
more of the same kind at the LLR port, and analyses power and IR drop over
the workload's back-to-back decodes. Release 1.2's load-queue change, a
metal-only ECO there, now stands in the RTL, and both levels are laid out
anew from it. Run 63 built and judged the development layouts, run 64 is
``make signoff`` on a clean clone of the release commit, and run 65 applies
the release bars.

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

Not done: the two failures were not diagnosed in this session, the release
bars were not run, and CI was not run on the release commit.
