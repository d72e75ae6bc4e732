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
(``pdec_ctrl``); and a finished frame with both buffer halves full (``pdec_out``). None of these has a
directed test yet.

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
