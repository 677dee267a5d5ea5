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

![Routed layout, run r12](doc/layout.png)

**State: release 1.2.** Release 1.2 is the routed 1.1 layout with a
functional ECO. Every unit behind a port handshake that the top level masks
in reset now takes the same mask into its accept, so it takes only what its
port accepted (finding G5). `make` rebuilds release 1.1 unchanged from
`rtl/` and `tb/`, which are held at their 1.1 state. It then applies the
patches in `eco/` to a copy of the sources, synthesizes the patched RTL for
the equivalence proof, and runs `eco/handshake_eco.tcl` on the routed 1.1
database, which adds nine cells on filler sites by query and routes them
incrementally. The final views, GDS and reports of the ECO's layout are then
written in `build/ide_slice_eco/`, and `make handoff` gives them as the
release views.

Run r12 built commit `7ad4430` from a clean clone with an empty build folder.
`make signoff SIGNOFF_RECORD=--record` took 210 minutes and ended
**SIGNOFF PASS** on both configurations: 29 checks passed on the ECO's, the
frozen check and the ECO's goals among them, and 28 on the 1.1 layout's.
Every one of the project's own checks passed on the ECO's layout, and
`signoff/pending` is empty. The release bars run on the ECO's configuration
(`signoff run signoff/ide_slice_eco.toml --release`, own output folder) then
ran on r12's layout in a clone of commit `c46851a` and ended **SIGNOFF
PASS** with 30 checks passed, the record check against r12's recorded
figures among them, in 91 minutes. The commits after `7ad4430` change
documents, run records, a reading aid in `scripts/`, and the bench patch's
test plan and file list (`tb/README.rst` and `tb/bench.f` of the patched
copy), which the sign-off command does not read. CI (`.ci/run` in a clean
clone with an empty home) passed on commit `54757e6` in 20 minutes; the
commits after it change the reading aid's print loop and the r12 record,
which CI does not run.
`doc/release.rst` gives the three releases and what is open. Every figure
below is from r12 unless another run is named; release 1.1 stays buildable
beside 1.2 and release 1.0 from commit `385d770`.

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

Every figure is from r12 and the ECO's layout unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (routed) | 943 ps | +17.5 ps sign-off, on the path from `fab_awready` through its new mask gate (r11: +42.0 ps); +31.2 ps in the routed timing report | r12 |
| Hold, every mode and corner | no negative slack | +2.3 ps func and +2.7 ps scan at FF, +14.2 ps at SS | r12, sign-off |
| Setup after placement | within 5% (-47 ps) | 0 ps WNS (the 1.1 placement) | r11 |
| Cells | planned about 92,000 (first synthesis), ceiling 100,000 | 91,805 synthesized (1.1), 106,800 routed | r12 |
| ECO: cells added, removed, moved; nets rerouted (release 1.2) | at most 9, 0, 0; at most 24, from the plan | 9, 0, 0; 22 | r12, sign-off goals |
| ECO: ports, pins, pin order, outline, clock tree, placement of 1.1 | unchanged | unchanged | r12, sign-off frozen |
| Throughput | 100% | 100% (workload, posted_priority) | r12, sign-off goals |
| Power on the workload | at most 80 mW | 72.7 mW | r12, sign-off goal |
| Macro Liberty power at quarter load | at most 6 mW | 3.189 mW | r12, own check |
| Macro Liberty power in idle (release 1.2) | no internal or switching power, the views' leakage alone | 1.418 mW, internal and switching 0 | r12, own check |
| Vt mix | SLVT at most 25% | 5.64% | r12, own check |
| Flops behind clock gates | at least 95% | 98.92% | r12, own check |
| Idle power | at most 12% of full load | 9.86% | r12, own check |
| Quarter-load power | at most 40% of full load | 36.59% | r12, own check |
| SRAM enables | none in idle, addressed banks only | none in idle; one key set and one hold bank an access at quarter load | r12, own check |
| Static IR drop | 2.4% at full load | 0.95% VDD, 0.99% VSS | r12, sign-off |
| DRC | none | 0 (deck on 111 drawn windows of 551) | r12, sign-off |
| Mutants | 85% and 70% | 90% (27 of 30), 85% (17 of 20), on the patched RTL | r12, sign-off |
| Coverage | 90% lines and branches | 99.5% lines, 96.7% branches, on the patched RTL | r12, sign-off |
| Clock latency and skew at SS | none set | 0.42 ns, 50 ps (sign-off) | r12 |
| Die | 3:2, at most 52,971 um2 | 1.5000, 52,970.9 um2 | r12, sign-off goals |
| Release bars | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS, 30 checks, the record check among them | r12's layout, from a clone of `c46851a` |

## Power by workload

The power check splits each workload on the routed ECO layout of r12 at SS
into the groups below (`runs/power_r12.rst`, generated). Every macro is
counted at its specified power while selected, as sign-off counts it, and
the ratios take standard cells alone, the clock tree included. Sign-off read
72.7 mW in all on the full-load workload with the patched testbench, and
72.9 mW on the 1.1 configuration of the same run, as in r11. The 0.144 mW
between them is the workload's traffic: the 1.1 configuration's netlist
simulation drew a different random sequence (2,770 descriptors and 737
reads, against 2,709 and 714 in the ECO's run and in every RTL run in
Verilator), and why it does was not traced (`runs/r12_release_1_2.rst`,
section 4).

| Group (mW) | Full load | Idle | Quarter load |
|---|---|---|---|
| Clock network | 4.381 | 0.894 | 2.552 |
| Sequential cells | 6.486 | 0.361 | 2.059 |
| Combinational cells | 11.766 | 0.976 | 3.671 |
| Standard cells | 22.633 | 2.231 | 8.281 |
| Macros, Liberty | 8.648 | 1.418 | 3.189 |
| Macros, specified | 42.000 | 42.000 | 42.000 |
| Total | 73.281 | 45.649 | 53.470 |
| Standard cells against full load | 100% | 9.86% | 36.59% |

The macro clock gates pass only the edges at which a macro is selected, and
each macro's Liberty view charges its energy on every edge. In idle no edge
reaches a macro, so the macros draw no internal or switching power, and the
1.418 mW left is the leakage that the views give (128.9 uW for each of the
eleven). Release 1.2 holds idle macro power to exactly that leakage, in
place of the 0.5 mW target of release 1.1, which lay below it. The nine
cells of the ECO add 0.001 mW at full load.

In r11 the own check's standard-cell power was 1.8% above sign-off's
(22.632 against 22.223 mW). The own check reads
the router's parasitics and sign-off extracts its own, with 8% less
capacitance, which accounts for 0.398 of the 0.409 mW
(`runs/r12_release_1_2.rst`, section 5).

## Sign-off runs

The whole sign-off command ran twice in r12 (`make signoff`, 4 jobs), on the
ECO's configuration (`signoff/ide_slice_eco.toml`, 83 minutes) and on the
1.1 configuration (`signoff/ide_slice.toml`, 91 minutes). The ECO's run
gave:

| Check | Result | Check | Result |
|---|---|---|---|
| lock | pass, `rtl/` and `tb/` equal to the locked 1.1 copies | size | pass (91,407 logic cells of the patched synthesis) |
| design | pass | bench | pass, 16 items, the reset window case among them |
| coverage | pass, 99.5% and 96.7% | mutants | pass, 27 of 30 and 17 of 20 |
| gatesim | pass, 24 items, every run on both netlists | equiv | pass, the ECO's netlist against the patched RTL's synthesis |
| rtl | pass | structure | pass |
| crossings | pass | placement | pass |
| frozen | pass: ports, pins, pin order, outline, clock tree and placement of the 1.1 layout unchanged | goals | pass: 9 cells added (at most 9), 0 removed, 0 moved, 22 nets rerouted (at most 24), 72.7 mW (at most 80) |
| grid | pass | macros | pass |
| lvs | pass | electrical | pass |
| parasitics | pass | corners | pass |
| slack | pass, 48 items | power | pass, 72.7 mW on the workload |
| ir | pass | drc | pass, 0 violations |
| routing | pass | clocks | pass |
| sdc | pass | constrained | pass |
| exceptions | pass | antenna | not applicable (no rules in the kit) |
| rebuilt, levels, faults | not applicable | record | figures written to `runs/signoff.csv` |

The 1.1 configuration's run passed the 28 checks of r11 with the same
figures (+42.0 ps setup, +2.2 ps hold, 72.9 mW) and ended **SIGNOFF PASS**.
The release bars run on the ECO's configuration (`signoff run
signoff/ide_slice_eco.toml -j 4 --release`, its own output folder) ran
after r12 on r12's layout, from a clone of commit `c46851a`, and ended
**SIGNOFF PASS** with 30 checks passed: the 29 above with every figure
unchanged, and the record check, which compared 19 figures with the rows
that r12 wrote to `runs/signoff.csv`.

The check lines are in `runs/signoff_eco_r12_excerpt.txt`,
`runs/signoff_r12_excerpt.txt` and `runs/signoff_release_r12_excerpt.txt`
(release bars), the ECO script's report in
`runs/eco_r12_excerpt.txt`, the own checks' results in
`runs/checks_r12_excerpt.txt` and the routed timing summaries in
`runs/timing_r12_excerpt.txt`. Notes that the command printed: the SRAM
timing views are typical only, so paths through them are estimates; the DRC
deck runs on a drawn sample of the die's windows; the kit has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins; macro power is
what Liberty and the specification state; 6 of 75,295 compare points of the rtl check in the GHASH multiplier rest on random simulation, not proof (7 in r11).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI set: design and bench checks of 1.1, design, bench, coverage and mutant checks of the patched sources, the flow through placement, the floorplan check, the equivalence proof, the early sign-off |
| `make synth`, `make floorplan`, `make place` | one flow stage each, into `build/ide_slice/` |
| `make final gds` | clock tree, routing, ECO stage, final views and GDS of release 1.1, into `build/ide_slice/` |
| `make eco-layout`, `make eco-views` | the release 1.2 ECO on the routed 1.1 database, then its final views, GDS, routed timing and power reports, into `build/ide_slice_eco/` |
| `make handoff` | the hand-off folder of release 1.2, `build/ide_slice_eco/handoff/`, with the views, the routed timing reports of both modes at SS and FF, and the power reports of the three workloads |
| `make signoff` | both layouts, the whole sign-off on the ECO's layout and on the 1.1 layout, and the project's own checks on the ECO's layout (`make eco-checks`); it stops first while the committed bump feed points or pin order differ from the layout |
| `make power-sources` | copies the grid's bump feed points into the sign-off configuration after an outline change |
| `make pin-order` | writes the pin order and bump table for the top level (`doc/pin_order.rst`) from the layout after an outline or pin change |
| `make sim`, `make unit-ghash` | the 1.1 testbench in the simulator, the GHASH unit bench |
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
- `doc/release.rst`: releases 1.2, 1.1 and 1.0, their runs and what is open
- `doc/checks.rst`: the project's own checks and their results
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/model.rst`: the Murphi models and what they found
- `runs/README.rst`: the run table and records
- `eco/`: the release 1.2 patches, the ECO's layout script and its make file

## Open items

- Nothing of release 1.2's targets is open: both sign-offs, the release
  bars and every own check passed. The items below are weaknesses and
  questions left, listed so that a reader can weigh them.
- Setup at SS in sign-off fell from +42.0 to +17.5 ps. The worst path now
  runs from `fab_awready` through its new mask gate to the enable of the
  egress's address register gate, and `fab_wready`'s path is next.
- The reset window case cannot see the masks of `aes_tx_ready` and
  `fab_awready`, whose faults leave nothing at the ports or macros, and it
  sees the ingress's and the response channel's only in part (findings H7
  and H8 in `doc/design_review.rst`). Those masks rest on the equivalence
  proof against the patched RTL and on reading.
- The mask falls asynchronously with `rst_n` and now enters unit logic and
  six clock gate enables; a flop or gate latch that it meets at an edge can
  go metastable before the reset reaches it (finding H5, by reasoning only).
- The interface now states two behaviours of releases 1.0 and 1.1 that the
  ECO review found: cancels in the first cycles after `rst_n` rises are
  ignored, and a core register write cut by `rst_n` may take effect even
  where it ends with `apb_pslverr` (findings H1 and H2). The RTL is
  unchanged there.
- 2,091 of the 2,897 hold cells of the 1.1 layout are needed by no mode and
  corner on the routed parasitics by the hold cell check's rule, which
  leaves out the change of load and slew that removing them would bring; no
  run removed them. Hold at FF is +2.3 ps in sign-off.
- Mutant survivors 1, 18, 20, 91, 94 and 99 of the sign-off draw, the same
  on the patched RTL as on 1.1, are listed in `tb/README.rst` with their
  answers: 94's term is proved redundant, 1, 91 and 99 are reasoned
  equivalent at the ports (not proved), and 18 and 20 would need a
  scan-shift or timed simulation of the mutated netlist, which was not run.
- The start-across-verdict sweep of `errors` checks the outcome but does
  not catch any one of the start's drop mechanisms removed alone, and the
  scoreboard does not model a read still open at a start (no run reaches
  it); both are in `tb/README.rst`.
- The clock tree of the 1.1 layout is one buffer level deeper on the mean
  register path than r10's with the same settings (latency 0.42 ns, skew
  50 ps at SS in sign-off), and the cause was not traced
  (`doc/floorplan.rst`, clock).
- Global routing of the 1.1 layout leaves 396 tracks of overflow against
  the adjusted capacity, which the detailed router clears with no
  violation.
- The egress leaves about 2.7% of W beats idle inside back-to-back bursts
  after hold-bank conflicts (finding M2); throughput stays at 100%.
- The cell count (91,805 synthesized) is the corrected plan of about 92,000
  cells (`doc/spec.rst`, sizes and margins); the first estimate was 50,000.
