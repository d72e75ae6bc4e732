RTL freeze
==========

The RTL is frozen at commit ``295eda5`` ("Drive the partition's clock pin from an x4 clock gate"), the
32-lane block with the handshake fix of ``e429e3c``. Since then ``rtl/`` changed once, in ``f26c393``, which
adds the reset pins to the guard of one assertion after a sign-off gate-level run from an all-ones start
failed on it; no netlist changes. From here on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message and in ``doc/design_review.rst`` where a finding gives it.
The 64-lane block was frozen before at ``fa941be`` and signed off (runs 35 and 36); its record is in the
history of this file.

What the frozen RTL was judged by
---------------------------------

The figures are those of the release run, ``make signoff`` on a clean clone (``runs/release-1.0.rst``).

================================  =====================================  ===================================
Item                              Figure                                 Run
================================  =====================================  ===================================
bench                             16 of 16 items, 1,097 cycles (1,200)   both levels' whole runs
line coverage                     99.63% partition, 99.56% top (90%)     both levels' whole runs
branch coverage                   99.42% partition, 99.52% top (90%)     both levels' whole runs
mutants, all / control            28/30, 16/20 partition; 28/30, 18/20   both levels' whole runs
                                  top (bars 85%, 70%)
gate-level simulation             20 of 20 runs partition, 24 of 24 top  both levels' whole runs
================================  =====================================  ===================================

Coverage is part of ``make test``: the sign-off's coverage check runs beside the bench at both levels, and
no line or branch is excluded. The branches that stay uncovered are listed below.

For each branch the table gives the bench run that reaches it through the ports, or the reason why none can.
Lines are those of the RTL at commit ``eec8846``, whose ``rtl/`` is the frozen one.

.. list-table:: Uncovered branches of the issue unit
   :header-rows: 1
   :widths: 30 70

   * - branch
     - directed test or reason
   * - ``pdec_issue.sv:142``, row order B at a row count of zero
     - Unreachable. A step's first row is set when the step starts (``start_step``); ``order_row`` is only
       asked for the row of the next count, which is at least 1.
   * - ``pdec_issue.sv:155``, default row order at a row count of zero
     - Unreachable, for the same reason.
   * - ``pdec_issue.sv:228``, stall on a write in TK0 into the pair that a read needs
     - Unreachable. The token in TK0 was issued in the cycle before. Within one step the reads and writes
       go to different pairs, and a step that reads the pair its predecessor wrote is an f step of the
       same chain, whose first token takes the held rows and reads nothing. A g step follows a node
       token or an empty pipeline. The checks on TK1 and TK2 are reached.
   * - ``pdec_issue.sv:381``, walk set-up that goes straight to a node
     - ``+test=harq``, last decode of ``tb_nodes``: a plain N = 128 code whose first 64 bits are frozen,
       so its first node is a rate-0 node of the whole first half. Its DEC_CYCLES is held to the cycle
       model as well.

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
these tests (the table below). The test of ``pdec_issue.sv:381`` came after it; the whole runs of the
release give the coverage with it.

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

The outline was sized from the cell and macro area measured on the routed layouts of the frozen RTL (runs
40 and 37, ``runs/lanes.rst``), as the specification's floorplan section describes, and is held by a
sign-off goal on the core area (``signoff/pdec.toml``):

=======================================  ==============
Part                                     area (um2)
=======================================  ==============
partition cells with taps, routed        7,016
top cells with taps, routed              2,412
eleven macros                            10,868
sum                                      20,296
core at 52%                              39,031
core drawn, 233.82 x 166.86 um (1.4:1)   39,015.2
=======================================  ==============

The release run's layouts give 6,972.7 um2 of partition cells and 2,397.7 um2 of top cells
(``runs/signoff.csv``), which with the macros is 20,238 um2, 51.9% of the core. Synthesis gives 42,156 cells
in the partition and 13,252 at the top. The partition's outline is 158.0 x 140.4 um inside the top's bands.
