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

Both levels are routed to GDS and signed off: the partition `pdec_core` and the top `pdec` each give
**SIGNOFF PASS** on a whole sign-off run at commit `f501807`, whose layouts are those of `41b2c42` (runs
36 and 35 in `runs/table.rst`; `runs/excerpts/signoff_pdec_core.txt` and `signoff_pdec.full6.txt`). The
RTL is frozen at commit `fa941be` (`runs/freeze.rst`). The commits after those runs only moved the
routed repair and the UPF crossing list into `tools/`; a rebuild with them gives both levels' final DEFs
and the partition's abstract byte for byte as before.

## Targets and results

Figures from those two runs (recorded in `runs/signoff.csv`), the flat checks and the project's own checks
on the same layouts. Timing is at SS (0.63 V, 100 C) and FF with 5% derates and 10% on the typical-only
SRAM views, so every figure that involves an SRAM, power and IR drop among them, is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Decode of a rate-1/2 N = 2,048 frame | at most 850 cycles | 762 cycles (cycle model 761) | bench `+test=workload` |
| clk_dec 983.04 MHz, setup | met at SS | partition +42.1 ps, top +46.9 ps, flat +42.1 ps | sign-off `slack`, `make flat-timing` |
| Hold | met at SS and FF | partition +13.3 ps, top +12.3 ps, flat +5.8 ps (FF) | sign-off `slack`, `make flat-timing` |
| clk_dec insertion / skew | 350 ps / 80 ps over both levels | 265.7 ps / 16.7 ps over 11,506 registers | `make flat-clock` |
| Utilization, outline | 52%, 1.4:1 | 52.0% flat on a 235.6 x 168.2 um core, held by a sign-off goal | `scripts/check_floorplan.py`, sign-off `goals` |
| SLVT share | at most 25% of cells | 6.8% partition, 5.5% over both levels | `make check-slvt` |
| Static IR drop | 3% per rail at 1.25x (2.4% summed at 1.0x) | VDD 1.50%; VDD_DEC 0.51% + 1.42% = 1.92%; VSS 0.35% + 1.70% = 2.06% | sign-off `ir`, `make ir-sum` |
| DRC, LVS | clean | pass at both levels (the flow's deck on sampled windows; LVS traces metal to pins) | sign-off `drc`, `lvs` |
| Cells | about 48,000 (estimate) | 46,126 partition + 13,026 top after synthesis; 51,575 + 16,785 placed | sign-off `size` |
| Testbench | self-checking, 12 runs | 12 of 12 pass, in Verilator and in the four-state simulator | sign-off `bench`, `make bench-sim` |
| Gate-level simulation | every run, 4 starts | pass at both levels (20 and 24 runs) | sign-off `gatesim` |
| Coverage | 90% of lines and branches | 98.95% / 98.60% partition, 98.88% / 98.78% top; in CI | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28/30 and 17/20 (partition), 29/30 and 18/20 (top) | sign-off `mutants` |
| Power intent | clamps on every core output | 171 of 171 clamps kept, enabled from the isolation register | `make check-isolation` |
| Power-off run | outputs known, retransmission bit-exact | pass on RTL, synthesized and routed netlists | `make check-poweroff` |
| Scan | every chain shifts | 8 core chains of 1,135-1,136, top 807-808 and 314 | `make check-scan` |

## What is open

- Margins are thinnest on hold at FF (+12.3 ps at the top, +5.8 ps flat, where port budgets count from
  the clock mean over both levels) and on VSS drop at the top (1.70% against 1.8%).
- The DRC deck ran on the windows that the sign-off draws (87 of 432 at the top, 51 of 255 in the
  partition); no other draw has been run.
- The clock reaches the partition's first buffer 94 ps after the port, against the 50 ps of the
  planned split; the total (265.7 ps) is within the limit.
- The core's reset follows the `rst_dec_n` pin directly, so a low pulse must last at least two
  clk_dec cycles (interface notes, clocks and resets).
- A `rst_dec_n` pulse in the middle of a wake lets `pwr_sleep_ack` fall before the core is awake;
  firmware must wait for the awake state in STATUS.
- Window writes to the schedule and bit-type memories take about seven hclk cycles a word, so a full
  HARQ reload of 512 words takes about 9 us.
- A third load command written while two are queued has no queue entry; firmware keeps at most two
  outstanding.
- The layout tool reads the UPF, but not its power-state expressions, and knows no isolation cell in the
  kit; the clamps are judged by the project's isolation check instead.
- Surviving mutants, each with its reason, are listed in `runs/mutants.rst`; the one that the bench
  could have caught (the loader's last-beat count for 64-bit codes) now has a check in the lengths run.
  Ten branches stay uncovered, with no directed test yet (`runs/freeze.rst`).

## Using it

`make test` is the test command. It runs the model's self-checks, the unit benches of the special-node
unit, the core and the top, the top-level bench in the four-state simulator, the sign-off bench with line
and branch coverage at both levels and mutants at the top, and the partition's flow through placement with
its equivalence proof, early sign-off and floorplan checks (about 22 minutes on a clean checkout).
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
