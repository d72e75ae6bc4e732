Lane count and the 32-lane layouts (runs 37 to 48)
==================================================

The first syntheses at 64 lanes gave 59,152 cells against the estimate of about 48,000, so we planned 32
lanes and set two checks before building them: the cycle model had to give at most 1,170 cycles for the
throughput code, and a trial synthesis had to come nearer 48,000 cells than 59,152.

Decision
--------

=================================  ==============  ==============
figure                             64 lanes        32 lanes
=================================  ==============  ==============
cycle model, wide steps            306             612
cycle model, narrow steps          139             169
cycle model, node visits           316             315
cycle model, total                 761             1,096
core bench, throughput code        761             1,096
workload run, worst frame          762             1,097
synthesis, partition cells         46,132          42,162
synthesis, top cells               13,032          13,399
synthesis, all cells               59,164          55,561
budget of the requirements         850             1,200
=================================  ==============  ==============

The cycle model (``model/cycle_model.py``, ``--lanes 64`` for the old count) was changed before the RTL and
the core bench then measured the same 1,096 cycles. The syntheses are of commits 1bfcf03 (64 lanes) and
d202046 (32 lanes) with the same script. Both checks hold, and the block is built at 32 lanes.

Two bench checks failed at the new decode lengths, though the RTL met the specification: the reset check
wanted ``llr_ready`` low two edges after ``rst_dec_n`` fell, where the interface notes promise edge 4, and the
HARQ run read STATUS at once after ``pwr_sleep_ack`` rose, where the status copy may lag by one refresh. Both
checks now follow the interface notes (commit d202046).

Layouts
-------

Run 37 placed and routed the partition on a first 158.0 x 140.4 um outline, sized from the synthesis and the
growth to routing seen at 64 lanes; placement held 61.3% of its rows and the 256 channel pins on the west
edge met the floorplan check. Runs 38 to 40 built the top on it.

=====  ==========================================  =========  =========  ============  ===================
Run    Layout                                      WNS (ps)   Hold (ps)  Clock pin     Area (um2)
=====  ==========================================  =========  =========  ============  ===================
37     partition, final, GDS                       +18.8      +11.6      n/a           13,709 (62%)
38     top on 232.8 x 166.32, x1 core clock gate   +67.9      +11.3      89.9 ps       29,420 (76%)
39     top with the handshake fix, x4 clock gate   +48.3      +10.2      77.0 ps       n/a
40     top on the frozen 233.82 x 166.86 outline   +49.8      +12.7      77.7 ps       29,429 (75%)
=====  ==========================================  =========  =========  ============  ===================

Slack is the flow's own, on the layout tool's extraction, which reads 14 to 15 ps worse than sign-off's.
The clock pin column is the arrival of clk_dec at the partition's clock pin after the port. The x1 clock gate
needed a buffer behind it; the x4 gate drives the pin alone, which took 13 ps off. The rest is the port's
root buffer, which also drives the top's own tree, and the gate itself, so the 50 ps of the plan's split is
not reached; the insertion over both levels stays far inside the limit (``make flat-clock``).

Run 40's routed cells and macros, counted flat, fill 20,296 um2, and 52% of that at 1.4:1 gave the frozen
outline, 233.82 x 166.86 um (52.0% flat on the routed layout).

IR drop
-------

Run 41 (``signoff run --only ir`` on run 40) failed on ground::

    FAIL  ir           2 of 3 items passed, 574 s
            fail drop/VSS: 1.955 % (at most 1.8), 13.7 mV at u_cfg_mem.u_sched.u_macro (5.26, 146.64)

The new die is 169.0 um tall, so the top row of ground bumps (y = 162 um) fell within 8 um of its edge and
was left out, and the schedule macro in the north-west corner lost its nearest ground feed. The bump rows
now start 2 um lower (supply rows from 35 um, ground rows from 10 um), which keeps all 65 feed points. Run 42
(the same layout) then read VDD 1.77%, VSS 1.72% and VDD_DEC 1.60% against 1.8%.

Run 43, the partition's first whole sign-off, passed every check but the drop and the record::

    FAIL  ir           1 of 2 items passed, 2174 s
            fail drop/VSS: 0.62757 % (at most 0.6), 4.39 mV at u_psum.u_rf1.u_macro (85.234, 15.024)

Both partial-sum register files read 4.3 to 4.4 mV of ground drop at their own pins, against 2.5 mV at 64
lanes, with the same power (5.4 mW each). On the narrower outline the middle of each edge fell between two
M7 ground straps, 1.4 and 1.1 um beyond the file's edges, so its ground current ran along M6 first. The
register files now stand where one M7 strap of each net crosses them (flow/pdec_core.tcl). Run 44 rebuilt
the partition with them there, and its drop read 0.474% of ground and 0.465% of VDD_DEC.

Port buffers and the register files' vias
-----------------------------------------

Run 45, the top's first whole sign-off (on run 40 with run 44's partition), failed three checks besides
``levels``, which needs the partition's whole run on the same GDS, and ``record``::

    FAIL  electrical   12 of 13 items passed, 132 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: llr_data[1], llr_data[2]
    FAIL  drc          3 of 4 items passed, 2289 s
            fail rule/M4.W.3: 11 of 'M4 vertical width may not be an even integer multiple of its minimum
            width' at (117.88, 149.42) in pdec, (113.83, 149.42) in pdec, (114.04, 149.42) in pdec and 8 more

Repair had removed the port buffers of ``llr_data[1]`` and ``[2]`` and rebuffered the ports' nets, leaving
an OR4 on each port beside the new buffer. A first fix kept the ports' nets as they were after
``buffer_ports`` (run 46a): the ports were then clean, but repair could no longer rebuild the scan enable's
tree behind its port buffer, and 6 pins read up to 487 ps of slew against 320. The fix that stands keeps the
port buffers themselves (run 46b): electrical and slack then passed at both levels, with +40.1 ps setup and
+7.4 ps hold at the top and +57.2 ps and +10.9 ps in the partition.

The eleven M4 markers lie on the top edge of the north register file inside the partition, 0.216 x 0.096
um each: the M4 pads of the vias that the register-file grid's 0.216 um straps got, as tall as the file's
bars. In the partition's own run the file is a black box drawn from its abstract and the pads merge with its
bars; in the top's layout the partition is a GDS of its own and the pads stand alone. The SRAMs' straps
(0.12 um) get two-cut vias with 24 nm pads. The register files' straps are now 0.12 um and 0.54 um apart,
which gives each bar about fifteen such vias a rail against ten two-cut vias before (run 47); the partition's
GDS then holds no via pad on M4 whose height is a multiple of 48 nm.

The first make signoff (run 48)
-------------------------------

Run 48 was ``make signoff`` on a clean clone of ``b64bfd3``. The partition's whole run failed one check::

    FAIL  gatesim
            fail final/test=workload: fails from ones: %Error: pdec_power_seq.sv:141: Assertion failed in
            pdec_tb.dut.u_power_seq.ack_falls_awake: 'assert' failed.

The gate-level runs from an all-ones start judged the new acknowledge assertion at the first edge, before
any reset had reached the sequencer, since both reset synchronisers start at 1. The guard now needs the reset
pins too (``f26c393``); the netlists do not change. The top's run then failed only ``levels``, which follows
from the partition's. Both runs recorded their figures in ``runs/signoff.csv``.

The project checks on the same layouts failed twice::

    FLAT CLOCK FAIL: insertion 487.9 ps over 350 ps
    FLAT TIMING FAIL: func/SS setup -147.2 ps, rst_dec_n to u_core/u_seq.u_copy_store.pending[45]$_SDFFE_PP0P_/D

Run 46b had kept every cell on an input port's net, not only the port buffers. The test mode, held by case
analysis, has no port buffer and drives the core clock gate directly, so the gate was kept too, and the
tree builder then reached the partition's clock pin through a chain of eight buffers, 226 ps after the port
instead of 77. The top's registers followed the partition to a mean of 414 ps, and the reset pin's input
budget, which counts from a reference register's clock, ran 147 ps late. Only buffers are kept now
(``0de9a0c``); a rebuild put the partition's clock pin at 75.3 ps and the top's registers at a mean of
264.4 ps again.
