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

**State.** Release 1.2 is the signed-off release. It is the routed 1.1
layout with a functional ECO, after which every unit behind a masked port
handshake takes only what its port accepted (finding G5). Run r12 built it
from commit `7ad4430`, and `make signoff` ended **SIGNOFF PASS**. The
release bars run (`signoff run --release`) on r12's layout from commit
`c46851a` ended **SIGNOFF PASS** as well, with nothing pending. Main now
holds release 1.3, which implements the block again from the 1.1 RTL with
the ECO's patch merged in and the 1.2 testbench. Its layout (run r13) is
being built, so the figures below are r12's until then.

## Targets and results

The table gives the targets against the results of r12 on the layout of
release 1.2, with the run and the check that gave each figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 943 ps | +17.5 ps | r12, sign-off |
| Hold, every mode and corner | no negative slack | +2.3 ps at FF, +14.2 ps at SS | r12, sign-off |
| Setup after placement | within 5% (-47 ps) | 0 ps WNS | r11, placement |
| Cells | about 92,000 planned, ceiling 100,000 | 91,805 synthesized (1.1 RTL), 106,800 routed | r12, synthesis and final report |
| Throughput | 100% | 100% (workload, posted_priority) | r12, sign-off goals |
| Power on the workload | at most 80 mW | 72.7 mW | r12, sign-off goal |
| Idle power | at most 12% of full load | 9.86% | r12, own check |
| Quarter-load power | at most 40% of full load | 36.59% | r12, own check |
| Macro Liberty power at quarter load | at most 6 mW | 3.189 mW | r12, own check |
| Macro Liberty power in idle | views' leakage alone | 1.418 mW, internal and switching 0 | r12, own check |
| SRAM enables | none in idle, addressed banks only | none in idle, one key set and one hold bank an access at quarter load | r12, own check |
| Flops behind clock gates | at least 95% | 98.92% | r12, own check |
| Vt mix | SLVT at most 25% | 5.64% | r12, own check |
| Static IR drop | 2.4% at full load | 0.95% VDD, 0.99% VSS | r12, sign-off |
| DRC | none | 0 on 111 drawn windows of 551 | r12, sign-off |
| Mutants killed | 85% and 70% | 90% (27 of 30), 85% (17 of 20) | r12, sign-off |
| Coverage | 90% of lines and branches | 99.5% of lines, 96.7% of branches | r12, sign-off |
| Die | 3:2, at most 52,971 um2 | 281.880 x 187.920 um, 52,970.9 um2 | r12, sign-off goals |
| ECO of release 1.2 | at most 9 cells added, none removed or moved, at most 24 nets rerouted | 9, 0, 0 and 22 | r12, sign-off goals |
| 1.1 layout under the ECO | ports, pins, pin order, outline, clock tree and placement unchanged | unchanged | r12, sign-off frozen check |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks | r12's layout, commit `c46851a` |

The sign-off checks, the power of each workload and the notes of each run
are in `doc/release.rst` and the run records (`runs/r12_release_1_2.rst`
for release 1.2).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI set, which `.ci/run` calls: the sign-off command's design, bench, coverage and mutant checks, the flow through placement, the floorplan check, the equivalence proof and the early sign-off |
| `make synth`, `make floorplan`, `make place` | one flow stage each, into `build/ide_slice/` |
| `make final gds` | clock tree, routing, the repair stage, the final views and the GDS |
| `make handoff` | `build/ide_slice/handoff/` with the views, the routed timing reports of both modes at SS and FF, and the power reports of the three workloads |
| `make signoff` | the hand-off, the whole sign-off command on `signoff/ide_slice.toml` and the project's own checks (`make checks`). It stops first while the committed bump feed points or pin order differ from the layout. |
| `make power-sources`, `make pin-order` | renew the bump feed points of the sign-off configuration and `doc/pin_order.rst` after an outline or pin change |
| `make sim`, `make unit-ghash` | the testbench in the simulator, the GHASH unit bench |
| `make model` | the Murphi models (outside CI) |
| `make doc-picture` | the picture above, from the final layout |

The project needs the machine's synthesis, place-and-route, simulation and
equivalence tools (`tools/README.rst` names them, their versions and the
step that each runs), OpenROAD, Yosys, Verilator, KLayout, ImageMagick for
the picture, rumur for the models, and the installed `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Documents

- `doc/spec.rst`: the design specification (units, pipeline, memories, clocks, power, sizes and margins)
- `doc/interface.rst`: ports, formats, rules and registers
- `doc/floorplan.rst`: outline, macro and pin placement, power grid, clock plan
- `doc/integration.rst`: notes for the top level
- `doc/pin_order.rst`: every signal pin and bump of the layout (generated by `scripts/pin_order.py`)
- `doc/release.rst`: the releases, how each is rebuilt, their runs and what is open
- `doc/checks.rst`: the project's own checks and their results
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/model.rst`: the Murphi models and what they found
- `runs/README.rst`: the run table and records
- `tools/README.rst`: the tools and their steps

## Open items

- Setup at SS fell from +42.0 ps (r11) to +17.5 ps (r12) on the path from
  `fab_awready` through its new mask gate.
- The reset window case cannot see the masks of `aes_tx_ready` and
  `fab_awready`, and sees those of the ingress and the response channel
  only in part (findings H7 and H8). The mask's asynchronous fall into unit
  logic (H5) rests on reasoning alone.
- Mutant survivors 1, 18, 20, 91, 94 and 99 are answered in `tb/README.rst`,
  but only 94 by a proof.
- 2,091 of the 2,897 hold cells are needed by no mode and corner by the
  hold cell check's rule (r11), and no run removed them.
- The layout of release 1.3 (r13) is not yet built or signed off.

`doc/release.rst` lists every open item of each release.
