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

![Routed layout, run r24](doc/layout.png)

**State.** Main holds release 1.5, signed off at both grades in run r24:
the RTL of release 1.4 with three repairs (`STATUS.READY` after a core
reset without `pclk`, the logging of a read still open at a start and then
cancelled, and a start that meets a MAC failure in its own cycle), laid out
with the release 1.4 flow at the 1.2 GHz grade's constraints and four steps
added in release 1.5: a leakage step at the end of the ECO stage, the clock
root buffer moved to its loads' centroid, 6 ps more hold margin for the
inputs, and hold cells over a slew limit moved to their loads. Run r24
built commit `a771b6e` in a clean clone with an empty build folder. Both
sign-offs ended **SIGNOFF PASS**, and every own check passed at both
grades. The release bars (`signoff run --release`) passed at both
grades on the same build. Commit `d5650bc` then added one case to the
testbench's `cancel_revoke` run, for a read cancelled before a start
while it still holds its hold slot; the RTL and layout are unchanged, and
the sign-off command's lock, design, bench, coverage and mutant checks
passed on it at 1.06 GHz and its gatesim check at 1.2 GHz, but no whole
sign-off has run on that bench.
The figures below are r24's and come from commit `a771b6e`. No functional ECO is part of the layout; the
handshake ECO of release 1.2, with its patches, stage and configuration,
runs at commit `6b23bec`.

## Targets and results

The table gives the targets against the results of r24 at each grade, with
the check that gave each figure. Where a target is the same at both grades,
one figure stands for both.

| Target | Specification | 1.06 GHz (r24) | 1.2 GHz (r24) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | +42 ps at 943 ps; not negative at 833 ps | +66.6 ps | +6.8 ps | sign-off |
| Hold, every mode and corner | no negative slack | +1.3 ps at FF | +1.3 ps at FF | sign-off |
| Slew and load limits | none over | none over (worst slew 300.8 ps against 320 ps) | none over (worst slew 300.8 ps against 320 ps) | sign-off |
| `clk` register latency at SS | at most 360 ps | 359.1 ps | 359.1 ps | own clock budget check |
| `clk` register skew at SS | at most 51.6 ps | 47.5 ps | 47.5 ps | own clock budget check |
| Hold repair cells | at most 1,200 | 843, of which 618 needed by a mode and corner | the same | own hold cell check |
| Cells | at most 100,000 synthesized | 92,304 synthesized (the sign-off's count), 106,924 routed | the same | sign-off goal |
| Cell area | at most 18,472 um2 | 17,820.7 um2 | the same | sign-off goal |
| Throughput | 100% | 100% | 100% | sign-off goal |
| Power on the workload | at most 76.2 mW; at most 86.3 mW | 72.553 mW | 81.895 mW | sign-off goal |
| Idle power | at most 12% of full load | 10.17% | 9.65% | own power check |
| Quarter-load power | at most 40% of full load | 36.82% | 36.35% | own power check |
| Macro Liberty power in idle | views' leakage alone | 1.418 mW | 1.418 mW | own power check |
| SRAM enables | none in idle, addressed banks only | held | held | own check |
| Flops behind clock gates | at least 95% | 98.91% | the same | own check |
| Vt mix | SLVT at most 25% | 1.68% of 107,039 cells | the same | own check |
| Macro clock pin slew at SS | tree's aim of 60 ps | 46.1 to 60.00 ps, but 60.04 ps at the tracker's `wclk` (**not met** by 0.04 ps) | the same | timing session on the layout |
| Static IR drop | 2.4% at full load | 0.85% VDD, 0.95% VSS | 0.97% VDD, 1.07% VSS | sign-off |
| DRC | none | 0 on 111 windows | 0 on 111 windows | sign-off |
| Mutants killed | no lower than 1.3's (27 of 30, 17 of 20) | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off goals |
| Coverage | no lower than 1.3's (99.5%, 96.65%) | 99.63% of lines, 96.81% of branches | 99.63% of lines, 96.81% of branches | sign-off goals |
| Die, pins and pin order | those of release 1.3 | 281.880 x 187.920 um, pin order check passed on r24 | the same | pin order check |

The sign-off checks, the power of each workload, the trials and the notes
of each run are in `doc/release.rst` and the run records
(`runs/r19_release_1_5_first.rst` to `runs/r23_release_1_5.rst` for the
trials of release 1.5, and `runs/r24_release_1_5.rst` for its release run).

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

- Finding J1 is not met at the tracker: its `wclk` pin reads 60.04 ps at
  SS, 0.04 ps over the tree's aim of 60 ps, and `rclk` 60.00 ps. TT was
  not read.
- The `clk` register latency meets its bound of 360 ps by 0.9 ps (359.1 ps
  at SS), after the tree stage's root buffer move. The same flow without
  the move gave 373.1 ps on the same RTL (run record of r21).
- The sign-off's own register latency reads 360.3 ps at both grades,
  against 359.1 ps in the routed reports that the own check bounds at
  360 ps. The sign-off does not judge it.
- Setup at 833 ps is met by +6.8 ps at SS in sign-off. Hold at FF is met
  by +1.3 ps, where a top that times the block flat may read a few ps
  less; no such run was made.
- Of the 843 hold repair cells, 225 are needed by no mode and corner, 117
  of them within 5 ps, and were left in place.
- No whole sign-off has run on the bench since `d5650bc`. Its netlist runs
  passed in a run of the sign-off's gatesim check alone at 1.2 GHz on the
  r24 layout; at 1.06 GHz they were not run.
- The interrupt latency table of the interface reference rests
  on reading the RTL and a probe of the bench, not on a committed check.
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
- Most of the 9,546 setup repair buffers come from timing-driven global
  placement, and whether all are needed was not tested in groups (trials
  T13 and T14 of release 1.3).
- The flow's results move by tens of ps between small changes of the tree
  stage (run record of r16), so a change there is judged on a routed run.

`doc/release.rst` lists every open item of each release.
