=====================================================================
r20: release 1.5 with two repairs, laid out and signed off
=====================================================================

Run r20 was the release run of release 1.5 with its first two repairs. It
built commit ``b87b454`` in a clean clone with an empty build folder, and
both sign-offs passed. A third repair of the same release (a MAC failure in
the cycle of a start) followed, so release 1.5 was laid out again in r21,
its own record, and r20 stands as the signed-off layout of the first two. Release 1.5 repairs two faults of
the release 1.3 RTL, which release 1.4 laid out unchanged: the register
interface could stay dead after a core reset while ``pclk`` was stopped or
slow, and a read still open at a start and then cancelled was never
logged. Both repairs are in the RTL. The layout is a new run of the release
1.4 flow at the 1.2 GHz grade's constraints, with a leakage step added at
the end of the ECO stage after the first release run (r19, its own record)
failed the idle ratio. A first clone for r20, at commit ``4c5ee58``, was
stopped in its hand-off, because that commit's bench had 14 runs, over the
sign-off's limit of 12, which CI found. Commit ``b87b454`` moved the two
new cases to the ends of two existing tests and changed nothing that the
layout reads.

1. Faults and repairs
=====================

**STATUS.READY after a core reset.** The APB side took ``STATUS.READY``
through a synchronizer without a reset, and an arming flag let the
synchronized value count only once a ``pclk`` edge after the release of the
synchronized core reset had seen it low. When no ``pclk`` edge fell between
that release and the end of the clearing (``pclk`` stopped just after
``rst_n`` rose, stopped through the reset, or running at 1 to 2.5 MHz), the
synchronizer already held 1 again, the flag stayed clear, and every core
register access ended with ``apb_pslverr`` until the next core reset with
``pclk`` running. The synchronizer now takes the synchronized core reset as
its asynchronous reset, so it holds 0 from the start of a core reset with
or without ``pclk``, and the flag is gone. The other ``pclk``-side states
that follow core-side levels were read for the same cause: the register
crossing's acknowledge synchronizer is reset by the APB half's reset, which
includes the synchronized core reset, and the interrupt synchronizer
follows its level and waits for no change.

**A read open at a start.** A start marks every slot of the stream as
failed, and the release logs such a slot once with cause 7 unless it is
marked dropped. A cancel set the dropped mark even after the start, so a
read that was still open at the start and was cancelled after it left no
entry. Each hold slot now has a started flag, set by the start and cleared
with the slot, and a cancel marks the slot dropped only while that flag is
clear. A revocation still drops the slot unlogged, and a read open when its
stream fails by a MAC failure and is then cancelled stays unlogged. The
repair adds 64 flops to the hold buffer and removes the arming flag.

2. Tests
========

Two directed cases were added to the testbench, and the scoreboard now
keeps a read that is open at a start and logs it with cause 7 when it
leaves its queue. The sign-off command takes at most 12 testbench runs, so
each case runs at the end of an existing test rather than as a run of its
own. ``reset_core`` ends with three core resets that no ``pclk`` edge
follows before the clearing ends (``pclk`` stopped from 2 ns after the
release of ``rst_n`` for 400 ``clk`` cycles, ``pclk`` at 2 MHz throughout,
and ``pclk`` stopped through the whole reset), each followed by reads of
``STATUS`` and ``IRQ_ENABLE``. ``cancel_revoke`` ends, after a core reset,
with the open read, start and cancel of the repair, then a read cancelled
before the start, a read revoked after the start, a read open at a MAC
failure and cancelled, and a read open at a MAC failure and a later start.
The table gives both tests on the release 1.4 RTL (commit ``2727884``) and on
the repaired RTL, in Verilator at 943 ps.

================= ========================================== ===============
Test              Release 1.4 RTL                            Repaired RTL
================= ========================================== ===============
``reset_core``    fail: ``STATUS reads 00000000 with pslverr pass, 73,018
                  0 12 pclk cycles after the clearing`` in
                  all three cases, ``read of 000c answered
                  with pslverr 1``
``cancel_revoke`` fail: ``read open at the start, then         pass, 75,740
                  cancelled: ERROR_COUNT of cause 7 rose by
                  0, expected 1`` and ``LAST_ERROR reads
                  00000000, expected 00140107``
================= ========================================== ===============

All 12 runs passed in the bench check of both sign-offs of r20. Three of the four further cases of the open read pass on the
release 1.4 RTL too. The two cases that must stay unlogged were seen to
fail on a copy of the repaired RTL in which the cancel was gated by the
failed flag and the revocation by the started flag. The case of a cancel
before the start was never seen to fail on a bad input.

3. Sign-off
===========

The hand-off (``make handoff gds check-power-sources check-pin-order
THREADS=4``) took 53 minutes and passed its power source and pin order
checks. Its final DEF is byte-identical to the main build folder's on the
same commit. ``make signoff SIGNOFF_RECORD=--record`` then ran the sign-off
command on ``signoff/ide_slice_1200.toml``, which ended **SIGNOFF PASS**
after 120 minutes. To save time, ``make signoff`` was then stopped, and its
remaining steps were started by hand with the same commands, side by side:
the sign-off command on ``signoff/ide_slice.toml`` with ``--record``, which
ended **SIGNOFF PASS** after 111 minutes, and ``make checks GRADE=1200``
and ``make checks GRADE=1060``, which passed every own check in 8 and 7
minutes (``runs/checks_r20_excerpt.txt``). Each sign-off passed 28 checks,
with frozen, antenna, rebuilt, levels, faults and record not applicable,
and all its goals. The record check wrote each configuration's 19 figures
to ``runs/signoff.csv`` in r20's clone. That clone was lost with the
session before the rows were copied, so the figures lines of
``runs/signoff_r20_1200_excerpt.txt`` and ``runs/signoff_r20_1060_excerpt.txt``
are their only copy. The table gives the sign-off's main figures.

============================== =================== =================== ==================
Figure                         Sign-off, 1.06 GHz  Sign-off, 1.2 GHz   Bound
============================== =================== =================== ==================
Setup at SS                    +57.8 ps            +6.8 ps             +42 ps; not
                                                                       negative
Hold at FF, at SS              +2.6 ps, +17.1 ps   +2.6 ps, +17.1 ps   not negative
Power on the workload          72.800 mW           82.172 mW           76.2 mW; 86.3 mW
Cell area                      17,870.1 um2        17,870.1 um2        at most 18,472 um2
Synthesized cells              92,298              92,298              at most 100,000
Static IR drop, VDD and VSS    0.96%, 1.03%        1.09%, 1.17%        at most 2.4%
DRC                            0 on 111 windows    0 on 111 windows    none
Mutants                        27 of 30, 17 of 20  27 of 30, 17 of 20  90% and 85%
Coverage                       99.63%, 96.81%      99.63%, 96.81%      99.5% and 96.65%
Throughput                     100%                100%                100%
Register latency and skew      354.7 ps, 46.3 ps   354.7 ps, 46.3 ps   as the own check
(sign-off's own figures)
============================== =================== =================== ==================

The sign-off's hold slack at FF (+2.6 ps) is 2.2 ps under the routed
report's +4.8 ps, and its SS hold (+17.1 ps) is 0.3 ps over it. The
difference was not traced. The mutant figures sit exactly at the goals of
90% and 85%.

4. Timing
=========

The table gives the routed timing reports of r20 at both grades against
r18, one session a mode, corner and grade (``make timing-reports``, in the
hand-off folder). Setup is the worst slack over every group, hold the worst
hold slack, and the latency and skew are the ``clk`` register midpoints.

============== ============ ============ ============ ============ ============
Mode, corner   Figure       r18,         r18,         r20,         r20,
                            943 ps       833 ps       943 ps       833 ps
============== ============ ============ ============ ============ ============
func SS        setup        +57.6        +3.7         +57.2        +6.2
func SS        hold         +12.7        +12.7        +16.8        +16.8
func FF        setup        +188.0       +137.0       +199.9       +148.9
func FF        hold         +4.8         +4.8         +4.8         +4.8
scan SS        setup        +2976.7      +2976.7      +3045.2      +3045.2
scan FF        hold         +4.8         +4.8         +4.8         +4.8
func SS        latency      355.1        355.1        353.7        353.7
func SS        skew         47.6         47.6         49.8         49.8
func FF        latency      206.4        206.4        205.7        205.7
func FF        skew         35.1         35.1         39.2         39.2
============== ============ ============ ============ ============ ============

At 833 ps the worst groups at SS are the inputs (+6.2 ps), the register
paths and the outputs (+9.3 ps each). Before its repairs the ECO stage read
-2.5 ps of setup and -10.8 ps of hold in its own session. It gave 30 cells
of the paths under its margin their SLVT twins, set the three macro gates
of the key tables and the tracker to ICGx8DC SLVT, trimmed the register
skew from 59.4 to 47.5 ps with 13 clock cells, added 636 cells with its
repairs and rerouted 1,913 nets with no router marker left. Its leakage
step then gave 10,857 of the 11,647 SLVT cells with 20 ps of slack or more
their LVT twins. The routed reports read 0.9 ps more setup slack at 833 ps
and 6.6 ps more hold slack at SS (0.4 ps more at FF) than r19, which had
no leakage step.

The macro clock pins read 46.3 to 47.6 ps at the hold banks, 48.9 and
50.6 ps at the key tables, 55.7 to 59.4 ps at the window banks, and 60.9 and
60.4 ps at the tracker's two clock pins at SS, in a timing session on the
main build's final layout, which is byte-identical to r20's, with the
1.2 GHz constraints. The tracker is 0.9 ps over the tree's slew aim of
60 ps, against 58.1 ps in r18, so finding J1 is not met there at SS. TT
was not read.

5. Cells and area
=================

``scripts/cell_kinds.py`` gave the cells that layout added to the
synthesized netlist by kind. Synthesis gave 92,298 cells against 92,314 for
release 1.4, although the repair adds 64 flops. The difference was not
traced by unit. The table gives the final layouts of r18 and r19, with
tap, row end and filler cells left out. The leakage step only swaps cells
for their LVT twins, so r20 has r19's counts (107,510 placed cells and
1,005 hold buffers in r20's final report), and its areas differ only by the
swaps.

================================= ======== ======== ======== ========
Kind                              r18      r18 um2  r19      r19 um2
================================= ======== ======== ======== ========
Input port buffers                407      29.7     410      29.9
Output port buffers               388      39.6     388      39.6
Clock tree buffers                3,143    424.8    3,124    417.5
Hold buffers                      1,197    90.6     1,005    71.8
Setup repair buffers              8,657    623.7    9,546    701.6
Setup repair, rebuilt logic       1,546    153.2    637      71.8
Slew and load buffers             248      22.3     211      21.3
Scan enable buffers               985      98.6     1,170    119.4
Scan output buffers               16       1.2      16       1.3
Tie cells                         111      4.9      113      4.9
Added cells                       16,698   1,488.6  16,620   1,479.2
Buffers and inverters removed     1,357    -96.1    786      -68.5
Logic removed                     1,300    -147.6   507      -56.9
Placed cells without tie cells    106,242           107,510
================================= ======== ======== ======== ========

After the leakage step the layout has 1.53% of its cells in SLVT, against
9.00% in r18 and 11.62% in r19, and 98.91% of its flops behind a clock
gate. The scan chains
hold 1,526 or 1,527 flops each.

6. Power
========

The own power check gave the workloads at both grades
(``runs/power_r20_1060.rst`` and ``runs/power_r20_1200.rst``, from r20's
hand-off). The table gives standard-cell power by group and the ratios,
with r18 beside them.

================================ ============ ============ ============ ============
Figure (mW or %)                 r18, 1.06    r18, 1.2     r20, 1.06    r20, 1.2
                                 GHz          GHz          GHz          GHz
================================ ============ ============ ============ ============
Full load, clock network         4.287        4.813        4.100        4.602
Full load, sequential            6.643        7.492        6.523        7.356
Full load, combinational         12.309       13.942       11.915       13.547
Full load, standard cells        23.240       26.247       22.539       25.505
Full load, macros, Liberty       8.652        9.540        8.686        9.579
Idle, clock network              0.865        0.936        0.852        0.923
Idle, sequential                 0.450        0.482        0.412        0.442
Idle, combinational              1.422        1.484        0.962        1.022
Idle, standard cells             2.737        2.902        2.226        2.388
Quarter, standard cells          8.799        9.775        8.221        9.183
Quarter, macros, Liberty         3.181        3.411        3.188        3.420
Idle ratio                       11.78        11.06        9.88         9.36
Quarter-load ratio               37.86        37.24        36.48        36.01
================================ ============ ============ ============ ============

The leakage step took idle standard-cell power at 1.06 GHz from 3.073 mW
in r19 to 2.226 mW, and the idle ratio from 13.04% to 9.88%.

7. Not run or not checked
=========================

- The release bars (``signoff run --release``) were not run at either
  grade.
- TT slews at the macro clock pins were not read, and the tracker's clock
  pins are 0.9 ps over the slew aim at SS.
- No flat timing of a top with this block was made.
- The case of a cancel before the start was never seen to fail on a bad
  input.
- The interrupt latency table of the interface comes from reading the RTL
  and from a probe, and no committed check measures it.
