Power-off run on the routed netlists
====================================

The power-off run simulates the routed top netlist with the routed partition netlist in place of its block,
in Icarus Verilog 13, with the kit's cell models and the macro models of ``sim/models``. It holds a failed
first transmission in its slot, puts the block to sleep, keeps every flip-flop and macro output of
``pdec_core`` unknown while the rail is off, runs traffic on the always-on side, and after the wake decodes
the retransmission bit-exact against the reference model. ``make check-poweroff`` runs it
(``mk/checks.mk``, ``scripts/sim/run_poweroff.sh``, ``tb/extra/pdec_poweroff_tb.sv``), and
``make check-poweroff-case`` shows it failing on a netlist with one clamp removed.

The figures below come from the 64-lane netlists under ``build/flow``: ``10_final.v`` of the partition
(run 33) and of the top (run 34), the layouts that runs 35 and 36 signed off, and the synthesized netlists
of both levels.

Sequence
--------

Two HARQ cases are used. ``harq_1024`` (``tests/cases``) is a mother code of N = 1,024, K = 512 in slot 0.
``harq_64`` is a mother code of N = 64, K = 40, which ``scripts/sim/poweroff_case.py`` writes into the build
folder at run time with the reference model's own case writer (first transmission fails its CRC, the
extended decode of N = 128 passes, 6 bits moved by the extension).

1. After both resets the block wakes by itself. The first transmission of ``harq_1024`` is loaded, decoded
   and compared with the model's words. It fails its CRC and slot 0 is held.
2. The bench raises ``pwr_sleep_req``. On the hclk edge where ``pwr_sleep_ack`` is first seen high, the
   rail goes off. The block has set its clamps, reset the core and stopped its clock before it set the
   acknowledge.
3. While it is off, the bench enables every interrupt and reads the enable back, writes two load
   commands and reads each back, then streams the retransmission of ``harq_1024`` into slot 0 and the first
   transmission of ``harq_64`` into slot 1. At the same time it writes the extended decode's schedule and
   bit-type maps, reads every eighth word and the last word back, and reads ``RESULT``, ``DEC_CYCLES`` and
   ``FRAMES``. It polls ``STATUS`` until both slots are loaded, checks that no ``LOAD_ERR`` or
   ``STREAM_ERR`` was raised, and waits 200 more clk_dec cycles.
4. The rail comes back, the request falls, and the bench waits for the acknowledge to fall and for AWAKE.
   The extended decode of N = 2,048 must be bit-exact with ``dec_crc_ok`` = 1 and must release the hold.
   The first transmission of ``harq_64`` is then decoded from slot 1. It fails its CRC and slot 1 is held.
5. Steps 2 to 4 are repeated with the roles swapped: the retransmission of ``harq_64`` streams into slot 1
   and the first transmission of ``harq_1024`` into slot 0 while the rail is off. After the wake the
   extended decode of N = 128 is compared, and then the N = 1,024 codeword loaded while asleep.
6. ``RELEASE`` frees slot 0.

Five frames are compared with the model, two of them extended decodes that follow a power-off. The output
stream is stalled for 8 cycles whenever ``dec_valid`` rises. The first stall fills the three entries of
the output queue, which have no reset, so ``dec_data`` is known from the first frame on.

Forced nodes
------------

``scripts/sim/poweroff_nodes.py`` takes the nodes from the partition's netlist. A cell is sequential when
the kit defines it in its sequential model file, and a macro is any instance of a model in ``sim/models``.
No instance name or width is written into the run. The bench's VPI task (``scripts/sim/power_off.c``)
forces each listed output to X when the rail goes off and releases it when the rail comes back. It fails
unless every listed node is found and forced.

==========================================  ======  ===========  ==================================
nodes of ``pdec_core``, routed netlist      count   forced bits  cells
==========================================  ======  ===========  ==================================
sequential cells, ``QN``                    9,083   9,083        SDFHx1 9,052, SDFHx2 28, SDFHx3 3
internal-LLR macros, ``rd_out``             4       1,024        fakeram7_64x256
partial-sum register files, ``rdata_out``   2       128          fakeregfile_64x64
total                                       9,089   10,235
==========================================  ======  ===========  ==================================

The synthesized partition, before scan insertion, gives 9,083 nodes and 10,229 bits (9,077 DFFHQN
flip-flops and the same six macros). At both ends of the off time the same task also makes the state under the forces unknown: each
flip-flop's timing-check notifier is toggled, which drives its state primitive to X, and every word of the
six macros is written X. The wake therefore starts from an unknown core, as silicon does.

The always-on macros (two channel macros, the schedule and bit-type macros and the output buffer) are filled
with a fixed pseudo-random pattern at time zero, since a powered SRAM holds ones and zeros. Without it the
buffer's unwritten words read X, and ``dec_data`` could not be judged.

What is checked
---------------

- Every output port of ``pdec`` (``llr_ready``, ``dec_valid``, ``dec_last``, ``dec_crc_ok``, ``dec_data``,
  ``hreadyout``, ``hresp``, ``irq``, ``hrdata``, ``pwr_sleep_ack``, ``scan_out``) is judged 10 ps after
  every rising edge of clk_dec and of hclk while the rail is off. One unknown bit fails the run.
- The core outputs ``busy``, ``done``, ``node_valid``, ``node_bits`` and ``chan_rd`` must be unknown just
  after the rail goes off and again just before it comes back, which shows that the forces hold.
- Each frame is compared word by word with the model's expected words, with its ``dec_crc_ok``. The hold
  and its release are checked in ``STATUS`` and ``RESULT``.
- Every AHB access must complete without ERROR, and each read-back must match what was written.
- The run fails if fewer than 1,000 clk_dec edges were judged with the rail off, if not all five frames
  were checked, on a time-out (1,800 s a set), or if the log lacks ``POWEROFF PASS``.

Results
-------

Both sets of netlists pass. ``make check-poweroff`` ran the four sets in 15.8 minutes on one thread, on a
shared machine with a load of 12 to 18. Each netlist set takes about 35 s more to compile.

=======  ==========================================  =========================  ========  ======
set      design files                                off time judged            run time  result
=======  ==========================================  =========================  ========  ======
final    both routed netlists (``10_final.v``)       6,217 clk_dec and 2,534    6.0 min   pass
                                                     hclk edges in two sleeps
synth    both synthesized netlists                   as above                   5.7 min   pass
rtl      both RTL levels (32 lanes, see below)       6,214 clk_dec, 2,532 hclk  1.6 min   pass
mixed    top's synthesized netlist, partition RTL    judged, frames wrong       1.6 min   fail
=======  ==========================================  =========================  ========  ======

The routed run prints::

    POWEROFF forced unknown: 9089 nodes of 9089 listed, 10235 bits
    POWEROFF rail off at 3019.123 ns
    POWEROFF rail on at 8457.035 ns after 5341 clk_dec and 2176 hclk edges off, every output known
    POWEROFF tests/cases/harq_1024 step 1: N 2048, 8 words bit-exact, dec_crc_ok 1
    POWEROFF rail on at 10476.747 ns after 876 clk_dec and 358 hclk edges off, every output known
    POWEROFF .../cases/harq_64 step 1: N 128, 1 words bit-exact, dec_crc_ok 1
    POWEROFF traffic while off: 274 AHB writes, 68 AHB reads, 272 LLR beats
    POWEROFF PASS

The mixed set fails because the checkout's partition RTL is at 32 lanes while the top's synthesized
netlist under ``build/flow`` is still the 64-lane one, so every decoded word is wrong from the first frame
on. It will pass again once the top is synthesized at 32 lanes. The rtl set already runs the 32-lane RTL of
both levels and passes.

Failing case
------------

``make check-poweroff-case`` writes a copy of the routed top in which the clamp on the partition's
``chan_rd`` output is a ``BUFx2`` instead of an ``AND2x2`` (``scripts/sim/break_clamp.py`` finds the clamp
from the net on the partition's pin) and runs the routed set on it. It must fail with an unknown output
while the rail is off, and it does, 114 ns after the rail went off, when the retransmission starts to
stream and the loader's row hand-off sees the unknown read request::

    break_clamp: u_clamps.g_clamp[167].u_clamp.u_and (AND2x2_ASAP7_75t_R) on u_core/chan_rd replaced by BUFx2_ASAP7_75t_R
    POWEROFF FAIL: 3132.905 ns unknown output with the rail off, after a clk_dec edge: llr_ready
    POWEROFF FAIL: 3133.923 ns unknown output with the rail off, after a clk_dec edge: llr_ready
    POWEROFF FAIL: 3134.132 ns unknown output with the rail off, after a hclk edge: llr_ready
    check-poweroff fails on the routed top without the clamp of chan_rd, as it must

The case took 6.5 minutes. We also removed the clamp of ``done`` instead (``POWEROFF_CLAMP=done``), and the
run failed as well, but earlier and in another way. Before the first wake the partition is unreset, so the
unclamped ``done`` is unknown from power-up on, and the first decode delivered no frame. The frame waits then had
limits of 40 and 60 us, and that run reached only 6.3 us of simulated time in 5 minutes, so it would have
ended on the time-out. The bench now waits 10 us for a frame, and the run failed in 9.9 minutes::

    POWEROFF FAIL: 12544.305 ns tests/cases/harq_1024 first transmission: no frame after 10000 ns
    POWEROFF FAIL: 12589.132 ns unknown output with the rail off, after a hclk edge: dec_valid dec_last
                   dec_crc_ok dec_data=xxxxxxxxxxxxxxxx hrdata=0000000X

Open points
-----------

- The run finds a missing clamp only where the unknown reaches a port or spoils a frame. We removed two
  of the 171 clamps, and both were caught. The structural check of every clamp is
  ``make check-isolation``.
- Outputs are judged at rising clock edges only, with the netlist at zero delay, so glitches between edges
  are not seen.
- With the rail on, ``scan_out`` has unknown bits after the first frame (the last flip-flops of the
  partition's chains have no reset). This is outside the off time and is not judged. The bench prints the
  first such edge.
- The forces start at the acknowledge, not when the clamps are set a few cycles earlier.
  ``POWEROFF_FAULT=early_off`` forces from the request instead and is kept for that reason. It fails on
  the rtl set, where ``pwr_sleep_ack`` then never rises.
- ``harq_64`` is written at run time into the build folder, not kept in ``tests/cases``. The model's
  self-test does not decode it again. The case writer's own assertions check that the extended decode
  returns the frame.
- The 32-lane netlists have not been run yet. A later run of the routed set, with the 10 us frame waits,
  passed again in 6.9 minutes with the same figures.
