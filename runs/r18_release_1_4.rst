==================================================================
r18: release 1.4, one layout signed off at 1.2 GHz and at 1.06 GHz
==================================================================

Run r18 is the release run of release 1.4. It built commit ``62eba79`` in a
clean clone with an empty build folder. The RTL is release 1.3's. The
layout is built to the 1.2 GHz grade's constraints with the flow of trial
T25 (run record of r16) and signed off twice: by
``signoff/ide_slice_1200.toml`` at the grade's limits and by
``signoff/ide_slice.toml`` at the specification's. A first release run
(run r17, its own record) stopped in the 1.2 GHz sign-off on the slew of
the scan enable tree, which the ECO stage of ``62eba79`` repairs.

``make handoff gds check-power-sources check-pin-order THREADS=4`` built the
layout, the views and the hand-off of both grades in 33 minutes, and the
pin order and bump feed points equal the committed ones. ``make signoff
SIGNOFF_RECORD=--record THREADS=4`` then ran the sign-off command on each
configuration, one after the other, each followed by the own checks of its
grade. The layout is the one that the main build gave for the same
commit's flow (the final DEF is byte-identical), and its LEF is release
1.3's file byte for byte.

1. Sign-off
===========

The sign-off command on ``signoff/ide_slice_1200.toml`` ended **SIGNOFF
PASS** after 76 minutes, and the one on ``signoff/ide_slice.toml``, run
after the 1.2 GHz own checks, ended **SIGNOFF PASS** after 77 minutes. Each
passed 28 checks, with frozen, antenna, rebuilt, levels, faults and record
not applicable (the record check wrote each configuration's 19 figures to
``runs/signoff.csv``), and each passed all its goals. The own checks at
1.2 GHz that ``make signoff`` ran after the first sign-off all passed
(``runs/checks_r18_excerpt.txt``). The table gives the sign-off's main
figures at both grades.

============================== =================== =================== ==================
Figure                         Sign-off, 1.06 GHz  Sign-off, 1.2 GHz   Bound
============================== =================== =================== ==================
Setup at SS                    +54.8 ps            +3.8 ps             +42 ps; not
                                                                       negative
Hold at FF, at SS              +3.7 ps, +4.7 ps    +3.7 ps, +4.7 ps    not negative
Power on the workload          73.471 mW           82.877 mW           76.2 mW; 86.3 mW
Cell area                      17,722.6 um2        17,722.6 um2        at most 18,472 um2
Synthesized cells              92,314              92,314              at most 100,000
Static IR drop, VDD and VSS    1.00%, 1.02%        1.13%, 1.15%        at most 2.4%
DRC                            0 on 111 windows    0 on 111 windows    none
Mutants                        27 of 30, 17 of 20  27 of 30, 17 of 20  90% and 85%
Coverage                       99.51%, 96.65%      99.51%, 96.65%      99.5% and 96.65%
Throughput                     100%                100%                100%
Register latency and skew      356.6 ps, 39.8 ps   356.6 ps, 39.8 ps   as the own check
(sign-off's own figures)
============================== =================== =================== ==================

The own checks at 1.06 GHz, which ``make signoff`` runs after the second
sign-off, were still running when the session closed. They had all passed
with ``make checks GRADE=1060`` in the main build folder on the same
layout (its final DEF is byte-identical), and the excerpt gives those
lines. The release bars were not run.

2. Timing
=========

The table gives the routed timing reports of r18 at both grades against
r14, one session a mode, corner and grade (``make timing-reports``). Setup
is the worst slack over every group, hold the worst hold slack, and the
latency and skew are the ``clk`` register midpoints.

============== ============ ============ ============ ============ ============
Mode, corner   Figure       r14,         r18,         r18,         Unit
                            943 ps       943 ps       833 ps
============== ============ ============ ============ ============ ============
func SS        setup        +76.9        +57.6        +3.7         ps
func SS        hold         +10.1        +12.7        +12.7        ps
func FF        setup        +221.5       +188.0       +137.0       ps
func FF        hold         +4.8         +4.8         +4.8         ps
scan SS        setup        +2808.6      +2976.7      +2976.7      ps
scan FF        hold         +4.8         +4.8         +4.8         ps
func SS        latency      351.8        355.1        355.1        ps
func SS        skew         49.1         47.6         47.6         ps
func FF        latency      203.3        206.4        206.4        ps
func FF        skew         49.2         35.1         35.1         ps
============== ============ ============ ============ ============ ============

At 833 ps the worst groups at SS are the register paths (+3.7 ps), the
inputs (+6.6 ps) and the outputs (+6.7 ps). The ECO stage gave 47 cells of
the paths under its 3 ps margin their SLVT twins, set the three macro gates
of the key tables and the tracker to ICGx8DC SLVT, and changed 23 clock
cells for the skew, which fell from 52.7 to 47.6 ps at SS. Its design
repair, with the scan enable's case analysis lifted, resized 13 cells and
added 8 buffers against the slew on the scan enable tree (run record of
r17). It added 137 cells and rerouted 381 nets with no router marker left.

The macro clock pins read 46.6 to 47.3 ps at the hold banks, 48.4 and
51.6 ps at the key tables, 58.0 and 58.1 ps at the tracker and 53.6 to
58.2 ps at the window banks at SS, in a timing session on the final views
of the same flow, so finding J1 is closed at SS. TT was not read.

3. Cells and area
=================

``scripts/cell_kinds.py`` gave the cells that layout added to each
synthesized netlist by kind. Synthesis at 833 ps gave 92,314 cells against
91,501 at 943 ps. The table gives the final layouts of r14 and r18, with
tap, row end and filler cells left out.

================================= ======== ======== ======== ========
Kind                              r14      r14 um2  r18      r18 um2
================================= ======== ======== ======== ========
Input port buffers                409      29.8     407      29.7
Output port buffers               388      39.6     388      39.6
Clock tree buffers                3,062    399.5    3,143    424.8
Hold buffers                      788      59.0     1,197    90.6
Setup repair buffers              7,462    560.8    8,657    623.7
Setup repair, rebuilt logic       1,759    166.6    1,546    153.2
Slew and load buffers             235      21.5     248      22.3
Scan enable buffers               1,170    119.4    985      98.6
Scan output buffers               16       1.1      16       1.2
Tie cells                         112      4.9      111      4.9
Added cells                       15,401   1,402.2  16,698   1,488.6
Buffers and inverters removed     1,043    -65.7    1,357    -96.1
Logic removed                     1,335    -153.7   1,300    -147.6
Placed cells without tie cells    104,410           106,242
================================= ======== ======== ======== ========

The hold buffers rose by 409 to 1,197, all of them needed by a mode and
corner in the own hold cell check, against its bound of 1,200. The rise was
not traced by path. The build has 9.0% of its cells in SLVT against 5.4%,
and the ECO stage gave the repair 3 ps more hold uncertainty, as in r14.
The scan enable tree has 185 buffers
fewer, since the stitch built it on another placement. Cell area in the
flow's final report is 17,717.6 um2 against 17,588 um2.

4. Power
========

The own power check gave the workloads at both grades. The table gives
standard-cell power by group and the ratios, with r14 beside them.

================================ ============ ============ ============
Figure (mW or %)                 r14, 1.06    r18, 1.06    r18, 1.2
                                 GHz          GHz          GHz
================================ ============ ============ ============
Full load, clock network         4.103        4.287        4.813
Full load, sequential            6.485        6.643        7.492
Full load, combinational         11.747       12.309       13.942
Full load, standard cells        22.335       23.240       26.247
Full load, macros, Liberty       8.688        8.652        9.540
Full load, total of the check    73.024       73.892       83.357
Idle, clock network              0.775        0.865        0.936
Idle, sequential                 0.385        0.450        0.482
Idle, combinational              1.158        1.422        1.484
Idle, standard cells             2.317        2.737        2.902
Idle, macros, Liberty            1.418        1.418        1.418
Quarter, clock network           2.295        2.494        2.788
Quarter, sequential              2.079        2.172        2.435
Quarter, combinational           3.838        4.132        4.552
Quarter, standard cells          8.213        8.799        9.775
Quarter, macros, Liberty         3.188        3.181        3.411
Idle ratio                       10.37        11.78        11.06
Quarter-load ratio               36.77        37.86        37.24
================================ ============ ============ ============

Idle standard-cell leakage is 1.461 mW at both grades. At 1.06 GHz the idle
ratio is 0.22 points under its limit, the tightest margin of the release.

5. Not run or not checked
=========================

- The release bars (``signoff run --release``) were not run at either
  grade, and the own checks of r18 at 1.06 GHz did not end in its session.
- TT slews at the macro clock pins were not read.
- No flat timing of a top with this block was made.
