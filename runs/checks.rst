Project checks: four-state start-up, SLVT share, scan shift, power-off and power intent
=======================================================================================

These are the project's own checks of the targets that the sign-off command does not measure. Each is a
make target in ``mk/checks.mk``, exits non-zero on a miss, and also fails when it cannot run (a missing
netlist, tool or model, a compile error, a time-out, or a log without its verdict line). Each has a
``-case`` target that runs it on a broken input and passes only when the check fails there. The scripts
are in ``scripts/sim/`` and the benches in ``tb/extra/``.

The figures below come from the netlists and layouts under ``build/flow`` at commit ``41b2c42``: the
synthesized netlists of both levels and the routed stage ``10_final`` of both levels (run 33 of the
partition, run 34 of the top in ``runs/table.rst``). Those are the 64-lane layouts; the checks on the 32-lane layouts are
part of ``make signoff``, whose summary ``runs/release-1.0.rst`` gives.

Results
-------

======================================  ==========================================================  ======
check                                   figure                                                      result
======================================  ==========================================================  ======
``check-fourstate``                     227 hclk and 560 clk_dec edges judged, no unknown output    pass
``check-slvt LEVEL=pdec_core``          3,522 SLVT of 51,575 cells, 6.83% (limit 25%)               pass
``check-slvt LEVEL=pdec``               253 of 16,785, 1.51%; with the partition 3,775 of 68,360,   pass
                                        5.52%
``check-scan LEVEL=pdec_core``          8 chains of 1,135 to 1,136 flops, 9,083 flops               pass
``check-scan LEVEL=pdec``               12 chains, 8 through the partition, 4 of 314 to 808 flops   pass
``check-poweroff``, set ``rtl``         harq_512, both frames bit-exact, outputs known while off    pass
``check-poweroff``, set ``mixed``       harq_512, both frames bit-exact, outputs known while off    pass
``check-poweroff``, set ``synth``       as above                                                    pass
``check-poweroff``, set ``final``       as above                                                    pass
``check-isolation``                     171 crossings from VDD_DEC, 171 clamps, enables from the    pass
                                        isolation register and test_mode, clock gate in place
======================================  ==========================================================  ======

Four-state start-up
-------------------

``tb/extra/pdec_fourstate_tb.sv`` runs the top RTL in the team simulator, which starts every variable
unknown. All inputs are known from time zero except the two reset pins, which are held low together for
20 hclk cycles with both clocks running, and the sleep request is low, so the block wakes by itself. After
300 clk_dec cycles of idle the bench writes and reads back ``IRQ_ENABLE`` and reads ``ID``, then idles for
200 more cycles.

We define "after reset has acted" from edge counts alone. Edge 1 of a clock is its first rising edge with
the pin low. The hclk logic is in reset from hclk edge 3 and the clk_dec logic from clk_dec edge 4, as the
interface note gives. Once both have happened, each control output is judged at every rising edge of its
own clock from the third edge on: ``llr_ready``, ``dec_valid``, ``dec_last``, ``dec_crc_ok`` and
``scan_out`` on clk_dec, ``hreadyout``, ``hresp``, ``irq``, ``pwr_sleep_ack`` and ``scan_out`` on hclk. The
window therefore includes the rest of the reset hold. In this run reset acted at 6.6 ns (hclk edge 3,
clk_dec edge 7).

``pwr_sleep_ack`` is the one output whose flip-flops have no reset (the request capture, both handshake
synchronisers and the sequencer's acknowledge, which loads the synchronised request during reset). We
looked for an unknown acknowledge until the first wake and found none: it is last unknown at hclk edge 4
and known from edge 5 on, because its inputs are known and both clocks run during the reset hold. It would
stay unknown if ``pwr_sleep_req`` were unknown or clk_dec stopped during reset, which the interface note
does not allow.

The check was seen to fail with ``FOURSTATE_FAULT=no_dec_reset`` (``llr_ready``, ``dec_valid``,
``dec_last`` and ``dec_crc_ok`` unknown from 9.7 ns on) and with ``FOURSTATE_FAULT=no_hreset`` (``irq``
unknown from 14.1 ns on). ``make check-fourstate-case`` repeats both.

SLVT share
----------

``scripts/sim/check_slvt.py`` reads the COMPONENTS section of the latest placed or routed DEF of the level
(stage 3 or later, by file name) and counts cells by the suffix of the master name (``_R``, ``_L``,
``_SL``). Taps, fill and decap (``TAPCELL``, ``FILLER``, ``DECAP``), the macros and the partition's block
are not counted. A DEF without ``END DESIGN``, a count that differs from the section's header, or a master
without a flavour suffix fails the check. At the top the share is judged for the top's own cells and again
with the partition's cells added.

``make check-slvt-case`` runs it on two DEFs written by ``scripts/sim/make_slvt_cases.py``: one with 30 of
100 logic cells on SLVT, which fails at 30.00%, and the same file cut short, which fails as unreadable.

Scan shift
----------

``scripts/sim/scan_chains.py`` traces every chain of the latest stitched netlist (stage 4 or later) back
from ``scan_out[i]``: from a scan flop's ``QN`` to its ``SI``, through buffers and inverters, through the
AND clamps at the partition's outputs, into the partition's chain of the same index, and must reach
``scan_in[i]``. It counts flops and inversions and fails if a chain does not close or a scan flop is on no
chain or on two. Every flop inverts through SDFH's ``QN`` and no chain has another inverter, so a chain of
odd length gives ``scan_out`` inverted.

``tb/extra/pdec_scan_tb.sv`` then shifts every chain at once in Icarus, with ``scan_en`` and ``test_mode``
at 1, the kit's cell models from the platform folder (LVT and SLVT cells through wrappers that
``scripts/sim/cell_flavours.py`` writes around the RVT models at run time, taps and fill as empty
modules) and the macro models of ``sim/models``. Each chain gets a flush of zeros, a flush of ones and
1,336 random bits, all longer than the chain, and every bit must leave ``scan_out`` exactly its traced
length of shifts later, inverted where the trace says so. The first one of the flush must appear after the
traced length of shifts, which measures each chain independently of the trace.

============  =====  ==========  ===========  =======================================
level         chain  flops       scan_out     note
============  =====  ==========  ===========  =======================================
pdec_core     0-7    1,135       inverted     chains 0, 1, 3, 4, 6
pdec_core     0-7    1,136       not          chains 2, 5, 7
pdec          0-7    as above    as above     the partition's chains, through the clamps
pdec          8      807         inverted     clk_dec
pdec          9, 10  808         not          clk_dec
pdec          11     314         not          hclk
============  =====  ==========  ===========  =======================================

All 9,083 scan flops of the partition and 2,737 of the top are on a chain. At the top we simulated the
top's routed netlist with the partition's routed netlist in place of its block, so chains 0 to 7 were
shifted end to end through both levels. The partition's run took 7.7 minutes on one thread and the top's
11 minutes.

``make check-scan-case`` ties the scan enable of one flop of the partition's netlist low
(``scripts/sim/break_scan.py``, the middle scan flop of the file) and the check fails on chain 1 from
shift 1,135 on, where that flop's unknown functional value reaches ``scan_out``.

Power-off run
-------------

The power-off run was rebuilt on the routed netlists with forced nodes, two HARQ cases, traffic on the
always-on side and a removed clamp; ``runs/poweroff.rst`` records it. The description that stood here, of
the first version on ``harq_512`` with deposits every 500 ns, no longer holds for the ``synth`` and
``final`` sets; the ``rtl`` and ``mixed`` sets still make state unknown by deposits.

Power intent on the routed top
------------------------------

``make check-isolation`` reads the routed top (``10_final``) in the layout tool with ``upf/pdec.upf`` and
takes the list of nets that pass from one supply to another (``tools/isolation.tcl``), then judges that list
against the routed netlist and the cells' abstracts (``scripts/power/check_isolation.py``):

- the nets from VDD_DEC to the top are exactly the partition's outputs (171), and each has one load, the
  A pin of a kit AND2 named as the RTL's clamp;
- the clamps' B pins are driven by logic whose only sources are the isolation register
  (``u_power_seq.isolate_q``) and the ``test_mode`` port;
- the core clock gate is a kit ICG whose enable comes only from ``u_power_seq.clock_enable_q``, whose test
  enable comes only from ``test_mode``, and whose gated clock alone reaches the partition's clock pin through
  buffers.

The tool reads the UPF but not its power-state expressions, and lists every crossing as bare, since the
kit has no isolation cell and synthesis renames the isolation signal's net; the script therefore judges
the clamps itself.

The first run, on the routed top of commit ``cb3f349``, failed: 117 clamps for 171 outputs. Timing repair
in placement had merged 54 clamps into the AND3 and NAND2 gates behind them, put one partition output
through a buffer ahead of the logic, and fed three outputs both to their clamp and to other logic. Logic
equivalence and the power-off run both held, since the enable still masks every path, but a cell on VDD
then takes a floating input that the power intent does not name. The flow now sets the clamps and the
partition's output nets dont_touch from the floorplan on, and buffers the scan outputs after their clamps
by hand, since ``buffer_ports`` skips ports that a kept cell drives. The check then passed.
``make check-isolation-case`` plants an OR2 in place of a clamp and a clamp enabled from a partition
output, and the check fails on each, naming the cell and the partition.

Open points
-----------

- The top RTL first did not compile in Icarus 13 (a packed two-dimensional localparam in the gather
  unit, an enum assigned from a conditional and a member select with a variable index in the AHB slave,
  and variable indices with part-selects in the loader). Those lines were rewritten, each module proved
  equal to its previous version, and all four sets now pass.
- The power-off run uses ``harq_512`` by default. With ``POWEROFF_CASE=harq_1024`` the mixed and final
  sets also passed (8 words a frame, both bit-exact, 4,754 clk_dec edges with the rail off); the synth set
  was not run on that case.
- The netlists simulate without delays. The routed netlists shifted and decoded correctly, so no clock
  tree race showed, but none was excluded by construction.
- The scan check needs the partition's netlist from stage 4 on. The flow writes a netlist at stage 5
  (``5_detail.v``) and at the end (``10_final.v``), and the check takes the latest.
