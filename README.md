# Bagley-IDE: `ide_slice`

`ide_slice` is the inbound IDE integrity and access checker of one slice of
an accelerator's PCIe host port. It takes encrypted posted writes and read
completions from the PCIe controller at one 128-bit beat per cycle, checks
each TLP against its stream and the owner's address windows, has the
AES-CTR engine next door decrypt it, authenticates it with GHASH over
GF(2^128), holds the plaintext until the MAC and ownership are confirmed,
restores request order per stream, and writes verified data to the fabric
over AXI4. It is built flat in ASAP7 at 1.06 GHz with eleven SRAM macros,
from SystemVerilog RTL through a Tcl flow driven by make. Since release 1.4
the same layout also serves a faster speed grade with the core clock at
1.2 GHz.

![Routed layout, run r18](doc/layout.png)

**State.** Main holds release 1.4: one layout of the release 1.3 RTL, built
at the 1.2 GHz grade's constraints (833 ps, port budgets scaled with the
period) and signed off at both grades, with the abstract, pins and pin
order of release 1.3. Run r18 built it from commit `62eba79` in a clean
clone with an empty build folder, and `make signoff` ran both sign-off
configurations one after the other. At 1.2 GHz
(`signoff/ide_slice_1200.toml`) it ended **SIGNOFF PASS** with 28 checks,
and at 1.06 GHz (`signoff/ide_slice.toml`) **SIGNOFF PASS** with 28
checks, each with its goals among them. Every own check at 1.2 GHz passed
in the run, and every own check at 1.06 GHz passed on the same layout in
the main build folder. The pending list is empty. The release bars
(`signoff run --release`) were not run at either grade. The figures below
are r18's and come from commit `62eba79`.

## Targets and results

The table gives the targets against the results of r18 at each grade, with
the check that gave each figure. Where a target is the same at both grades,
one figure stands for both.

| Target | Specification | 1.06 GHz (r18) | 1.2 GHz (r18) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | +42 ps at 943 ps; not negative at 833 ps | +54.8 ps | +3.8 ps | sign-off |
| Hold, every mode and corner | no negative slack | +3.7 ps at FF, +4.7 ps at SS | the same | sign-off |
| `clk` register latency at SS | at most 360 ps | 355.1 ps | 355.1 ps | own clock budget check |
| `clk` register skew at SS | at most 51.6 ps | 47.6 ps | 47.6 ps | own clock budget check |
| Hold repair cells | at most 1,200 | 1,197, all needed by a mode and corner | the same | own hold cell check |
| Cells | at most 100,000 synthesized | 92,314 synthesized, 106,242 routed | the same | sign-off goal |
| Cell area | at most 18,472 um2 | 17,722.6 um2 | the same | sign-off goal |
| Throughput | 100% | 100% | 100% | sign-off goal |
| Power on the workload | at most 76.2 mW; at most 86.3 mW | 73.5 mW | 82.9 mW | sign-off goal |
| Idle power | at most 12% of full load | 11.78% | 11.06% | own power check |
| Quarter-load power | at most 40% of full load | 37.86% | 37.24% | own power check |
| Macro Liberty power in idle | views' leakage alone | 1.418 mW | 1.418 mW | own power check |
| SRAM enables | none in idle, addressed banks only | held | held | own check |
| Flops behind clock gates | at least 95% | 98.90% | the same | own check |
| Vt mix | SLVT at most 25% | 9.00% | the same | own check |
| Macro clock pin slew at SS | tree's aim of 60 ps | 46.6 to 58.2 ps | the same | timing session on the layout |
| Static IR drop | 2.4% at full load | 1.00% VDD, 1.02% VSS | 1.13% VDD, 1.15% VSS | sign-off |
| DRC | none | 0 on 111 drawn windows of 551 | the same | sign-off |
| Mutants killed | no lower than 1.3's (27 of 30, 17 of 20) | 90% (27 of 30), 85% (17 of 20) | the same | sign-off goals |
| Coverage | no lower than 1.3's (99.5%, 96.65%) | 99.51% of lines, 96.65% of branches | the same | sign-off goals |
| Die, pins and pin order | those of release 1.3 | 281.880 x 187.920 um, LEF equal to 1.3's, pin order check passed | the same | pin order check, LEF compared |

The sign-off checks, the power of each workload, the trials and the notes
of each run are in `doc/release.rst` and the run records
(`runs/r15_r14_at_833ps.rst`, `runs/r16_grade_1200_trials.rst`,
`runs/r17_release_1_4_first.rst` and `runs/r18_release_1_4.rst` for release
1.4).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the CI set, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at 1.06 GHz, the flow through placement, the floorplan check, the equivalence proof and the early sign-off of both configurations |
| `make synth`, `make floorplan`, `make place` | one flow stage each, into `build/ide_slice/` |
| `make final gds` | clock tree, routing, the repair stage, the final views and the GDS |
| `make handoff` | `build/ide_slice/handoff/` with the views, and for each grade the routed timing reports and constraints of both modes at SS and FF and the power reports of the three workloads |
| `make signoff` | the hand-off, the whole sign-off command on `signoff/ide_slice_1200.toml` and then on `signoff/ide_slice.toml`, each followed by the project's own checks of its grade (`make checks GRADE=1200`, `GRADE=1060`). It stops first while the committed bump feed points or pin order differ from the layout. |
| `make timing-reports GRADE=1060` | the routed timing reports of one grade; `GRADE` also picks the grade of `make checks` (default 1200) |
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

- The release bars of both grades have not run.
- Setup at 833 ps is met by 3.8 ps at SS in sign-off, and the last paths
  were closed by threshold swaps in the ECO stage. Hold at FF is met by
  3.7 ps, where a top that times the block flat may read a few ps less; no
  such run was made.
- The layout holds 1,197 hold repair cells against the bound of 1,200, and
  the idle ratio at 1.06 GHz is 11.78% against 12%, so little room is left
  on either.
- The macro clock pins meet the tree's slew aim at SS (46.6 to 58.2 ps in
  r18); TT was not read.
- The scan enable tree is kept from the repairs only from the tree stage
  on, and the stages before it put weak inverters into it. The ECO stage
  repairs their slew with the enable's case analysis lifted (run record of
  r17), but the tree itself is not kept whole from the stitch on.
- The reset window case cannot see the masks of `aes_tx_ready` and
  `fab_awready`, and sees those of the ingress and the response channel
  only in part (findings H7 and H8). The mask's asynchronous fall into unit
  logic (H5) rests on reasoning alone.
- Mutant survivors 1, 18, 20, 91, 94 and 99 are answered in `tb/README.rst`,
  but only 94 by a proof.
- The netlist runs of the workload draw other traffic than the RTL run,
  because the simulator orders the bench's random draws by process (r13
  record, section 7).
- Most of the 8,657 setup repair buffers come from timing-driven global
  placement, and whether all are needed was not tested in groups (trials
  T13 and T14 of release 1.3).
- The flow's results move by tens of ps between small changes of the tree
  stage (run record of r16), so a change there is judged on a routed run.

`doc/release.rst` lists every open item of each release.
