Clock tree and routing of both levels
=====================================

We took the partition and then the top from detailed placement through the clock tree, timing repair,
global and detailed routing, fill and GDS, one stage script and one database each
(``make final-core gds-core views-core``, then the same for the top). Repair loads the slow (SS, 0.63 V,
100 C) and fast corner together. The last stage extracts the routed wires with the kit's rules, and both
corners read those parasitics. Figures that rest on the SRAMs' typical-only views are estimates.

Flow
----

- Detailed placement now puts a buffer on every port and repairs the scan enable's tree with its case
  analysis lifted, so that its slews count (see the sign-off misses below).
- The tree is built as in the trial: SLVT buffers, clock wires estimated on M5, skew bounded at 50 ps.
  The SRAM clock pins leave the clock while it is built and then hang on the register tree. Each pin
  gets a buffer of its own, started 5 um out from the pin so that it is legalised in open rows.
- The SDC is read again once the tree stands (``set ::clock_tree_built 1``), so that port budgets count
  from the registers' mean clock arrival.
- After an electrical repair with a fifth of each slew limit in hand, setup and hold are repaired at both
  corners together, hold with 16 ps in hand. The SRAM pin bands left by placement take the hold buffers.
- Global routing uses M2 to M7 for signals above the cells' M1 pins and M5 to M7 for clocks, and keeps a
  quarter of each layer for detailed routing. A route with overflow stops the stage.
- The kit has no antenna rules and no diode cell, so the antenna check after detailed routing must find
  nothing, and it found nothing.
- Fill uses filler cells of all three threshold flavours, since each has its own implant. Decap cells
  are left out among routed wires.
- KLayout streams each final DEF with the kit's cell GDS and, at the top, the partition's GDS. The kit
  ships no GDS for the fakeram and fakeregfile macros (none is installed on this machine), so their cells
  stay empty (``GDS_ALLOW_EMPTY``).
- The partition's views (abstract, and a timing model a corner, each corner in a session of its own,
  from its SDC less ``set_driving_cell``) come from the final database and its extracted parasitics.

Results
-------

=========================  ================================  ================================
Stage                      ``pdec_core``                     ``pdec``
=========================  ================================  ================================
placed, ideal clock, SS    +12.0 / 0 / +42.1 ps              +75.6 / 0 / +41.6 ps
tree, SS                   -10.7 / -13.7 / +2.3 ps           +30.4 / 0 / +26.2 ps
repair, SS and FF          +28.0 / 0 / +16.0 ps              +64.3 / 0 / +16.1 ps
global route, SS and FF    +10.7 / 0 / +7.7 ps               +67.7 / 0 / +9.0 ps
extracted, SS and FF       +27.4 / 0 / +11.5 ps              +77.3 / 0 / +1.5 ps
overflow                   0 (44 edges into the reserve)     0 (1 edge into the reserve)
router violations          0                                 0
area with macros           14,199 um2 (61%)                  30,404 um2 with the partition
final cells                51,575 (6.8% SLVT)                16,850 (0.7% SLVT)
=========================  ================================  ================================

Each entry gives setup WNS, setup TNS and hold WNS. The partition's tree has 373 buffers; its 9,083
registers arrive from 183.3 to 191.3 ps and its SRAM pins from 195.5 to 202.5 ps (19.2 ps of skew, late
arrivals at SS with the late derate). Repair added 578 hold buffers at the partition and 224 at the top.
The partition's routed wires are 514,276 um with 591,440 vias, the top's 133,951 um with 154,436.

At the top the tree balances its clk_dec registers to the partition's own tree, which the timing view
gives: they arrive from 271.0 to 286.9 ps and its SRAMs up to 303.2 ps. The partition's clock pin sees
the clock at 98.6 ps, so its registers arrive at about 282 to 290 ps. The latest arrival, 303 ps, is
within the 350 ps limit. The top's figures are those of its rebuild for the sign-off fixes below; its
first routed database gave +68.3 / 0 / +12.3 ps once extracted.

Global route of the partition
-----------------------------

No gcell edge of the partition ran out of tracks, but 11 to 44 edges, depending on the run, ended one
track into the quarter of capacity kept for detailed routing, each with free tracks. The congestion
report puts them at the mouth of the 46.8 um gap between the west macros, where the channel requests and
the M4 part of the channel bus enter (the tightest gcells, 102 to 104% of what detailed routing can
fill), and at the pin edges of the register files and the north-west macro. We judged this routable and
went on; detailed routing ended with no violation in every run, and the extracted setup slack came out
15 to 35 ps better than at global route.

Failures on the way
-------------------

- The first detailed route of the partition stopped at once (DRT-0073): none of the 2,500 macro pins had
  an access point. The floorplan had snapped each macro onto the rows (0.27 um), and the macros' M4
  pins then lay half a track (24 nm) off the 48 nm track grid. The floorplan now moves each macro, after
  placing it, by the smallest step that puts all its signal pins on tracks of their layers, found from
  the pins and track grids by query. At the top the same step puts the partition's M4, M5 and M6 pins on
  the top's tracks.
- The first fill stopped for want of SLVT fillers; the fill list now holds all three flavours.
- The first routed partition missed hold at the fast corner by 5.3 ps with 8 ps in hand at repair, and
  by 6.8 ps with 16 ps, both times at ``scan_in[0]`` straight into the SI pin of its chain's first flop,
  against a minimum input delay of 0. The top delivers ``scan_in`` no earlier than 48 ps after the mean
  clock arrival, so the partition's minimum is now 20 ps in both modes.
- The top's clock-tree stage stopped at its constraint check: ``hburst``, ``hprot`` and ``htrans[0]``,
  which the slave ignores and which drive nothing, became unconstrained endpoints once their input delay
  counted from a register's clock pin. They now take their delay from the clock itself, in both modes.

Sign-off of the partition
-------------------------

One whole run of ``signoff run signoff/pdec_core.toml`` (24 minutes at ``-j 8``) on the first routed
partition passed lock, design, placement, size, grid, equivalence, parasitics, corners, LVS, crossings,
RTL, bench, macros, coverage, routing, power, DRC, exceptions, clocks, constrained and SDC. It failed:

=============  =====================================================  ===================================
Check          Figure                                                 Cause and fix
=============  =====================================================  ===================================
structure      13 unread inputs                                       ``sched_data[31:20]`` (zero by the
                                                                      schedule format) and ``test_mode``
                                                                      (its gates stand in the top):
                                                                      listed under ``[[allow]]``
electrical     17 SE pins at 385 ps (limit 320); 576 inputs with no   scan enable repaired with its case
               buffer                                                 analysis lifted; ``buffer_ports``
slack          hold in shift -7.6 ps (FF), ``scan_in[0]``             minimum of 20 ps in shift too
ir             VDD_DEC 1.01%, VSS 0.89% (limit 0.6%), at the          register-file grid, core M5 straps
               register files                                         at 2.7 um, buffers out of the
                                                                      rows beside the register files
gatesim        every test fails with random start state 2 at          not physical: in the pending list
               6.6 ns, the ERROR response dropping ``hresp``
mutants        80% caught (24 of 30), at least 85%                    not physical: in the pending list
record         no row in ``runs/signoff.csv``                         no whole run with ``--record`` yet
=============  =====================================================  ===================================

Runs of the checks that changed, with ``--only`` after each fix, found the rest:

- The register files took a grid of their own, with M5 straps over them at 0.81 um. At 1.35 um the
  VDD_DEC drop at them fell from 7.05 to 4.29 mV (0.61%), and at 0.81 um to 3.55 mV (0.51%). Most of the
  rest lay in the vias from the M4 bars to M5.
- The ground drop then peaked at 0.61%, in the short rows beside the south register file, whose rails
  ran 5 um from their last via; two macro clock buffers legalised there drew most of it. The core M5
  straps now come every 2.7 um, and those buffers start 5 um out from the pin.
- ``chan_rd`` fed logic inside the partition and its port from one net, at 276 ps of slew at the top;
  buffers on outputs too took it off the list.
- The scan enable's tree still missed by 35 to 50 ps (29 pins) after the first lifted repair, because
  the lifted case analysis counts only once the parasitics are estimated again. The repair scripts now
  estimate after lifting it.

On the final layout of the results table the five changed checks pass
(``runs/excerpts/signoff_pdec_core.fix4.txt``): setup +42.1 ps and hold +13.3 ps by sign-off's own
extraction, no slew or capacitance over its limit, and static drop 0.51% on VDD_DEC (3.55 mV, at the
north register file) and 0.35% on VSS, against the partition's 0.6%.

A second whole run on the final layout (``runs/excerpts/signoff_pdec_core.final.txt``), with
``--record``, passed 25 checks and wrote the partition's row of ``runs/signoff.csv``. It fails only
mutants (80% caught, at least 85%) and gate-level simulation (every test from random start state 2,
at 6.6 ns, with the RTL passing), neither of which the layout decides. Both stand in ``signoff/pending``.

Boundary budgets
----------------

Each rerun of the top moved the top's side of some boundary paths by 30 to 90 ps, because the top's flow
sees the partition's whole path through its view, with 150 ps or more of slack, and not the budget. We
moved each budget that the top missed towards the top, where the partition's own side had over 150 ps to
spare: control inputs 240 to 280 ps, ``scan_out`` 480 to 520 ps, the channel requests 450 to 520 ps, and
``node_*`` 350 to 450 ps (placement record). After the last top placement all budgets hold.

Sign-off of the top
-------------------

The first whole run of ``signoff run signoff/pdec.toml`` (26 minutes at ``-j 6``,
``runs/excerpts/signoff_pdec.full.txt``) passed slack (setup +77.9 ps, hold +9.4 ps), DRC, LVS,
clocks, SDC, routing and coverage among 23 checks. It failed these (run 26):

=============  =====================================================  ===================================
Check          Figure                                                 Cause
=============  =====================================================  ===================================
structure      8 unread inputs                                        ``hburst``, ``hprot`` and
                                                                      ``htrans[0]``, which the slave
                                                                      ignores, were not listed
crossings      3 of 7 entries fail                                    entries written before the first
                                                                      run, not matching the netlist
electrical     5 pins over the slew limit at SS, worst 450 ps         ``test_mode`` net never repaired
               (limit 320)
gatesim        every test fails from the all-ones start               the partition's reset is high
                                                                      before the synchronised reset
                                                                      reaches the power sequencer
ir             VDD 6.11% (42.8 mV), VSS 3.01% (21.1 mV), at most      no VDD bump over the east band,
               1.8%                                                   three VSS rows only
levels         the partition's GDS judged by no run of its own        partition run not yet repeated
record         no row in ``runs/signoff.csv``                         no whole run with ``--record``
=============  =====================================================  ===================================

Unread inputs
~~~~~~~~~~~~~

An AHB-Lite slave may ignore the burst type and the protection bits, and ours tells a transfer by
``htrans[1]`` alone (IDLE and BUSY both leave it idle). The eight inputs are now listed under
``[[allow]]`` with that reason. The structure check passes with 8 listed unread inputs.

Crossings
~~~~~~~~~

- The shift-mode entry for the resets matched nothing, since sign-off does not search a mode that only
  shifts the chains. We removed it, and the reset entry says why it covers the functional mode only.
- The status acknowledge's synchroniser in clk_dec clears with the clk_dec reset, and that reset is the
  stretched release register ANDed with the synchronised pin, so the register stands between the two
  stages. The synchroniser entry now names it under ``gated_by``. We split the entry by direction, into
  hclk to clk_dec and clk_dec to hclk, each with its own end points.
- The qualified entry for the held command named ``u_cfg_mem`` as an end. Window data crosses into
  ``u_ctrl``'s command registers, and the configuration memories take it from those clk_dec registers,
  so no crossing ends in ``u_cfg_mem``. The entry now ends in ``u_ctrl`` alone.
- The new direct assertion of the partition's reset (below) is a path from the raw ``rst_dec_n`` into
  ``u_core``'s ``rst_n`` pin. It has an entry of its own ahead of the reset scheme, with the reason that the
  pin only asserts and the release waits for the sequencer's register.

All 8 entries now pass (``runs/excerpts/signoff_pdec.fix3.txt``).

Slew on the test mode
~~~~~~~~~~~~~~~~~~~~~

The five pins over the limit all sat on the ``test_mode`` net: the port itself, the partition's
``test_mode`` pin, the core clock gate's SE pin and two OR gates of the clamp and reset logic 150 um north
of the south pin. The net went from the port with no buffer (port buffers leave out inputs under case
analysis) and, being constant in both modes, was hidden from the electrical repair as the scan enable
had been. Detailed placement and the repair after the tree now lift the case analysis on both test
controls. Repair buffers the net at the port, and the worst slew in the run is now 274 ps at the clock
gate's SE pin (before 450 ps at ``_15294_/B``). The partition's ``test_mode`` drives nothing inside it,
so the change leaves its layout as it was, and we did not rebuild it.

Partition reset from the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate-level runs start the top from random or all-ones state, with the partition as RTL. Before the
synchronised decoder reset reaches the power sequencer, ``core_rst_n`` (the sequencer's reset register
OR the test mode) stands high with all-ones state, and the partition's assertions see states it can
never reach. The sequencer now also takes the raw pin, so ``core_rst_n`` is the reset register AND the pin,
OR the test mode. The partition is held in reset from the first edge while the pin is low, and its release
still comes from the register on a clk_dec edge.

- The pin's ``set_max_delay`` of 1,000 ps and its hold false path cover the new path. Sign-off times it
  with 139 ps to spare at SS against the partition's view.
- The boundary report for the port budgets leaves out paths from the raw reset pins, which switch at any
  point of the cycle. With them, ``rst_n`` read 294.4 ps at placement against its 280 ps budget; the
  synchronous path from the reset register arrives at 148.9 ps (145.3 before).
- The top's netlist changed, so we rebuilt the top from synthesis. The RTL benches and the bench checks
  pass (16 of 16), and all 24 gate-level runs pass (``runs/excerpts/signoff_pdec.gatesim2.txt``).
- The pin's assertion reaches the partition's synchronous reset without a synchroniser, so partition
  registers can go metastable in the cycle it falls; they are reset in the cycles that follow. A low
  pulse shorter than the synchroniser's two cycles could reset the partition alone. The specification
  gives no least pulse width for ``rst_dec_n``, and this stands among the open points.

Static drop
~~~~~~~~~~~

The drop map put the VDD drop in the 24 um east band beside the partition and along the south
channel, rising to 43 mV from the west. The bumps stood in columns from x = 10 um, so the east band
fell between the column at 210 um, whose pads over the partition belong to VDD_DEC, and one at 260 um,
beyond the die. Its only VDD feed was the bump at (210, 152) on one M9 strap, 115 um north of the worst
cell. The first row, at y = 2 um, fell within 8 um of the die's edge, which left VSS three rows, each
pad over a single strap.

We moved the bump array, still at 50 um pitch for each rail: columns from x = 22.5 um, so that the west
band and the east band each hold a column whose pads lie between two straps of their net, with the
supplies' rows from y = 37 um and the ground's from y = 12 um, 25 um apart along each column. The grid
is unchanged. ``signoff/pdec.toml`` gives the new ``power.sources``.

=========  =====================  =====================
Rail       before                 after
=========  =====================  =====================
VDD        6.11% (42.8 mV)        1.50% (10.5 mV)
VSS        3.01% (21.1 mV)        1.19% (8.32 mV)
=========  =====================  =====================

Both worst points are now at the north-west schedule macro (``runs/excerpts/signoff_pdec.ir2.txt``).
These runs still gave ``u_core`` no power, since no run of the partition had judged its GDS yet, so
VDD_DEC read 0% and VSS carried only the top's own 19.2 mW.

Second whole runs
~~~~~~~~~~~~~~~~~

The partition's whole run on its unchanged layout (``runs/excerpts/signoff_pdec_core.final2.txt``,
run 28, ``--record``) passed all 27 checks, gate-level simulation among them, so its pending row is
gone. The top's whole run on the rebuilt layout (``runs/excerpts/signoff_pdec.full2.txt``, run 29,
``--record``) passed 28 checks, levels and gate-level simulation among them, with setup +90.1 ps and
hold +3.9 ps (FF, ``scan_in[0]`` into the partition). It fails the static drop of VDD_DEC and VSS.

=========  ======================  =============================
Rail       top, run 29             note
=========  ======================  =============================
VDD        1.50% (10.5 mV)         passes
VDD_DEC    2.91% (20.4 mV)         at ``u_core``, over 1.8%
VSS        2.73% (19.1 mV)         at ``u_core``, over 1.8%
=========  ======================  =============================

Once the partition's run had judged its GDS, the top counts ``u_core`` with its own run's 41.7 mW
(60.9 mW in all, against 19.2 mW before). The bumps over the partition then feed about 60 mA through
a mesh that gives each net one 1.6 um strap on M8 and on M9 every 12.5 um. Widened to 3.2 um in a
trial analysis of the same database, those straps gave 2.10% on VDD_DEC and 1.87% on VSS, so width
alone does not close it. Both misses stand in ``signoff/pending``.

Third pass at the top: grid over the partition, kept clamps, routed repair
--------------------------------------------------------------------------

Grid over the partition
~~~~~~~~~~~~~~~~~~~~~~~

The top's mesh gave each of VDD_DEC and VSS one 1.6 um strap on M8 and on M9 every 12.5 um over the
partition. M8 may be no wider than 2 um, so more straps were the way: each net now has a second strap a
quarter pitch after its first, on both layers (VDD_DEC, VDD_DEC, VSS, VSS every 3.125 um), with the first
of each pair on the die's track, where the ground joins need it. ``pdngen`` dropped a second
``add_pdn_stripe`` on the same layer of a grid without a message; one stripe command with each net named
twice draws them. The bumps stay where they were and feed each strap of their net under the pad's centre
line: three for a VDD_DEC pad, two for a VSS pad over the partition where both straps reach its centre.

A trial analysis of the routed top of run 29 with only its special nets replaced by the new grid
(``--only power,ir``, the partition counted with its run's 41.71 mW) gave:

=========  ======================  ======================
Rail       run 29                  new grid
=========  ======================  ======================
VDD        1.50% (10.5 mV)         1.50% (10.5 mV)
VDD_DEC    2.91% (20.4 mV)         1.42% (9.91 mV)
VSS        2.73% (19.1 mV)         1.70% (11.9 mV)
=========  ======================  ======================

Both supply misses left ``signoff/pending``. VSS keeps the least margin (0.1 point): it returns the
partition's current and the top's, and its pads over the partition feed two straps where VDD_DEC's feed
three.

Isolation clamps
~~~~~~~~~~~~~~~~

The layout tool reads the UPF, which OpenROAD does not, and lists the supply crossings. Judged against
the routed netlist (``make check-isolation``, "Project checks"), 54 of the 171 clamps were gone: timing
repair in placement had merged them into the logic behind them. The floorplan now sets the clamps and the
partition's output nets dont_touch. Keeping the core clock gate as well made the tree builder treat it
as a sink, which moved the partition's clock pin from 99 to 268 ps and broke hold at the partition's scan
inputs by up to 46 ps, so the gate is left free. ``buffer_ports`` then skipped the eight scan outputs,
which their clamps drive, and the sign-off run of that layout (run 32) failed ``electrical`` on them;
detailed placement now buffers them after the clamp itself.

Routed repair
~~~~~~~~~~~~~

The layout with the port buffers lost 24 ps of hold from repair to extraction on ``scan_in[10]`` into
its first flop (+16.0 ps after repair, -1.2 at global route, -7.6 extracted). The top's detailed-route
stage now repairs again on its extracted routes at both corners with 10 ps of hold margin, and reroutes
what it changes on M2 to M7 (the layout tool's routed repair). It kept one round of four (3 hold buffers) and
undid three that cost 85 to 92 ps of setup on the raw reset's path into the partition.

=========================  ================================
Stage                      ``pdec``
=========================  ================================
placed, ideal clock, SS    +46.5 / 0 / +35.7 ps
tree, SS                   -75.5 / -75.5 / +12.6 ps
repair, SS and FF          +31.0 / 0 / +16.0 ps
global route, SS and FF    +29.1 / 0 / -1.2 ps
extracted, SS and FF       +33.1 / 0 / +10.8 ps
overflow                   0 (1 edge into the reserve)
router violations          0
area with macros           30,390 um2 with the partition
=========================  ================================

The tree put the top's clk_dec registers at 285.1 to 299.7 ps and its SRAMs up to 315.4 ps; the
partition's clock pin sees the clock at 101.2 ps.

Whole runs of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 32, on the layout with the clamps kept, failed ``electrical`` on the eight scan outputs and
``levels``: the flow had written the partition's GDS anew (the same DEF and views, a new file), so no run
of the partition had judged it, and the top's power and drop left the partition out. The partition's run
33 on that GDS passed every check again, as run 30 had, with the same figures. The top's run 34 on the
current layout passed every check (``runs/excerpts/signoff_pdec.full5.txt``):

=========  ======================  ======================================================
item       run 34                  note
=========  ======================  ======================================================
setup      +46.9 ps (SS)           ``u_gather.distance_3[306]`` to ``u_gather.field_4[20]``
hold       +12.3 ps (FF)           ``llr_data[37]`` to ``u_loader.entry_data[293]``
VDD        1.50% (10.5 mV)         at the schedule macro
VDD_DEC    1.42% (9.91 mV)         at ``u_core``, the partition's 41.7 mW counted
VSS        1.70% (11.9 mV)         at ``u_core``
DRC        0 judged markers        87 of the die's 432 windows, drawn by the sign-off
=========  ======================  ======================================================

Both levels therefore give SIGNOFF PASS on whole runs of the same commit's layouts. After the lengths run
of the bench gained its STREAM_ERR check (``runs/mutants.rst``), the top's run 35 and the partition's run
36 judged the unchanged layouts again at commit ``f501807`` and passed with the same figures
(``runs/excerpts/signoff_pdec.full6.txt``, ``signoff_pdec_core.txt``).

Open points
-----------

- The clock reaches the partition's pin 101 ps after the port (94 ps flat at its first buffer), against
  the 50 ps that the clock plan gives that stretch: the root buffer at the port and a buffer after the
  core clock gate take about 60 ps of it. The latest arrival is within 350 ps, but the split differs
  from the plan.
- The top's flow does not hold its side of the boundary budgets; a budget that the top's repair can see
  would stop the drift.
- Hold at FF is the thinnest margin: +12.3 ps in the top's run and +5.8 ps flat.
- VSS keeps 0.1 point of IR margin at the top (1.70% against 1.8%).
- The DRC deck runs on a sample of windows at each level (87 of 432 at the top, 51 of 255 at the
  partition); other draws (``--seed``) have not been run.
- The raw decoder reset asserts the partition's reset without a synchroniser; no least pulse width
  for ``rst_dec_n`` is specified.
