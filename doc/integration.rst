pdec integration notes
======================

These notes are for the chip team that places ``pdec`` as a hard block. The
block is a polar decoder with two streams, a 32-bit AHB-Lite slave and a
two-wire power handshake. Inside, the decoding core ``pdec_core`` (instance
``u_core``) is a hardened partition on the switched rail VDD_DEC, and the
rest stays on the always-on rail VDD. The behaviour at the ports is specified
in *pdec interface*, and the design and its limits in *pdec specification*.
We repeat here only what placing, timing, powering and testing the block
needs.

Figures that come from a run of the layouts are collected in the last
section, each with its run, so that they can be replaced when the layouts
change. The block is built at 32 lanes (*pdec specification*, section Lane
count).

Views
-----

``make views`` builds every view from the routed databases of both levels
and reads each one back. It puts them under ``build/views/`` (``$(BUILD)``
sets the folder), in one folder a level. Nothing there is committed.

=====================================  =================================================================
file in ``build/views/pdec/``          contents
=====================================  =================================================================
``pdec.gds``                           merged GDS of the whole block with the partition inside, as sign-off
                                       judged it; rows are filled with filler cells (there is no metal fill)
``pdec.lef``                           abstract: signal pins, supply pins at the bumps, obstructions
``pdec.v``                             routed netlist without filler and tap cells, for timing and simulation
``pdec_physical.v``                    routed netlist with every cell and the supply connections
``pdec_SS.spef``, ``pdec_FF.spef``     extracted parasitics at the two sign-off corners
``pdec_func.sdc``, ``pdec_shift.sdc``  constraints of the two modes, with every reference resolved
``pdec.upf``                           power intent of both levels
``pdec_slow.lib``                      timing model at SS (0.63 V, 100 C)
``pdec_typical.lib``                   timing model at TT
``pdec_fast.lib``                      timing model at FF
=====================================  =================================================================

``build/views/pdec_core/`` holds the partition's own GDS, abstract, three
timing models, netlists, SPEF and SDC, for timing the block flat. The top's
netlist instantiates ``pdec_core`` as a cell, and ``pdec_core.v`` fills it.
``build/views/readback.txt`` collects the read-back of every view.

The kit gives one set of extraction rules, so the SS and FF parasitics are
the same extraction under two names. They come from OpenROAD's extractor
reading the DEF, as sign-off extracts them. The layout tool's own extraction
and report gave the top a worst setup of +45.9 ps on run 66's routes, for
which sign-off's gives +53.9 ps, so we do not hand its parasitics over.

The SDC of each mode is written out by the layout tool from
``constraints/pdec_func.sdc`` and ``constraints/pdec_shift.sdc``. Those files
count the port budgets from a register chosen near the mean clock arrival
by a helper of the sign-off. The written files name that register, so they
read in any timer without the helper.

Read-back
~~~~~~~~~

Each view is read once more in a session of its own, and ``make views``
fails if any of these fails.

- The layout tool reads the abstract, each timing model and the UPF (with
  the routed top). A script holds them together: every signal pin on M1 to
  M7 at an edge, the sides that the specification asks for, obstructions
  over the whole outline on M1 to M7, the supply pins on M8 and M9 with
  every feed point of the top's IR analysis on a pin of its net, the same
  pins and supplies in every model, and both power domains in the UPF.
- KLayout reads the GDS, which must have the top cell alone, on the
  abstract's outline, with the partition placed once.
- OpenSTA times each level's netlist with its SS parasitics and the written
  SDC of each mode. Worst setup and hold at SS must lie within 3 ps of the
  sign-off run that judged the same layout.
- The slow model's arcs are compared with OpenSTA's timing of the netlist
  at every port (next section).

``make views-case`` plants one fault in a copy of each read-back (a supply
pin lost, a pin moved to the wrong side, an optimistic arc, a shifted slack)
and passes only if each check fails on it.

Outline and pins
----------------

The abstract is a block of the whole die with its origin at the die's
south-west corner. Signal pins are on M4 to M6, on the sides below, as
*pdec specification*, section Floorplan, places them. The LEF gives each
pin's exact place, and the last section gives the ranges.

======  =====================================================================  ======
side    pins                                                                   layers
======  =====================================================================  ======
west    ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_data[63:0]``         M4, M6
east    ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_crc_ok``,            M4, M6
        ``dec_data[63:0]``
north   AHB-Lite (``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``,      M5
        ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``,
        ``hreadyout``, ``hresp``, ``hrdata``), ``irq``, ``pwr_sleep_req``,
        ``pwr_sleep_ack``
south   ``clk_dec`` (below the partition's clock pin), ``rst_dec_n``,          M5
        ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
======  =====================================================================  ======

The obstructions cover the whole outline on M1 to M7, so the chip routes
nothing over the block below M8. On M8 and M9 the block's power mesh is
given as obstruction shape by shape, except where it forms a supply pin.
The supply pins are the mesh straps of each net under each bump pad, on M8
and M9 (section Power).

Port timing
-----------

The budgets are the specification's, at SS with 5% on-chip variation, and
apply in functional mode. Each is an external delay counted from the
clock's mean arrival at the block's registers, not from the clock pin. The
chip therefore balances its clock tree to the block's insertion (section
Clocks), and the budgets then hold as written.

======================================  =======  ===================  ================================
ports                                   clock    external delay       note
======================================  =======  ===================  ================================
``llr_valid``, ``llr_last``,            clk_dec  460 ps in, 460 ps
``llr_data``, ``llr_ready``                      out
``dec_ready``, ``dec_valid``,           clk_dec  400 ps in, 400 ps
``dec_last``, ``dec_crc_ok``,                    out
``dec_data``
AHB-Lite, ``irq``, ``pwr_sleep_req``,   hclk     1.2 ns in and out    ``hburst``, ``hprot`` and
``pwr_sleep_ack``                                                     ``htrans[0]`` are not read
``scan_in``, ``scan_out``               clk_dec  400 ps in and out    [11] on hclk
``rst_dec_n``, ``hresetn``              none     1.0 ns maximum       asynchronous, synchronised
                                                 delay                inside
======================================  =======  ===================  ================================

Minimum external delays are 0. In shift mode every port has 2 ns on a
10 ns clock. Outputs are given 5 fF of load. Every input is sampled by a
flip-flop and every output comes from one, apart from the few that
*pdec interface*, section Ports, names.

The timing models were written from the functional constraints without
their driving cell, so that no arc carries the input driver. Each holds
setup and hold at every synchronous input, clock-to-output at every output
(in two groups, the late times and the early times, the latter marked by an
``sdf_cond``), the clock tree's insertion delay as clock tree path arcs,
the minimum pulse width and the minimum period of both clocks, and the pin
capacitances and limits. The resets carry setup arcs only. The constraints
bound them by the maximum delay above instead, so we leave them out of the
comparison below.

The models' delays carry no on-chip variation. The chip's own derate applies
to them as to any cell, and with the specification's 5% they give the
block's derated timing. The setup and hold checks already hold the derated
paths inside the block. We compared every arc of the slow model with
OpenSTA's timing of the routed netlist and SPEF (last section): no arc is
optimistic by more than 0.2 ps, and most are pessimistic by less than 1 ps.
Some are pessimistic by more, up to 15.7 ps on the early clock-to-output of
``hrdata[23]`` and 15.5 ps on a hold. We have not traced why.

Clocks
------

``clk_dec`` runs at 983.04 MHz (1.01725 ns) and ``hclk`` at 400 MHz. They are
asynchronous to each other, and every crossing inside the block ends in a
two-stage synchroniser or in held data that such a synchroniser qualifies.
The chip needs no timing between them. In shift mode both run at 100 MHz.

The modem balances the block's ``clk_dec`` against its neighbours. The
figure that counts at the ports is the clock's arrival at the registers
that take the inputs and drive the outputs, which we measure on the routed
netlist from the clock pin, at SS with the late derate. The spread of those
arrivals is the skew that the chip sees between ports. The same holds for
``hclk`` at the AHB-Lite ports. The models' clock tree path arcs give nearly
the same range. The specification's limit of 350 ps insertion and
80 ps skew applies over every clk_dec register of both levels, which the
flat clock check measures (last section).

``clk_dec`` enters mid-south right below the partition's clock pin. The
partition's own tree starts there, and the top's registers are balanced to
its mean arrival.

Resets
------

Both resets are active low, asynchronous at the pin and synchronised inside,
each by its own clock. Every flip-flop with a reset then takes it synchronously.

- At power-up both pins must be low together for at least 16 ``hclk``
  cycles with both clocks running.
- A ``rst_dec_n`` low pulse must last at least two ``clk_dec`` cycles,
  because the core follows the pin directly while the rest of the clk_dec
  logic follows it through the synchroniser. The internal reset then lasts
  at least 10 cycles.
- ``clk_dec`` must run when ``rst_dec_n`` is released, or the command
  channel waits for it.

A reset of one domain alone is allowed at any time. ``rst_dec_n`` alone
drops the running decode, the load commands, the slot bookkeeping and the
frames not yet sent, keeps the contents of the channel, schedule and
bit-type memories, and puts the core to sleep and wakes it again when
``pwr_sleep_req`` is low. ``hresetn`` alone resets the bus registers and
interrupt state and leaves decodes, streams, holds and the power sequence
running. No port accepts a transfer while the logic behind it is in reset.
*pdec interface*, section Clocks and resets, gives the cycle counts and the
full effect of each reset.

Power
-----

======== ======= ================================== ===============================================
rail     nominal domain                             supplies
======== ======= ================================== ===============================================
VDD      0.7 V   PD_TOP, always on                  the top's cells, the five top SRAMs, the clamps
VDD_DEC  0.7 V   PD_CORE (``u_core``), switched by  the partition's cells and its six macros
                 the modem
VSS      0 V     both                               common ground
======== ======= ================================== ===============================================

The block has no power switch. The modem's power controller switches
VDD_DEC outside it. Timing takes both rails at 0.63 V at SS, 0.7 V at TT
and 0.77 V at FF. The UPF (``pdec.upf``) names both domains, the
supply states of VDD_DEC, and an isolation strategy on every PD_CORE output
that matches the clamps in the RTL.

Bumps. Each rail has its own bumps at a 50 um pitch over its region. The
pads are 16 um, in columns from x = 22.5 um, with VDD and VDD_DEC in rows
from y = 35 um and VSS in rows from y = 10 um, so a VSS row lies halfway
between two supply rows. A supply pad whose centre lies over the partition
carries VDD_DEC, any other carries VDD, and no pad is centred within 8 um
of the die's edge. The abstract's supply pins lie under these pads, on the
M9 and M8 straps of the pad's net, so the chip's bump and the block's pin
coincide. The top's IR analysis feeds the mesh at the same places, and its
drop figures hold only with bumps there. The pattern, its pitch and the
count of each rail's bumps are in the last section.

Sleep and wake. ``pwr_sleep_req`` and ``pwr_sleep_ack`` are on hclk and form
a four-phase handshake with the power controller.

1. The controller raises ``pwr_sleep_req``.
2. The block launches no new decode. The core makes the last decision of a
   running decode. The loader and the output stream go on.
3. The sequencer sets the clamps, asserts the core reset one ``clk_dec``
   cycle later and stops the core clock two cycles after that.
4. One ``clk_dec`` cycle later the sequencer sets its acknowledge, and
   ``pwr_sleep_ack`` rises 1 to 2 ``hclk`` cycles after that. Only then may
   VDD_DEC be removed.
5. To wake, the controller restores VDD_DEC and then drops
   ``pwr_sleep_req``.
6. The core clock starts with the core reset held for 6 ``clk_dec`` cycles.
   One cycle after the reset ends the clamps open, and one cycle later the
   block is awake.
7. The acknowledge is cleared as the block becomes awake, and
   ``pwr_sleep_ack`` falls 1 to 2 ``hclk`` cycles later.

The request's level counts, not its edge. While asleep the acknowledge stays
high until a whole wake has run, whatever either reset does alone. A
``rst_dec_n`` during a wake sends the sequencer back to asleep with the
acknowledge still high, and the wake runs again from its start. The one
exception is a reset of both domains together, which is a power-up: the
acknowledge then takes the request, and the controller must treat it as a
new start of the handshake. A reset in the last cycles of a wake, once the
sequencer has cleared the acknowledge, resets a block that is already
awake. *pdec specification*, section Power domains, and *pdec interface*,
section Power handshake, give the rules in full.

Clamps. Every output of the partition passes an AND2 clamp on the VDD side
before it reaches any top logic, so it reads 0 while VDD_DEC is off. The
clamp enable is the sequencer's isolation register (clk_dec, on VDD) AND NOT
``test_mode``, so the clamps are transparent in test. No cell is merged
with a clamp and no buffer stands between a partition output and its clamp,
which the project's isolation check holds on the routed top. While VDD_DEC
is off, the clamps hold every partition output at 0, the loader, the output
stream and the windows keep working, and the channel, schedule and bit-type
memories keep their contents. The core's own memories are lost, and every
decode starts again from the channel LLRs.

Test
----

Scan is mux-D with the kit's scan flops, which have an inverting output.
Every chain stays within one clock and one rail.

============  =========  ========================  ======================================
chain         clock      rail                      flops
============  =========  ========================  ======================================
0 to 7        clk_dec    VDD_DEC (the partition)   last section
8 to 10       clk_dec    VDD                       last section
11            hclk       VDD                       last section
============  =========  ========================  ======================================

- ``scan_en`` = 1 selects the scan inputs of every flop. It is 0 in
  functional mode.
- ``test_mode`` = 1 opens every clock gate, makes the clamps transparent and
  releases the core reset from the power sequencer, so the partition's
  chains reach ``scan_out[7:0]`` through the clamps. It is 0 in functional
  mode. VDD_DEC must be on in test.
- Shift runs at 100 MHz on both clocks, each chain on its own clock.
  ``scan_in`` and ``scan_out`` have 2 ns budgets in shift mode.
- A chain of odd length gives its data inverted at ``scan_out``, because
  each flop inverts. The scan check's record (*Project checks*, scan shift)
  gives each chain's length and polarity.

Spare cells
-----------

Both levels hold sets of spare cells for a fix in the metal layers alone
(*pdec specification*, section Spare cells). A set has inverters, NAND2,
NOR2, AOI22, OAI22 and AO22 gates, one SDFHx1 scan flop and, in the
partition, a buffer. The partition's sets are on VDD_DEC and the top's on
VDD, so a fix uses a set of the rail of the logic it mends. Every input of a
set, clock and scan pins included, is tied low by the set's own TIELO, and
every output is open. The cells are named ``spare_<set>_<kind><n>``, so the
routed netlist and DEF give each one's place, and the layout pictures show
them in orange. No spare flop is on a scan chain. A fix that uses one keeps
its ``SE`` tied low and takes its clock from a nearby leaf of the tree of
the same clock. The counts are in the last section.

Firmware
--------

Firmware configures the block over AHB-Lite. *pdec interface*, section
Firmware sequences, gives the exact steps. In outline:

- Load. Each codeword on the LLR stream is announced by a write to
  ``LOAD`` (length, kind, slot). The block holds ``llr_ready`` low until it
  holds the command, and keeps at most two commands queued. A command leaves
  the queue one cycle after its codeword's last beat.
- Start. Firmware writes the node schedule and the bit-type map through the
  ``SCHED`` and ``BTYPE`` windows, then ``DEC_CFG`` and ``START``. The
  decode starts once its codeword is in and a half of the decoded-bit
  buffer is free. ``DONE`` and ``irq`` mark its end, and the frame leaves on
  the decoded stream with its CRC status.
- HARQ hold. A first transmission that fails its CRC holds its slot and its
  LLRs (``HOLD``). The controller may then put the core to sleep. Firmware
  writes the maps of the extended code while VDD_DEC is off, announces the
  retransmission once with a load of kind 2, and after the wake starts the
  extended decode with ``HARQ`` = 1. ``RELEASE`` gives up a hold whose
  retransmission never comes.

The maps are written one word at a time through the command channel, which
crosses to clk_dec and back for every word. A full reload of the schedule
and bit-type maps, 512 words, therefore takes about 9.4 us at 400 MHz, which
fits in the time VDD_DEC is off between a transmission and its
retransmission. The window must not be written while a decode is pending or
running, and firmware polls ``STATUS`` until ``BUSY`` is 0 first.

Estimates
---------

The kit's SRAM views have one typical corner only. Timing at SS and FF
uses that view, derated by 10% each way, and the models at all three
corners take it too. Every figure that involves an SRAM is therefore an
estimate: the timing of any path that starts or ends at an SRAM, the IR
drop and power figures, whose macro power comes from the same views, and
the timing models' arcs wherever an SRAM lies on their path. The worst setup
and hold paths of both levels in the last section run between registers
and ports, and the clock figures are taken at registers, so these do not
rest on the SRAM views.

Figures and their runs
----------------------

Run 66 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``a2c7734``, which gave SIGNOFF PASS with the release bars on the partition
and on the top and passed every project check. The views run is ``make
views`` on its layouts, in the same clone, after it. The reload run is
``make reload-rate`` at the content of ``5b7fd44``, whose hclk command path
is the release's.

==========================================  ====================================================  =================
figure                                      value                                                 run
==========================================  ====================================================  =================
die (abstract size)                         235.98 x 169.02 um                                    views run
core                                        233.82 x 166.86 um from (1.08, 1.08)                  run 66
partition (``u_core``)                      from (46.08, 8.256) to (206.244, 150.816) um          run 66
signal pins                                 261                                                   views run
west pins (from the south-west corner)      67, y = 35.3 to 107.3 um                              views run
east pins                                   68, y = 57.1 to 131.1 um                              views run
north pins                                  98, x = 56.1 to 203.2 um                              views run
south pins                                  28, x = 96.7 to 149.7 um, ``clk_dec`` at 126.16 um    views run
bumps                                       VDD 6, VDD_DEC 9, VSS 20                              run 66
supply pin shapes on M8 and M9              VDD 30, VDD_DEC 54, VSS 63                            views run
worst setup at SS, top and partition        +53.9 ps and +45.2 ps (sign-off the same)              views run
worst hold at SS, top and partition         +43.8 ps and +39.7 ps (sign-off +43.7 and +39.7)      views run
slow model against the netlist              988 arcs, at most 0.1 ps optimistic, median +0.2 to   views run
                                            +0.4 ps pessimistic, at most 28.8 ps pessimistic
clk_dec at the port registers               202.0 to 219.2 ps late (mean 210.0), 174.4 ps         views run
                                            earliest, over 764 registers
clk_dec skew at the port registers          17.2 ps (late arrivals)                               views run
hclk at the port registers                  50.7 to 57.2 ps late, skew 6.5 ps, 83 registers       views run
clk_dec at the partition's clock pin        56.8 ps late, 49.0 ps early                           views run
model clock tree path, clk_dec              182.2 to 220.1 ps (SS), 141.9 to 166.8 (TT),          views run
                                            118.6 to 138.4 (FF); least of each table
model clock tree path, hclk                 44.6 to 55.2 ps (SS); least of each table             views run
model minimum period at SS                  clk_dec 966.3 ps, hclk 960.5 ps                       views run
clk_dec insertion and skew, both levels     243.7 ps and 27.7 ps over 11,258 registers            flat clock check,
                                                                                                  run 66
static IR drop over the decode window       VDD 0.98%, VDD_DEC 0.46% + 1.63%, VSS 0.50% + 1.71%   run 66
clamps on partition outputs                 172 of 172                                            isolation check,
                                                                                                  run 66
scan chains 0 to 7                          1,099 to 1,100 flops                                  scan check, run 66
scan chains 8 to 10, 11                     820, 820, 821 and 348 flops                           scan check, run 66
spare cells                                 47 sets, 470 cells in the partition; 33 sets, 231     spare check,
                                            cells at the top, ties aside; none used               run 66
window writes                               7.37 ``hclk`` cycles a word, 512 words in 9.4 us      reload run
==========================================  ====================================================  =================

The flat clock, IR, isolation and scan figures are recorded in *Flat
timing, clock insertion and IR drop across both levels* and *Project
checks*.
