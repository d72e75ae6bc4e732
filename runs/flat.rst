Flat timing, clock insertion and IR drop across both levels
============================================================

Sign-off times each level alone. The partition is timed from its own ports, and the top times the partition
through its Liberty view, so neither run sees a path of the partition together with the top's clock tree.
Three make targets in ``mk/flat.mk`` close that gap. ``flat-timing`` and ``flat-clock`` link both routed
netlists in one OpenSTA session (``sta``) and read each level's SPEF, the partition's under ``u_core``.
``ir-sum`` adds the static IR drop of each rail over the levels from the two sign-off reports. Each target
exits non-zero on a miss and when it cannot run, and each has a ``-case`` target that passes only when the
check fails on a planted fault. The scripts are in ``scripts/timing/`` and ``scripts/power/``.

Sources
-------

Each level's sources come from its newest whole sign-off run (a run whose ``report.json`` lists no check as
not run): ``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef``. ``FLAT_CORE_RUN`` and
``FLAT_TOP_RUN`` name another run folder. Without a whole run the timing targets fall back to the flow's
``10_final.v`` and ``10_final.spef`` of the level, and ``ir-sum`` fails. Every target prints its sources,
and notes a flow netlist or DEF that has changed since the sign-off run it reads.

=========  ====================  =================================================================
level      sign-off run          note
=========  ====================  =================================================================
pdec_core  ``pdec_core`` (36)    whole run, SIGNOFF PASS; found in the sign-off's default folder
pdec       ``pdec.full6`` (35)   whole run, SIGNOFF PASS
=========  ====================  =================================================================

The run picker first looked only at folders named ``LEVEL.*`` and so fell back to the flow's files for the
partition, whose whole run now sits in the default folder ``pdec_core``; it now takes that folder too.

The Liberty is the kit's NLDM set of each corner for the threshold flavours that the netlists use (RVT,
LVT and SLVT), with the single views of the four SRAM macros. The SDC is the top's, per mode, with its 5%
derates and 10% on the SRAMs. As in sign-off, the tree is taken as built, every clock is propagated, the
analysis is on-chip variation, and the SPEFs are read again after the SDC.

Results
-------

The figures are those of runs 36 and 35 at commit ``f501807`` (runs 33 and 34 gave the same). The sections after this table keep the
path-by-path analysis of the first flat runs (on ``pdec_core.final`` and ``pdec.full``), whose layouts the
flow has since replaced; their method still holds.

==========================  ========================================================  ================  ======
check                       figure                                                    limit             result
==========================  ========================================================  ================  ======
``flat-timing`` setup       func SS +42.1 ps, FF +296.7; shift SS +598.1, FF +742.8   0                 pass
``flat-timing`` hold        func SS +22.0 ps, FF +5.8; shift SS +22.0, FF +5.8        0                 pass
``flat-clock`` insertion    265.7 ps over 11,506 clk_dec registers                    350 ps            pass
``flat-clock`` skew         16.7 ps over the same registers                           80 ps             pass
``ir-sum`` VDD              1.50% at the top alone                                    1.8%, sum 2.4%    pass
``ir-sum`` VDD_DEC          0.51% + 1.42% = 1.92%                                     0.6%, 1.8%, 2.4%  pass
``ir-sum`` VSS              0.35% + 1.70% = 2.06%                                     0.6%, 1.8%, 2.4%  pass
==========================  ========================================================  ================  ======

The worst setup path at SS is the partition's own (+42.1 ps, ``u_node_unit.group_min[8][2]`` to
``u_spc.weakest[2]``). The worst hold path at FF lies in the top, ``llr_data[37]`` to
``u_loader.entry_data[293]``, at +5.8 ps, 6.5 ps below the top's own run (+12.3 ps): as described below,
the flat run counts port budgets from the mean clock arrival over both levels. Paths into the partition
keep +9.8 ps of hold at FF (``scan_in[1]``) and paths out of it +31.9 ps. Flat hold inside the partition
was never worse than the partition's own run on 19,306 common endpoints.

The clock reaches the partition's first buffer 94.0 ps after the port; its registers arrive from 249.0 to
255.3 ps and the top's from 250.2 to 265.7 ps. With the 13 SRAM clock pins the latest arrival is 276.6 ps
and the spread 27.7 ps.

Flat timing
~~~~~~~~~~~

The worst setup path at SS in func lies inside the partition (``u_node_unit.group_min[8][2]`` to
``u_spc.weakest[2]``, +42.1 ps). The worst hold path at FF lies in the top, from ``llr_data[25]`` to
``u_loader.entry_data[345]``, at +0.8 ps. Paths through the partition's data pins keep at least 6.9 ps of
hold and 215.7 ps of setup:

===========  =====  ==================  ====================================================
mode/corner  check  through the pins    worst path
===========  =====  ==================  ====================================================
func/SS      setup  inputs, +266.8 ps   ``scan_in[6]`` to ``u_core/u_seq.assembled_types[60]``
func/SS      setup  outputs, +215.7 ps  ``u_core/u_seq.entry_pc_q[0][43]`` to ``scan_out[3]``
func/SS      hold   inputs, +20.5 ps    ``scan_in[0]`` to ``u_core/u_llr_regs.chan_b[140]``
func/SS      hold   outputs, +101.6 ps  ``u_core/node_mask[37]`` to ``u_gather.mask_1[37]``
func/FF      hold   inputs, +6.9 ps     ``scan_in[0]`` to ``u_core/u_llr_regs.chan_b[140]``
func/FF      hold   outputs, +35.6 ps   ``u_core/node_mask[50]`` to ``u_gather.mask_1[50]``
===========  =====  ==================  ====================================================

We compared each level's own sign-off slack with the flat one endpoint by endpoint. At the partition only
paths that start inside it compare, since a path from one of its ports starts in the top once it is linked.

===========  =====  ================  ================  ===================================================
mode/corner  check  pdec_core own     pdec own          flat, and the largest loss against own
===========  =====  ================  ================  ===================================================
func/SS      setup  +42.1 ps          +77.9 ps          +42.1; top output ports up to 7.6 ps worse
func/SS      hold   +40.1 (internal)  +31.1 ps          +20.5; top port paths up to 12.0 ps worse
func/FF      hold   +14.7 (internal)  +9.4 ps           +0.8; ``llr_data[25]`` 8.6 ps worse
===========  =====  ================  ================  ===================================================

On about 19,000 endpoints inside the partition the flat hold slack was never worse than the partition's
own, and setup changed by at most +10.9 ps. On the older whole run ``pdec_core.full``, whose layout the flow
has since replaced, the same comparison had found hold up to 8.2 ps worse flat at SS and 4.1 ps at FF.

At the top the losses lie on port paths. The SDC counts port budgets from the register nearest the mean
clock arrival. Flat, that mean covers the 9,083 registers of the partition too, and the reference becomes
``u_core/u_seq.meta_type[2][1]`` (``u_core/u_llr_regs.stage5[52]`` at FF) in place of the top's own
``u_loader.entry_data[148]``. Every input then arrives up to 8.6 ps earlier against the top's registers,
which takes the hold of ``llr_data[25]`` at FF from +9.4 ps to +0.8 ps. The modem sees both levels, so we
take the flat figure as the one that holds.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures are the late arrivals of the rising clk_dec edge at SS in func with the 5% late derate, from
the ideal edge at the port, over every edge-triggered clk_dec register of both levels. SRAM clock pins are
counted apart. The SDC's driving cell on ``clk_dec`` (about 15 ps at the port) is part of every arrival.

=====================  ======  ==========================  ========  ====================================
sinks                  count   late arrival                skew      latest
=====================  ======  ==========================  ========  ====================================
both levels            11,506  245.7 to 268.4 ps           22.7 ps   ``u_loader.entry_data[182]``
partition              9,083   246.4 to 252.7 ps           6.3 ps    ``u_core/u_issue.node_inflight[0]``
top                    2,423   245.7 to 268.4 ps           22.7 ps   ``u_loader.entry_data[182]``
SRAM clock pins        13      258.8 to 280.5 ps           21.8 ps   ``u_cfg_mem.u_sched.u_macro``
=====================  ======  ==========================  ========  ====================================

Insertion is 268.4 ps against 350 ps and skew 22.7 ps against 80 ps. With the SRAM pins the spread is
34.9 ps and the latest arrival 280.5 ps. The partition's first clock buffer sees the clock at 91.4 ps, so
its own tree takes about 155 to 161 ps. Each level's own sign-off counts from its own clock pin and gives
a mean latency (midway between early and late) of 158.7 ps with 6.4 ps of skew at the partition and
241.9 ps with 19.2 ps at the top.

IR drop of both levels
~~~~~~~~~~~~~~~~~~~~~~

``ir-sum`` reads each rail's ``drop/RAIL`` item of the ir check in each level's ``report.json`` and the
percentage line of ``ir/RAIL.log``, which must agree within 0.01 points. Each level is held to its own
share (``ir_drop_pct`` of its limits file, 0.6% at the partition and 1.8% at the top) and each rail's sum
to 2.4%, which is the requirement's 3% at 1.25 times the workload's power. A rail whose analysis draws no
current, or at the top less than the partition's own power must pass, cannot be judged.

=======  ===============  ===============  =======  ===================================================
rail     pdec_core        pdec             sum      note
=======  ===============  ===============  =======  ===================================================
VDD      none             1.50%, 19.2 mW   1.50%    at the schedule macro in the north-west
VDD_DEC  0.507%, 41.7 mW  1.42%, 41.7 mW   1.92%    top at ``u_core`` (131.16, 79.54)
VSS      0.354%, 41.7 mW  1.70%, 60.9 mW   2.06%    top at ``u_core`` (131.16, 79.54)
=======  ===============  ===============  =======  ===================================================

The top now counts the partition with its own run's 41.7 mW. An earlier run of the new layout (run 32)
still read 0% on VDD_DEC, since its ``levels`` check found no run of the partition on the partition's GDS,
which the flow had written anew; ``ir-sum`` reads only whole runs whose power counts the partition.

Seen to fail
------------

==========================  ===============================================  ===============================
target                      planted fault                                    failure
==========================  ===============================================  ===============================
``flat-timing-case``        the partition's SPEF left out                    54,111 loaded nets of the
                                                                             partition without parasitics
``flat-timing-case``        the partition's netlist left out                 ``u_core`` unlinked
``flat-clock-case``         ``CLOCK_SKEW_LIMIT=0.010``                       skew over 10 ps
``ir-sum-case``             ``IR_HIDDEN=pdec_core:VSS``                      no report of the partition's
                                                                             VSS
==========================  ===============================================  ===============================

The real ``ir-sum`` fails too, so its case shows that the missing report is named, not that it alone stops
the check.

Method notes
------------

- The kit's clock gate carries a condition on its falling arc. With ``test_mode`` held at 1 in shift, the
  timer then finds no rising edge through the gate, and the 9,083 registers of the partition went untimed
  in the first flat run of shift mode. The sessions read a run-time copy of each sequential library without
  that condition, as sign-off does, and the check now fails when either level has no endpoint.
- OpenSTA lists about 600 drivers without parasitics whose nets reach no other pin (unused carry outputs,
  for example). Only loaded nets count as unannotated.
- Each endpoint's worst path is classed by the level of its start and end point, and every path through the
  partition's data pins is listed apart, since an endpoint's worst path need not be the one that crosses.
- One session of a mode and corner takes about two minutes and 1.6 GB on one thread; ``flat-timing`` runs
  four side by side.

Open points
-----------

- Hold at FF is +5.8 ps flat on ``llr_data[37]``, 6.5 ps below what the top's own run reports. The top's
  flow and sign-off count port budgets from the top's registers alone, so neither sees this loss.
- The clock reaches the partition's first buffer at 94.0 ps against the 50 ps of the specification's split.
  The total is within 350 ps, so the split, not the limit, is missed.
- VSS keeps the least IR margin: 1.70% at the top against 1.8%, and 2.06% summed against 2.4%.
- The SRAM views are typical only, so figures that rest on their arcs are estimates.
