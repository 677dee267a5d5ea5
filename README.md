# Bagley-IDE: `ide_slice`

`ide_slice` is the inbound IDE integrity and access checker of one slice of
an accelerator's PCIe host port. It takes encrypted posted writes and read
completions from the PCIe controller at one 128-bit beat per cycle, checks
each TLP against its stream and the owner's address windows, has the
AES-CTR engine next door decrypt it, authenticates it with GHASH over
GF(2^128), holds the plaintext until the MAC and ownership are confirmed,
restores request order per stream, and writes verified data to the fabric
over AXI4. It is built flat in ASAP7 at 1.06 GHz with eleven SRAM macros,
from SystemVerilog RTL through a Tcl flow driven by make.

![Routed layout, run r10](doc/layout.png)

**State: release 1.0.** Release 1.0 is the RTL frozen at commit `d19d600`,
laid out on the 3:2 die and signed off from a clean checkout. Run r10 built
commit `385d770` from an empty build folder with nothing else running:
`make signoff SIGNOFF_RECORD=--record` ended **SIGNOFF PASS** (28 checks
passed, the rest not applicable) and every one of the project's own checks
passed. The release bars run on the same layout (`signoff run --release`, its own output folder, 84 minutes) also ended **SIGNOFF PASS**, with 29 checks passed, the record check among them. The later commits change only documents, run
records and committed excerpts. `doc/release.rst` gives what the release
holds and what is open. Every figure below is from r10 unless another run
is named.

## Outline

The die is a 3:2 rectangle on the row and site grids, at 46.7% planned
utilization (standard-cell area over the core less the macros). The RTL
stays frozen, so the outline is final.

| Quantity | Value |
|---|---|
| Die | 281.880 x 187.920 um, 52,970.9 um2, ratio 1.5000 |
| Core | 277.560 x 183.600 um, 2.16 um margin on each side |
| Utilization on the placed design | 47.24% |

`doc/floorplan.rst` derives it, `doc/pin_order.rst` gives every pin and bump
(generated from the layout), and `doc/integration.rst` gives the notes for
the top level.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (routed) | 943 ps | +60.9 ps sign-off, +57.4 ps flow timer (its worst path starts at a window bank, whose timing view is typical only) | r10 |
| Hold, every mode and corner | no negative slack | +5.6 ps func and scan FF, +17.4 ps SS | r10, sign-off |
| Setup after placement | within 5% (-47 ps) | -10.5 ps WNS, -10.5 ps TNS | r10 |
| Cells | planned about 92,000 (first synthesis), ceiling 100,000 | 91,856 synthesized, 116,461 routed | r10 |
| Throughput | 100% | 100% (workload, posted_priority) | r10, sign-off goals |
| Vt mix | SLVT at most 25% | 5.03% | r10, own check |
| Flops behind clock gates | at least 95% | 98.92% | r10, own check |
| Idle power | at most 12% of full load | 10.42% | r10, own check |
| Quarter-load power | at most 40% of full load | 37.60% | r10, own check |
| SRAM enables | none in idle, addressed banks only | none in idle; one key set and one hold bank an access at quarter load | r10, own check |
| Static IR drop | 2.4% at full load | 1.27% VDD, 1.37% VSS | r10, sign-off |
| DRC | none | 0 (deck on 111 drawn windows of 551) | r10, sign-off |
| Mutants | 85% and 70% | 90% (27 of 30), 85% (17 of 20) | r10, sign-off |
| Coverage | 90% lines and branches | 99.5% lines, 96.7% branches | r10, sign-off |
| Clock latency and skew at SS | none set | 0.39 ns, 60 ps (sign-off) | r10 |
| Utilization at first placement | 47% | 47.24% on the placed design | r10, floorplan check |
| Die | 3:2, at most 52,971 um2 | 1.5000, 52,970.9 um2 | r10, sign-off goals |

## Power by workload

The power check splits each workload on the routed r10 design at SS into
the groups below (`runs/power_r10.rst`, generated). Every macro is counted
at its specified power while selected, as sign-off counts it, and the
ratios take standard cells alone, the clock tree included. Sign-off read
100.7 mW in all on the full-load workload.

| Group (mW) | Full load | Idle | Quarter load |
|---|---|---|---|
| Clock network | 4.288 | 0.804 | 2.532 |
| Sequential cells | 6.308 | 0.366 | 2.028 |
| Combinational cells | 11.951 | 1.180 | 3.917 |
| Standard cells | 22.547 | 2.349 | 8.477 |
| Macros, Liberty | 36.152 | 7.123 | 33.895 |
| Macros, specified | 42.000 | 42.000 | 42.000 |
| Total | 100.698 | 51.473 | 84.372 |
| Standard cells against full load | 100% | 10.42% | 37.60% |

## Sign-off runs

The whole sign-off command in r10 (`make signoff`, 4 jobs, 86 minutes)
gave:

| Check | Result | Check | Result |
|---|---|---|---|
| lock | pass | size | pass (91,642 cells) |
| design | pass | bench | pass, 12 runs |
| coverage | pass | mutants | pass, 27 of 30 and 17 of 20 |
| gatesim | pass | equiv | pass |
| rtl | pass | structure | pass |
| crossings | pass | placement | pass |
| grid | pass | macros | pass |
| lvs | pass | electrical | pass |
| parasitics | pass | corners | pass |
| slack | pass, 48 items | power | pass, 100.7 mW on the workload |
| ir | pass | drc | pass |
| routing | pass | clocks | pass |
| sdc | pass | constrained | pass |
| exceptions | pass | goals | pass |
| antenna | not applicable (no rules in the kit) | frozen, rebuilt, levels, faults | not applicable |
| record | figures written to `runs/signoff.csv` | | |

The release bars run on the same layout (`signoff run
signoff/ide_slice.toml -j 4 --release`, 84 minutes) passed the same checks
and the record check against the figures just written, 29 in all, and ended
**SIGNOFF PASS** (`runs/signoff_release_r10_excerpt.txt`). Nothing is on the
pending list.

The check lines are in `runs/signoff_r10_excerpt.txt`, the own checks'
results in `runs/checks_r10_excerpt.txt` and the routed timing summaries in
`runs/timing_r10_excerpt.txt`. Notes that the command printed: the SRAM
timing views are typical only, so paths through them are estimates; the DRC
deck runs on a drawn sample of the die's windows; the kit has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins; macro power is
what Liberty and the specification state.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI set: design, bench, coverage and mutant checks, the flow through placement, the floorplan check, the equivalence proof, the early sign-off |
| `make synth`, `make floorplan`, `make place` | one flow stage each, into `build/ide_slice/` |
| `make handoff gds` | clock tree, routing, ECO, final views, GDS, and the hand-off folder with the views, the routed timing reports of both modes at SS and FF, and the power reports of the three workloads |
| `make signoff` | the hand-off, then the whole sign-off on the final layout and the project's own checks (`make checks`); it stops first while the committed bump feed points or pin order differ from the layout |
| `make power-sources` | copies the grid's bump feed points into the sign-off configuration after an outline change |
| `make pin-order` | writes the pin order and bump table for the top level (`doc/pin_order.rst`) from the layout after an outline or pin change |
| `make sim`, `make unit-ghash` | the testbench in the simulator, the GHASH unit bench |
| `make model` | the Murphi models (outside CI) |

The tools the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (see `tools/README.rst`), OpenROAD, Yosys,
Verilator, KLayout, ImageMagick for the README picture, rumur for the
models, and the installed `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS is signed off.

## Documents

- `doc/spec.rst`: the design specification (units, pipeline, memories, clocks, power, sizes and margins)
- `doc/interface.rst`: ports, formats, rules and registers
- `doc/floorplan.rst`: outline, macro and pin placement, power grid
- `doc/integration.rst`: notes for the top level (outline, orientation, clocks, timing views, resets, power, scan, neighbours)
- `doc/pin_order.rst`: every signal pin and bump of the layout (generated by `scripts/pin_order.py`)
- `doc/release.rst`: release 1.0, its runs and what is open
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/model.rst`: the Murphi models and what they found
- `runs/README.rst`: the run table and records

## Open items

- Mutant survivors 1, 18, 20, 91, 94 and 99 of the sign-off draw are
  listed in `tb/README.rst` with their answers: 94's term is proved
  redundant, 1, 91 and 99 are reasoned equivalent at the ports (not
  proved), and 18 and 20 would need a scan-shift or timed simulation of
  the mutated netlist, which was not run.
- The start-across-verdict sweep of `errors` checks the outcome but does
  not catch any one of the start's drop mechanisms removed alone, and the
  scoreboard does not model a read still open at a start (no run reaches
  it); both are in `tb/README.rst`.
- The r10 clock tree is one buffer level deeper than r09's with the same
  settings (latency 0.39 ns, skew 60 ps at SS in sign-off); no stage was
  found that the structure does not need (`doc/floorplan.rst`, clock).
- Global routing leaves 380 tracks of overflow against the adjusted
  capacity on 0.1% of the die, which the detailed router clears with no
  violation.
- The egress leaves about 2.7% of W beats idle inside back-to-back bursts
  after hold-bank conflicts (finding M2); throughput stays at 100%.
- The cell count (91,856) is the corrected plan of about 92,000 cells
  (`doc/spec.rst`, sizes and margins); the first estimate was 50,000.
