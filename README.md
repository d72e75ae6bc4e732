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

The 32-lane block is **signed off** as release 1.0 at commit `699dbe3` (`runs/release-1.0.rst`). Its
layouts are those of one `make signoff` on a clean clone of `eff0228` (run 52): both levels give **SIGNOFF
PASS** on whole sign-off runs, and every project check that it runs passes, flat timing across both levels
among them; `699dbe3` adds only the sign-off record that run wrote. The release bars (`signoff run
--release`) pass at both levels on the same layouts (run 53), and CI passes. One project check that `make
signoff` does not run, the partition's port budgets against the top's placement, misses on `chan_data`
(below). Later commits change documents, records, one make rule that no step of `make signoff` runs, and a
comment in the routed repair script. The RTL is frozen at commit `295eda5` (32 lanes, `runs/freeze.rst`);
`f26c393` since changed only the guard of one assertion, which reaches no netlist. The outline, 233.82 x
166.86 um of core, follows from the frozen RTL's routed area at 52% and is held by a sign-off goal. An
earlier declaration at `4eebd8d` left flat hold 0.5 ps short and is replaced. The 64-lane block that came
before stays in the history at commit `e173dcd`, signed off there (runs 35 and 36).

## Targets and results

Figures from run 52 (`runs/release-1.0.rst`), recorded in `runs/signoff.csv`. Timing is at SS (0.63 V,
100 C) and FF with 5% derates and 10% on the typical-only SRAM views, so every figure that involves an
SRAM, power and IR drop among them, is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Decode of a rate-1/2 N = 2,048 frame | at most 1,200 cycles (32 lanes) | 1,097 cycles (cycle model 1,096) | bench `+test=workload` |
| clk_dec 983.04 MHz, setup | met at SS | partition +62.2 ps, top +104.0 ps, flat +62.2 ps | sign-off `slack`, `make flat-timing` |
| Hold | met at SS and FF | partition +15.6 ps, top +15.4 ps, flat +12.5 ps (FF) | sign-off `slack`, `make flat-timing` |
| clk_dec insertion / skew | 350 ps / 80 ps over both levels | 230.7 ps / 9.4 ps over 11,223 registers (253.8 / 32.5 ps with the SRAM clock pins) | `make flat-clock` |
| Utilization, outline | 52%, 1.4:1 | 51.8% flat on the placed layouts of a 233.82 x 166.86 um core, held by a sign-off goal | `scripts/check_floorplan.py`, sign-off `goals` |
| SLVT share | at most 25% of cells | 8.6% partition, 7.1% top, 8.2% over both levels | `make check-slvt` |
| Static IR drop | 3% per rail at 1.25x (2.4% summed at 1.0x) | VDD 1.76%; VDD_DEC 0.46% + 1.60% = 2.06%; VSS 0.49% + 1.72% = 2.22% | sign-off `ir`, `make ir-sum` |
| DRC, LVS | clean | pass at both levels (the flow's deck on drawn windows; LVS traces metal to pins) | sign-off `drc`, `lvs` |
| Cells | about 48,000 (estimate) | 42,156 partition + 13,252 top after synthesis; 47,134 + 18,801 placed | sign-off `size` |
| Testbench | self-checking, at most 12 runs | 12 of 12 pass (16 items), in Verilator and in the four-state simulator | sign-off `bench`, `make bench-sim` |
| Gate-level simulation | every run, 4 starts | pass at both levels (20 and 24 runs) | sign-off `gatesim` |
| Coverage | 90% of lines and branches | 99.63% / 99.42% partition, 99.56% / 99.52% top; in CI | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28/30 and 17/20 (partition), 28/30 and 18/20 (top) | sign-off `mutants` |
| Power intent | clamps on every core output | 172 of 172 clamps kept, enabled from the isolation register and `test_mode` | `make check-isolation` |
| Power-off run | outputs known, retransmission bit-exact | pass on RTL, mixed, synthesized and routed netlists: 9,949 bits forced, 5 frames bit-exact, every output known while off | `make check-poweroff` |
| Scan | every chain shifts | 8 chains of 1,099-1,100 through the partition, top chains of 808-809 and 314 | `make check-scan` |

## What is open

- The thinnest margin is VDD drop at the top: 1.76% against its 1.8% share (an estimate, on the
  typical-only SRAM views). Flat hold has 12.5 ps at FF.
- The DRC deck ran only on drawn windows, every draw clean: on the release layouts seven draws of the
  partition's 255 windows (about 142 distinct places) and five of the top's 408 (about 141), counted by
  place (`runs/release-1.0.rst`). No draw covers the whole die.
- `make check-budgets-top`, which holds the partition's port budgets against the top's placement (ideal
  clocks, wires estimated), misses on `chan_data`: 644 ps late against 430 and 150 ps early against 190
  (`runs/excerpts/pdec_budgets.txt`). The late path runs from the half-row select register through a
  chain of seven buffers of its 256-bit fan-out. The late budget rests on a placement at 64 lanes,
  without the select, and was not measured again; on the routed top `chan_data` arrives about 657 ps
  after the partition's mean register clock at SS. The partition's own side of those paths is short, and
  flat timing meets them (top to partition +79.1 ps of setup at SS, +40.7 ps of hold at FF). The check
  is not part of `make signoff`. Its make rule left the report of a failed run in place, so that a
  second `make` took it as passed; since the release, the report and the verdict are separate targets
  and a failed check fails at every `make`.
- Reset pulses: `rst_dec_n` and `hresetn` must each stay low for at least two cycles of their clock
  (interface notes, clocks and resets).
- A reset of both domains together in the middle of a wake counts as a power-up, so `pwr_sleep_ack` can then
  fall while the clamps are set; a reset of either domain alone keeps it high until a whole wake has run.
  A `rst_dec_n` that reaches the sequencer in the last cycles of a wake resets a block that is already awake.
- Window writes to the schedule and bit-type memories take 7.37 hclk cycles a word, so a full HARQ reload
  of 512 words takes 9.4 us (measured by `make reload-rate`).
- A load command leaves the queue only when its codeword's last row is in the channel memory, tens of
  cycles after the last beat while the core reads the channel; a third command written before then is
  refused and takes the next codeword. Firmware watches `LOAD_ACTIVE` and `LOAD_QUEUED`.
- The channel macros are read twice for each root row, once for each half, which costs macro power but no
  cycles.
- The layout tool reads the UPF, but not its power-state expressions, and knows no isolation cell in the
  kit; the clamps are judged by the project's isolation check instead.
- Uncovered code: three issue-unit branches that cannot be reached and one output-buffer branch that cannot
  be reached, each with its reason in `runs/freeze.rst`; the DEC_CYCLES saturation cannot be seen at the
  ports. Surviving mutants and their reasons are in `runs/mutants.rst`.

## Using it

`make test` is the test command. It runs the model's self-checks, the unit benches of the special-node
unit, the core and the top, the top-level bench in the four-state simulator, the sign-off bench with line
and branch coverage at both levels and mutants at the top, and the partition's flow through placement with
its equivalence proof, early sign-off and floorplan checks (about 25 minutes on a clean checkout).
`.ci/run` installs what it needs and calls it. `make model` runs the protocol models (outside CI, about 3
minutes).

`make signoff` builds the layouts and signs them off (well over an hour, of which each level's whole run
takes 30 to 40 minutes). It empties both levels' layout folders, rebuilds the partition with its views and
then the top from the checked-out commit to GDS, runs the sign-off whole on `pdec_core` and then on `pdec`,
and then every project check (flat timing, clock insertion and skew, summed IR drop, bump points,
floorplan, SLVT share, scan shift, four-state start-up, isolation and the power-off run). Every step runs
even after a failure, and the target fails if any step fails. It ends with a line a step, giving the
verdict and main figure, also written to `build/signoff/summary.txt`. `make signoff-checks` runs the
project checks alone on the layouts already built. The top's `levels` check needs a whole run of the
partition on the partition's current GDS, so the partition's run always comes first.

`make signoff SIGNOFF_FLAGS=--release` applies the release bars to both levels' runs; a release compares its
figures with `runs/signoff.csv` and records nothing, so a plain `make signoff` writes the record first.

`make views`, after a sign-off, builds the hand-off views under `build/views/` and reads each back (the
results go to `build/views/readback.txt`): for the top `pdec` and the partition, the merged GDS, the routed
netlist with and without physical cells, SPEF at SS and FF, SDC of the `func` and `shift` modes, the UPF, a
LEF abstract (signal pins with their layers, obstructions on M1 to M7, supply pins on M8 and M9 under the
bumps) and Liberty models at SS, TT and FF, each written in a session of its own. `doc/integration.rst`
describes them for the chip team. None of them is committed.

The `-case` target of each check (for example `make check-scan-case`) shows it failing on a broken input,
and `make excerpts pictures SIGNOFF_RUNS="pdec_core pdec"` refreshes the report excerpts in `runs/` and the
layout pictures from the new runs.

The project needs the machine's `signoff` command (the sign-off), the four team tools for synthesis,
layout, simulation and equivalence (versions and the step each runs are in `tools/README.rst`),
Verilator, Icarus Verilog, Yosys, OpenROAD, KLayout, rumur and Python 3 with NumPy, and the ASAP7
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
