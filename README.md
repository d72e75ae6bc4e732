# tarantella-pdec

A fast successive-cancellation polar decoder with incremental-redundancy HARQ for a baseband
modem, in ASAP7 at 983.04 MHz. It takes 8-bit channel LLRs on a 64-bit stream, decodes codes of
64 to 2,048 bits with special nodes (rate-0, rate-1, REP, REP-2, SPC, SPC-2, RPC, PCR) that fold
the known parity-check-frozen pattern into their decisions, and sends the decoded bits out with
their CRC-24 status. A failed codeword's LLRs are held until its retransmission extends the code
to twice its length. The decoding core is a hardened partition (`pdec_core`) on its own switched
rail VDD_DEC; the top (`pdec`) stays on VDD and holds the streams, the channel store, the
configuration memories, the output buffer, the AHB-Lite slave and the power sequencer.

![placed top level](doc/img/pdec_placed.png)

The 32-lane block is release 1.3 (tag `release-1.3`, `runs/release-1.3.rst`). Both levels were laid out
anew from its RTL. Its layouts are those of run 66, one `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of `a2c7734`, which built the partition and the top from the commit to GDS, ran the sign-off whole
with the release bars on `pdec_core` and on `pdec`, and then every project check. **Both levels gave SIGNOFF
PASS with the release bars, and all 23 steps passed**: partition setup +45.2 ps, hold +15.9 ps; top setup
+53.9 ps, hold +15.5 ps; flat +18.3 / +15.9 ps; IR over the decode window VDD 0.98%,
VDD_DEC 0.46% + 1.63% = 2.09%, VSS 0.50% + 1.71% = 2.20% against 2.4%; flat clock
243.7 ps insertion, 27.7 ps skew. The figures recorded in `runs/signoff.csv` are run 65's, on the same
partition and on a top that differed only in 18 gates' threshold flavour; run 66's record check held them within 2%.

Four releases stand in the history, each buildable from its tag: release 1.0 (`release-1.0`, `699dbe3`,
`runs/release-1.0.rst`), release 1.1 (`release-1.1`, `0c2a397`, `runs/release-1.1.rst`), release 1.2
(`release-1.2`, `16f47a4`, `runs/release-1.2.rst`), a metal-only ECO of release 1.1's top, and release 1.3.
Release 1.3 changes, from release 1.2:

- **The load-queue change is in the RTL.** Release 1.2's patch is applied to the sources, and both levels are
  placed and routed with it, so no spare cell is used. The ECO's scripts, patch and sign-off configuration
  stay in `eco/` and `tools/eco/`, outside the build and CI; they run from tag `release-1.2` (`16f47a4`).
- **Commands cut by `hresetn`.** A command or window write takes `hwdata` in the first cycle of its data phase
  and enters the command channel only while the internal hclk reset is high, so no value driven while
  `hresetn` is low reaches the channel. A command's data phase is 4 `hclk` cycles with a free channel, where it
  was 2 (*pdec interface*, sections Clocks and resets and Command channel).
- **Window reads cut by `rst_dec_n`** get OKAY with their own word if clk_dec carried them out, and ERROR
  otherwise; the acknowledge carries whether it holds data.
- **RATE0 nodes over type-2 positions** load the copy store; three such copied bits hung the decode.
- **`llr_ready`** is gated by the internal clk_dec reset, so no beat is taken at the edge at which the loader
  resets.
- **Power and IR drop over the decode window.** Both levels' `[power]` tables name the workload's window of
  back-to-back decodes (`power_from_ns` to `power_to_ns`, 4,387 to 22,687 ns).
- **Flow.** Logic that a late legalisation shifts into the hold-buffer band in front of a macro's pins is
  legalised out again, and the gates on the worst routed paths from the partition's `chan_rd` and `chan_half`
  take their LVT twins at the final stage, since the partition's timing view hides those outputs' budgets from
  the top's repair (`runs/release-1.3.rst`, runs 64 and 65).
- Each of the four defects has a bench test that fails on release 1.2's RTL and passes on release 1.3's
  (`runs/release-1.3.rst`, review rows D1 to D4). The documents were corrected where they misstated the ports
  (STALE after `hresetn`, the output stream's rate, the sleep acknowledge's delay, the stale time) and give the
  rules that were missing.

Release 1.2 had, over release 1.1, the load queue freeing its entry at the last beat, as a metal-only ECO on
11 spare cells (`runs/eco.rst`). Release 1.1 had, over release 1.0: port budgets derived from the routed and
the placed top, spare cells at both levels, two M8 straps a net every 12.5 um at the top, tests and a proof
for surviving mutants, and the outline among the top's goals (`runs/release-1.1.rst`).

## Targets and results

Figures from run 66 (`runs/release-1.3.rst`); `runs/signoff.csv` holds run 65's record, which run 66 matched.
Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 10% on the typical-only SRAM views, so every figure
that involves an SRAM, power and IR drop among them, is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Decode of a rate-1/2 N = 2,048 frame | at most 1,200 cycles (32 lanes) | 1,097 cycles (cycle model 1,096) | bench `+test=workload` |
| clk_dec 983.04 MHz, setup | met at SS | partition +45.2 ps, top +53.9 ps, flat +18.3 ps | sign-off `slack`, `make flat-timing` |
| Hold | met at SS and FF | partition +15.9 ps, top +15.5 ps, flat +15.9 ps (FF) | sign-off `slack`, `make flat-timing` |
| Equivalence | routed top equal to the RTL | proved (1,137 of 1,137 points, 5 s); sign-off's `equiv` and `rtl` pass at both levels | `make equiv-top`, sign-off |
| Partition port budgets | derived from the top with 40 ps late and 20 ps early (specification, Port budgets) | no miss in either mode at the routed top or at the placed top; closest 18.5 ps early on `btype_data` and 19.4 ps late on `busy` (routed top) | `make check-budgets-top`, `check-budgets-routed` |
| clk_dec insertion / skew | 350 ps / 80 ps over both levels | 243.7 ps / 27.7 ps over 11,258 registers | `make flat-clock` |
| Utilization, outline | 52%, 1.4:1 | 52.6% flat on the routed top of a 233.82 x 166.86 um core, held by sign-off goals | `scripts/check_floorplan.py`, sign-off `goals` |
| SLVT share | at most 25% of cells | 6.62% partition, 1.09% top, 5.04% over both levels | `make check-slvt` |
| Static IR drop | 3% per rail at 1.25x (2.4% summed at 1.0x), at the power of back-to-back decodes | over the decode window: VDD 0.98%; VDD_DEC 0.46% + 1.63% = 2.09%; VSS 0.50% + 1.71% = 2.20% | sign-off `ir`, `make ir-sum` |
| Power | estimate | partition 41.4 mW, top with the partition 60.8 mW over the decode window | sign-off `power` |
| DRC, LVS | clean | pass at both levels (the flow's deck on drawn windows; LVS traces metal to pins) | sign-off `drc`, `lvs` |
| Cells | about 48,000 (estimate) | 42,135 partition + 13,520 top after synthesis; 47,645 + 19,155 placed | sign-off `size` |
| Spare cells | about 1% a level, within 20 um | 470 cells in 47 sets (1.0%) in the partition and 231 in 33 (1.2%) at the top, ties aside; every row within 16.8 and 18.3 um of a set; none used | `make check-spares-core`, `check-spares-top` |
| Testbench | self-checking, at most 12 runs | 12 of 12 pass, the four tests of release 1.3's defects among them, in Verilator and in the four-state simulator | sign-off `bench`, `make bench-sim` |
| Gate-level simulation | every run, 4 starts | pass at both levels (20 and 24 runs) | sign-off `gatesim` |
| Coverage | 90% of lines and branches | 99.63% / 99.42% partition, 99.29% / 99.42% top; in CI | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28/30 and 18/20 (partition), 28/30 and 18/20 (top) | sign-off `mutants` |
| Power intent | clamps on every core output | 172 of 172 clamps kept, enabled from the isolation register and `test_mode` | `make check-isolation` |
| Power-off run | outputs known, retransmission bit-exact | pass on RTL, mixed, synthesized and routed netlists of release 1.3 | `make check-poweroff` |
| Scan | every chain shifts | 8 chains of 1,099 to 1,100 through the partition, top chains of 820, 820, 821 and 348; 4,624 shifts | `make check-scan` |
| CI | about 20 minutes | 7 of 7 parts pass in 14.4 minutes on a clean clone of `614c753` (the release with the bench's `reset_ahb` trials after `hresetn` with the channel idle) with an empty HOME, the machine otherwise quiet | `.ci/run` |

## What is open

- The thinnest margins: flat hold +15.9 ps at FF; of the port budgets, 18.5 ps early on `btype_data` and
  19.4 ps late on `busy` at the routed top.
  The partition's timing view gives its outputs their own arrivals, well ahead of their budgets, so the top's
  repair does not see the budgets: the flow gives the worst paths from `chan_rd` and `chan_half` LVT gates by
  rule, and the other ports' budgets are only checked, at placement and after routing. The budgets were derived
  from run 56's top and not again since.
- The DRC deck runs on a draw of each die's 10 um windows. On release 1.3's layouts five draws of the
  partition covered 136 of its 255 windows, and four of the top 141 of its 408 (`runs/release-1.3.rst`).
  Every draw was clean. Release 1.1's layouts had 154 of the partition's 255 windows and 177 of the top's
  408 drawn (`runs/release-1.1.rst`). No draw covers the whole die.
- The flow's routed repair picks the nets to mend by its own extraction, which gave one net of the top's first
  development layout 255 ps of slew where sign-off's extraction gave 351 ps against 320 (`runs/release-1.3.rst`,
  run 63). The released layouts have no pin over the limit, but a later layout can meet the same gap.
- Mutants: `leaf_after` stuck at 0 in the issue unit survives. No schedule that we know of reaches the
  state it changes; the argument is in `runs/mutants.rst`, and its proof (`make prove-mutants
  PROOF_TASKS=walk`) is undecided. The sign-off's draws still count the core clock enable and the copy
  store's queue term as survivors: the first is caught by the power-off run, a check that the sign-off
  bench cannot hold, and the second is proved to change nothing by `make prove-mutants`, which the
  sign-off's own proof did not decide.
- The new tests of release 1.3 leave cases out (each listed in `runs/release-1.3.rst`): which answer each
  offset of a window read cut by `rst_dec_n` must get, HARQ decodes with rate-0 nodes over copied bits,
  `dec_valid` across `rst_dec_n`, and offsets within a clock cycle. Two statements of the documents rest on
  reading the RTL only.
- Reset pulses: `rst_dec_n` and `hresetn` must each stay low for at least two cycles of their clock
  (interface notes, clocks and resets).
- A reset of both domains together in the middle of a wake counts as a power-up, so `pwr_sleep_ack` can then
  fall while the clamps are set; a reset of either domain alone keeps it high until a whole wake has run.
  A `rst_dec_n` that reaches the sequencer in the last cycles of a wake resets a block that is already awake.
- Window writes to the schedule and bit-type memories take 7.36 hclk cycles a word, so a full HARQ reload
  of 512 words takes 9.4 us (measured by `make reload-rate`).
- Firmware still cannot see the end of the row writes: `LOAD_ACTIVE` can fall before a codeword's last row
  is in the channel memory, and only `SLOT_LOADED` says that it is complete. The loader's held slot and
  kept flag have no reset (no port sees it; the loader reloads them while idle).
- CI's lanes ask for up to 20 threads for a few seconds at a time (the sign-off command's own compiles and
  the equivalence tool's helpers); under heavy load from other jobs CI takes as long as its share of the
  machine allows.
- The channel macros are read twice for each root row, once for each half, which costs macro power but no
  cycles.
- The layout tool reads the UPF, but not its power-state expressions, and knows no isolation cell in the
  kit; the clamps are judged by the project's isolation check instead.
- Sign-off's `ir` check at the top takes the partition's power from the partition's own run beside it.
  A run of the top without a current partition run beside it was seen to count the partition at 0 W and
  still pass; `make ir-sum`, which sums both levels' drops from their own reports, does not. `make signoff`
  always runs the partition first.
- Uncovered code: three issue-unit branches that cannot be reached and one output-buffer branch that cannot
  be reached, each with its reason in `runs/freeze.rst`; the DEC_CYCLES saturation cannot be seen at the
  ports. Surviving mutants and their reasons are in `runs/mutants.rst`.

## Using it

`make test` is the test command. It runs the model's self-checks, the unit benches of the special-node
unit, the core and the top, the top-level bench in the four-state simulator, the sign-off bench with line and
branch coverage at both levels and mutants at the top, and the partition's flow through placement with its
equivalence proof, early sign-off and floorplan checks. The parts run side by side in three lanes; each part's
log and status go to `build/ci/`, and `build/ci/summary.txt` ends with the count of parts passed and failed.
`.ci/run` installs what it needs and calls it. `make model` runs the protocol models (outside CI, about 3
minutes), and `make prove-mutants` the proof behind one surviving mutant (under a minute).

`make signoff` builds the layouts and signs them off (about an hour and a half on 8 threads). It empties the layout folders, rebuilds the
partition with its views and then the top from the checked-out commit to GDS (a few minutes each), runs the
sign-off whole on `pdec_core` and then on `pdec`, and then every project check on the routed top (flat
timing, clock insertion and skew, summed IR drop, bump points, port budgets at the placed and the routed top,
floorplan, spare cells, SLVT share, scan shift, four-state start-up, isolation, the power-off run on the
routed netlist, and the equivalence tool's proof of the routed top against the RTL). Every step runs even after a
failure, and the target fails if any step fails. It ends with a line a step, giving the verdict and main
figure, also written to `build/signoff/summary.txt`. `make signoff-checks` runs the project checks alone on
the layouts already built. The top's `levels` check needs a whole run of the partition on the partition's
current GDS, so the partition's run always comes first.

`make signoff SIGNOFF_FLAGS=--release` applies the release bars to both levels' runs; a release compares its
figures with `runs/signoff.csv` and records nothing, so a plain `make signoff` writes the record first.

`make views`, after a sign-off, builds the hand-off views under `build/views/` and reads each back (the
results go to `build/views/readback.txt`): for the top `pdec` and the partition, the merged GDS, the routed
netlist with and without physical cells, SPEF at SS and FF, SDC of the `func` and `shift` modes, the UPF, a
LEF abstract (signal pins with their layers, obstructions on M1 to M7, supply pins on M8 and M9 under the
bumps) and Liberty models at SS, TT and FF, each written in a session of its own. `doc/integration.rst`
describes them for the chip team. None of them is committed.

The `-case` target of each check (for example `make check-scan-case`) shows it failing on a broken input,
and `make excerpts pictures` refreshes the report excerpts in `runs/` and the
layout pictures from the new runs.

The project needs the machine's `signoff` command (the sign-off), the four team tools for synthesis,
layout, simulation and equivalence (versions and the step each runs are in `tools/README.rst`),
Verilator, Icarus Verilog, Yosys, SymbiYosys, OpenROAD, KLayout, rumur and Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/`, `rtl/core/`, `rtl/lib/` | top units, core units, wrappers of macros, clock gate, clamps and synchronisers |
| `sim/models/` | simulation models of the four SRAM types |
| `upf/` | power intent |
| `model/` | reference model, firmware image builder, cycle model, Murphi protocol models |
| `tb/`, `tests/` | top-level testbench, unit benches, generated test cases |
| `constraints/`, `flow/`, `scripts/` | SDC by mode and level, layout stages, own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and limits |
| `doc/` | specification, interface, decoding, core pipeline, protocol models, design review |
| `runs/` | run table and records |
| `tools/` | everything that names the team tools |
