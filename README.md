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

![Routed layout, run r11](doc/layout.png)

**State: release 1.1.** Release 1.1 is release 1.0 with a clock gate in
front of every SRAM macro and scan chains that keep each clock net's flops
together. Run r11 built commit `be64b19` from a clean clone with an empty
build folder: `make signoff SIGNOFF_RECORD=--record` ended **SIGNOFF PASS**
(28 checks passed, the rest not applicable) in 112 minutes, and every one of
the project's own checks passed but one, the idle macro power of release
1.1, which stands in `signoff/pending` (below). The release bars run on the
same layout (`signoff run --release`, its own output folder, 82 minutes)
also ended **SIGNOFF PASS**, with 29 checks passed, the record check among
them. The commits after `be64b19` change documents, run records and one
refactor of the own checks, which gave the same results when run again on
the r11 layout. `doc/release.rst` gives both releases and what is open.
Every figure below is from r11 unless another run is named; release 1.0
stays buildable from commit `385d770`.

## Outline

The die is a 3:2 rectangle on the row and site grids, at 46.7% planned
utilization (standard-cell area over the core less the macros). The outline
is that of release 1.0.

| Quantity | Value |
|---|---|
| Die | 281.880 x 187.920 um, 52,970.9 um2, ratio 1.5000 |
| Core | 277.560 x 183.600 um, 2.16 um margin on each side |
| Utilization on the placed design | 47.24% (r10) |

`doc/floorplan.rst` derives it, `doc/pin_order.rst` gives every pin and bump
(generated from the layout), and `doc/integration.rst` gives the notes for
the top level.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (routed) | 943 ps | +42.0 ps sign-off, +31.3 ps in the routed timing report (worst path into the output `fab_bready`) | r11 |
| Hold, every mode and corner | no negative slack | +2.2 ps func and +2.7 ps scan at FF, +14.4 ps at SS | r11, sign-off |
| Setup after placement | within 5% (-47 ps) | 0 ps WNS | r11 |
| Cells | planned about 92,000 (first synthesis), ceiling 100,000 | 91,805 synthesized, 106,791 routed | r11 |
| Throughput | 100% | 100% (workload, posted_priority) | r11, sign-off goals |
| Power on the workload (release 1.1) | at most 80 mW | 72.9 mW | r11, sign-off goal |
| Macro Liberty power at quarter load (release 1.1) | at most 6 mW | 3.189 mW | r11, own check |
| Macro Liberty power in idle (release 1.1) | at most 0.5 mW | **1.418 mW, missed**: all of it the macros' Liberty leakage | r11, own check, pending |
| Vt mix | SLVT at most 25% | 5.63% | r11, own check |
| Flops behind clock gates | at least 95% | 98.92% | r11, own check |
| Idle power | at most 12% of full load | 9.86% | r11, own check |
| Quarter-load power | at most 40% of full load | 36.59% | r11, own check |
| SRAM enables | none in idle, addressed banks only | none in idle; one key set and one hold bank an access at quarter load | r11, own check |
| Static IR drop | 2.4% at full load | 0.95% VDD, 0.99% VSS | r11, sign-off |
| DRC | none | 0 (deck on 111 drawn windows of 551) | r11, sign-off |
| Mutants | 85% and 70% | 90% (27 of 30), 85% (17 of 20) | r11, sign-off |
| Coverage | 90% lines and branches | 99.5% lines, 96.7% branches | r11, sign-off |
| Clock latency and skew at SS | none set | 0.42 ns, 50 ps (sign-off) | r11 |
| Die | 3:2, at most 52,971 um2 | 1.5000, 52,970.9 um2 | r11, sign-off goals |

## Power by workload

The power check splits each workload on the routed r11 design at SS into
the groups below (`runs/power_r11.rst`, generated). Every macro is counted
at its specified power while selected, as sign-off counts it, and the
ratios take standard cells alone, the clock tree included. Sign-off read
72.9 mW in all on the full-load workload, against 100.7 mW in r10.

| Group (mW) | Full load | Idle | Quarter load |
|---|---|---|---|
| Clock network | 4.381 | 0.894 | 2.552 |
| Sequential cells | 6.486 | 0.361 | 2.059 |
| Combinational cells | 11.765 | 0.975 | 3.670 |
| Standard cells | 22.632 | 2.231 | 8.281 |
| Macros, Liberty | 8.647 (r10 36.152) | 1.418 (r10 7.123) | 3.189 (r10 33.895) |
| Macros, specified | 42.000 | 42.000 | 42.000 |
| Total | 73.280 | 45.649 | 53.470 |
| Standard cells against full load | 100% | 9.86% | 36.59% |

The macro clock gates pass only the edges at which a macro is selected, and
each macro's Liberty view charges its energy on every edge. In idle the
1.418 mW left is the leakage that the Liberty views give (128.9 uW for each
of the eleven macros), which no gate or enable can lower; the kit has no
power switch cell and the macros no sleep pin. The idle target of 0.5 mW is
therefore listed as pending, and the README's table marks it missed.

Scan chains now keep the flops of each clock net together, and the hold
repair cells fell from 12,117 (r10) to 2,897, those on scan-shift hops from
10,994 to 1,514 (`runs/hold_cells_r11_excerpt.txt`).

## Sign-off runs

The whole sign-off command in r11 (`make signoff`, 4 jobs, 80 minutes)
gave:

| Check | Result | Check | Result |
|---|---|---|---|
| lock | pass | size | pass (91,692 cells) |
| design | pass | bench | pass, 16 items |
| coverage | pass | mutants | pass, 27 of 30 and 17 of 20 |
| gatesim | pass | equiv | pass |
| rtl | pass | structure | pass |
| crossings | pass | placement | pass |
| grid | pass | macros | pass |
| lvs | pass | electrical | pass |
| parasitics | pass | corners | pass |
| slack | pass, 48 items | power | pass, 72.9 mW on the workload |
| ir | pass | drc | pass |
| routing | pass | clocks | pass |
| sdc | pass | constrained | pass |
| exceptions | pass | goals | pass, power at most 80 mW among them |
| antenna | not applicable (no rules in the kit) | frozen, rebuilt, levels, faults | not applicable |
| record | figures written to `runs/signoff.csv` | | |

The release bars run on the same layout (`signoff run
signoff/ide_slice.toml -j 4 --release`, 82 minutes) passed the same checks
and the record check against the figures just written, 29 in all, and ended
**SIGNOFF PASS** (`runs/signoff_release_r11_excerpt.txt`). The pending list
holds one row, the idle macro power, which is an own check's item and not
the sign-off command's.

The check lines are in `runs/signoff_r11_excerpt.txt`, the own checks'
results in `runs/checks_r11_excerpt.txt` and the routed timing summaries in
`runs/timing_r11_excerpt.txt`. Notes that the command printed: the SRAM
timing views are typical only, so paths through them are estimates; the DRC
deck runs on a drawn sample of the die's windows; the kit has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins; macro power is
what Liberty and the specification state; 7 of 75,295 equivalence compare
points in the GHASH multiplier rest on random simulation, not proof.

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
- `doc/release.rst`: releases 1.1 and 1.0, their runs and what is open
- `doc/checks.rst`: the project's own checks and their results
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/model.rst`: the Murphi models and what they found
- `runs/README.rst`: the run table and records

## Open items

- The idle macro power target of release 1.1 (0.5 mW) is missed at
  1.418 mW, which is the macros' Liberty leakage alone; it stands in
  `signoff/pending`, and the own power check prints it as pending.
- 2,091 of the 2,897 hold cells of r11 are needed by no mode and corner on
  the routed parasitics by the hold cell check's rule, which leaves out the
  change of load and slew that removing them would bring; no run removed
  them. Hold at FF is +2.2 ps in sign-off.
- Mutant survivors 1, 18, 20, 91, 94 and 99 of the sign-off draw are
  listed in `tb/README.rst` with their answers: 94's term is proved
  redundant, 1, 91 and 99 are reasoned equivalent at the ports (not
  proved), and 18 and 20 would need a scan-shift or timed simulation of
  the mutated netlist, which was not run.
- The start-across-verdict sweep of `errors` checks the outcome but does
  not catch any one of the start's drop mechanisms removed alone, and the
  scoreboard does not model a read still open at a start (no run reaches
  it); both are in `tb/README.rst`.
- The clock tree of r11 is one buffer level deeper again on the mean
  register path than r10's with the same settings (latency 0.42 ns, skew
  50 ps at SS in sign-off), and the cause was not traced
  (`doc/floorplan.rst`, clock).
- Global routing leaves 396 tracks of overflow against the adjusted
  capacity, which the detailed router clears with no violation.
- The egress leaves about 2.7% of W beats idle inside back-to-back bursts
  after hold-bank conflicts (finding M2); throughput stays at 100%.
- The cell count (91,805 synthesized) is the corrected plan of about 92,000
  cells (`doc/spec.rst`, sizes and margins); the first estimate was 50,000.
