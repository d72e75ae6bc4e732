RTL freeze
==========

The RTL is frozen at commit ``fa941be`` ("Hold the core in reset from the first edge that samples
rst_dec_n low"): ``rtl/`` has not changed since. From here on an RTL change needs a reason from a report,
a review finding or a failing test, named in its commit message and in ``doc/design_review.rst`` where a
finding gives it.

What the frozen RTL was judged by
---------------------------------

Each figure below names the run that gave it.

================================  =====================================  ===================================
Item                              Figure                                 Run
================================  =====================================  ===================================
whole sign-off, partition         SIGNOFF PASS                           run 36, ``build/signoff/pdec_core``
whole sign-off, top               SIGNOFF PASS                           run 35, ``build/signoff/pdec.full6``
bench                             16 of 16 items, 762 cycles (850)       runs 36 and 35
line coverage                     98.95% partition, 98.88% top (90%)     runs 36 and 35
branch coverage                   98.60% partition, 98.78% top (90%)     runs 36 and 35
mutants, all / control            28/30, 17/20 partition; 29/30, 18/20   runs 36 and 35
                                  top (bars 85%, 70%)
gate-level simulation             20 of 20 runs partition, 24 of 24 top  runs 36 and 35
================================  =====================================  ===================================

Coverage is part of ``make test`` from this point: the sign-off's coverage check runs beside the bench at
both levels, and no line or branch is excluded. The ten branches that the top's run leaves uncovered (the
twenty uncovered lines lie behind them) are: the issue unit's row order B and its default order at a row count
of zero, its stall on a stage-0 write into the pair that a memory read needs, and a walk step whose set-up leads
straight to a node (``pdec_issue``); partial-sum leaves at stage 1 (``pdec_psum``); the schedule check for a
head node larger than the code or an oversized non-rate-0 node, and the copy check's stop on an error
(``pdec_seq``); the cycle counter held at its saturated value and a queue pop and push with both entries full
(``pdec_ctrl``); and a finished frame with both buffer halves full (``pdec_out``).

The four ``pdec_issue`` branches wait for the issue unit's rewrite. For the other six, the table gives the
bench run that reaches each one through the ports, or the reason why none can. Lines are those of the RTL at
commit ``eec8846``.

.. list-table:: Uncovered branches outside the issue unit
   :header-rows: 1
   :widths: 30 70

   * - branch
     - directed test or reason
   * - ``pdec_psum.sv:73``, leaves of a stage-1 node
     - ``+test=harq``, last decode of ``tb_corners``: a plain N = 128 code whose first half splits into
       REP and RATE1 nodes of two bits, each followed by a g step at stage 1.
   * - ``pdec_seq.sv:268``, node longer than the code or oversized for its type
     - ``+test=sched_error``: a RATE0 node of 128 in an N = 64 decode, and a RATE1 node of 128 and a
       RATE0 node of 128 with ``pc`` set after the first half of an N = 256 decode. Each stops with
       ``SCHED_ERR`` and sends the bits gathered before it.
   * - ``pdec_seq.sv:677``, node check stops the decode
     - ``+test=sched_error``: ``pc`` set on a node without a PC-frozen bit, and a 513th copied bit in an
       N = 1,024 decode.
   * - ``pdec_ctrl.sv:237``, cycle counter held at 65,535
     - ``+test=power,wake_reset``: a sleep of 27,000 ``hclk`` cycles (66,355 ``clk_dec`` cycles) between
       two decodes of one codeword, whose ``DEC_CYCLES`` must agree. The held value itself never reaches
       the ports, because the counter restarts at each launch and is copied to ``DEC_CYCLES`` only by a
       buffer write of that decode.
   * - ``pdec_ctrl.sv:338``, load queue popped and pushed with both entries full
     - ``+test=config``: a third load command against the active codeword's last beat, sent one cycle
       later at each step until the command is refused twice. On the way the command reaches the queue
       in the cycle that the last row is written, and is taken.
   * - ``pdec_out.sv:86``, frame finished with both halves queued
     - Unreachable. Both entries of the frame queue valid means that both buffer halves hold finished
       frames whose last beats have not been taken, so both halves are reserved. A decode is launched
       only on a free half, so no decode is running and no frame can finish in that cycle.

We ran the top's sign-off with lock, design, bench and coverage only, on the 32-lane RTL before and after
these tests. The five branches left are the four of ``pdec_issue`` and the one of ``pdec_out``.

======================  =========================  =========================
figure                  commit ``c6c84b8``         commit ``eec8846``
======================  =========================  =========================
bench runs              12 of 12 pass              12 of 12 pass
line coverage           98.90% (1,791 of 1,811)    99.45% (1,801 of 1,811)
branch coverage         98.81% (832 of 842)        99.41% (837 of 842)
RTL simulation, total   6.0 s                      7.0 s
======================  =========================  =========================

Cell area and the outline
-------------------------

The outline was sized from the cell and macro area measured on the routed layouts of both levels, as the
specification's floorplan section describes, and is now held by a sign-off goal on the core area
(``signoff/pdec.toml``):

=======================================  ==============
Part                                     area (um2)
=======================================  ==============
partition cells with taps, routed        7,436.1
top cells with taps, routed              2,315.6
eleven macros                            10,868.2
sum                                      20,619.9
core at 52%                              39,653
core drawn, 235.6 x 168.2 um (1.4:1)     39,630.6
=======================================  ==============

The cell figures are the sign-off's ``cell_area_um2`` of runs 28 and 29, on which the outline was fixed;
the flat utilization on them is 52.0%. Runs 36 and 35 give 7,436.1 and 2,301.6 um2 (``runs/signoff.csv``),
which with the macros is 20,605.9 um2, 52.0% of the core. Synthesis gives 46,126 cells in the
partition and 13,026 at the top. The partition's outline is 165.0 x 140.4 um inside the top's bands.
