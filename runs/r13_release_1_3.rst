=================================================================
r13: release 1.3, the ECO in the RTL and the layout built again
=================================================================

Release 1.3 takes the handshake masks of release 1.2 into the RTL and builds
the layout again from it, to recover the clock latency, the hold repair and
the setup margin that releases 1.1 and 1.2 gave away. The die, the pins and
their order, the macro places and the power grid are those of release 1.2.
Run r13 built commit ``b4303f6`` from a clean clone with an empty build
folder: ``make signoff SIGNOFF_RECORD=--record THREADS=4`` synthesized the
merged RTL, built the layout to GDS, and ran the sign-off command and the own
checks.

The run took 128 minutes. The sign-off command ended SIGNOFF PASS with 28
checks passed, its goals among them: setup at SS rose from +17.5 ps (r12) to
+81.1 ps, power on the workload fell from 72.713 to 72.590 mW and cell area
from 17,649.1 to 17,593.0 um2. The hold cell check found 791 hold cells
against 2,897, and the ``clk`` register latency at SS fell from 423.4 to
363.6 ps with 49.3 ps of skew. The latency misses its bound of 360 ps by
3.6 ps and stands in the pending list, and every other own check passed. A
first run of the previous commit (r13a) failed the electrical check on the
scan enable tree (section 9).

1. Plan
=======

The merge applies the ECO's RTL and testbench patches of release 1.2 to the
1.1 sources, exactly, and the testbench then equals the locked one. The
ECO's patches, layout script and sign-off configuration left the build. No
further RTL change was made. The masks of ``aes_tx_ready`` and
``fab_awready``, which finding H7 showed to change nothing at a port or
macro, stay, so that each unit's accept equals its port's handshake (IDE
slice design specification, section 6.5).

Five flow changes follow from the traces in sections 2 to 4 and the first
sign-off run.

==================================== ===========================================
Change                               Reason
==================================== ===========================================
Macro clock gates are leaves of the  Each macro gate had a root buffer of its own
tree (``flow/cts.tcl``)              and was balanced like a leaf gate, which made
                                     the lookup branch the deepest (section 2)
No hold repair on the tree, only     The repair padded ends that met hold, on
misses beyond 20 ps on global        estimated wires and before the setup repair
routes, and the repair on extracted  resized the paths again (section 4)
wires in the ECO stage
Setup repair at the tree stage aims  The compare path out of window bank 2 stayed
at 50 ps instead of 10               at +23.6 ps with 10 (trial t1)
The buffer next to each port is      The setup repair folded a placement buffer
kept                                 at ``fab_awready`` and ``fab_wready`` into
                                     logic, which the electrical check refuses
The scan enable tree is kept as      A repair shrank one of its buffers below its
stitched                             slew limit on a net that no mode times
                                     (section 9)
==================================== ===========================================

2. Clock tree trace
===================

``scripts/clock_paths.tcl`` (``make clock-paths``) follows the ``clk`` path
of the mean, latest and earliest register level by level, with each cell's
master, the fanout of the net that it drives, its distance to the centroid
of its loads and the net's length, and counts the buffers and gates of every
register's path. It was run on the routed release 1.2 layout of r12, on the
r09 layout built again from commit ``d19d600`` (which gave r09's figures
exactly, 378.1 ps and 39.4 ps), on the tree stage of r10, and on r13. Late
arrivals are at SS in the ``func`` mode, and latency is the mean of the
registers' midpoints between early and late arrival, as the integration
notes hand it to the top level.

The table gives the mean over all registers.

=================================== ======== ======== ======== ========
Figure (mean per register)          r09      r10 tree r12      r13
=================================== ======== ======== ======== ========
Buffers on the path                 6.18     6.73     8.10     5.37
Buffers before the first gate       2.19     2.20     3.66     1.39
Buffers between gates               2.77     3.26     3.17     2.67
Buffers after the last gate         1.23     1.27     1.27     1.31
Buffers driving one load            0.95     0.94     2.67     0.47
Latency, tree stage estimate (ps)   390.0    409.2    434.3    375.7
Latency, routed (ps)                378.1             423.4    363.6
=================================== ======== ======== ======== ========

The table gives the registers by buffers on their path.

======== ======== ======== ========
Buffers  r09      r12      r13
======== ======== ======== ========
4        1,951    0        2,090
5        4,072    0        12,979
6        6,402    1,560    7,403
7        11,230   5,244    1,774
8        591      6,751    0
9        0        10,691   0
======== ======== ======== ========

The gates on each path are the same in every release, two on 70% of the
registers and three on 27%, because they are RTL structure. The leaf
clusters hold 8.4 registers a leaf buffer in r09, 8.7 in r12 and 8.5 in r13,
which the 60 ps slew aim at SS limits, not the cluster size of 24.

The mean register path of r12 (``u_stream_table.g_stream[18].posted_count[18]``,
late 454.1 ps, midpoint 423.4 ps) is given level by level in the next table.
Distances are in um and arrivals in ps.

===== ========== ======== ====== ========= ======== =============================
Level Cell       Fanout   HPWL   Centroid  Out arr  Instance
===== ========== ======== ====== ========= ======== =============================
1     BUFx12     1        118.8  118.8     45.0     ``clkbuf_0_clk`` (at the port)
2     BUFx8      6        217.1  6.5       115.8    ``clkbuf_leaf_0_clk``
3     BUFx8      3        72.6   8.9       179.8    ``clkbuf_leaf_1_clk``
4     BUFx4      1        3.3    3.3       216.5    ``clkbuf_3_2__f_clk``
5     BUFx4      1        1.4    1.4       245.4    ``clkbuf_leaf_5_clk``
6     ICGx4      1        6.7    6.7       268.5    ``u_table_root_gate``
7     BUFx12     15       125.2  6.3       309.4    ``clkbuf_0__16108_``
8     BUFx8      7        10.1   2.3       364.2    ``clkbuf_leaf_6__16108_``
9     ICGx3      1        2.6    2.6       392.1    ``g_stream[18].u_posted_gate``
10    BUFx12     6        50.5   1.7       423.8    ``clkbuf_0_u_stream_table__00148_``
11    BUFx6f     11       10.6   0.2       453.5    ``clkbuf_leaf_1_...``
===== ========== ======== ====== ========= ======== =============================

The mean register path of r09 (``u_hold_buffer.g_slot[6].address[10]``, late
406.8 ps, midpoint 378.1 ps) is given the same way.

===== ========== ======== ====== ========= ======== =============================
Level Cell       Fanout   HPWL   Centroid  Out arr  Instance
===== ========== ======== ====== ========= ======== =============================
1     BUFx12     6        190.9  23.1      98.9     ``clkbuf_0_clk`` (at the centre)
2     ICGx5      2        147.3  21.1      155.4    ``u_hold_root_gate``
3     BUFx12     6        82.1   7.1       212.0    ``clkbuf_1_1__f__16109_``
4     BUFx12     13       80.5   2.8       268.2    ``clkbuf_leaf_4__16109_``
5     ICGx5      4        71.4   7.9       323.3    ``g_slot[6].u_state_gate``
6     BUFx6f     5        51.4   4.4       368.1    ``clkbuf_leaf_1_u_hold_buffer__01320_``
7     ICGx2      7        7.9    0.5       406.2    ``u_hold_buffer.clockgate$_81``
===== ========== ======== ====== ========= ======== =============================

The latest register of r12 (``u_egress.fab_awaddr[4]``, late 473.0 ps)
passes eight buffers and three gates, among them the root buffer at the port,
a BUFx12 that drives two loads 73 um away, and a leaf BUFx4 with 80 ps of
slew at its input. The earliest (``u_egress.w_active``, late 419.0 ps)
passes eight buffers and two gates, three of them driving one load.

2.1 Cause of each added level
-----------------------------

Three causes were found. Each was checked on the trace, and the first two
by building the tree stage again.

- r10 added a level between the gates. The table root gate was placed
  48.5 um from the centroid of its 5,418 registers (4.0 um in r09), and its
  branch, one of those that set the tree's latency, needed five to seven
  buffers below the gate instead of four to six. The 3:2 die is not a cause
  through distance, because the port-to-root distance stayed the same
  (117.9 against 118.3 um) and the die is 1.24 um wider. It changed the
  placement.
- r11 and r12 added a level before the first gate. The root buffer was
  placed 17 um from the port, driving one load 119 um away, and a BUFx8 at
  the centre became the real root (fanout 6, 217 um of wire, 80 ps of
  slew). The port entry fell from 41.6 to 11.0 ps, but the centre's output
  came 16.9 ps later. What makes the tree builder place the root so was not
  found: the same happened in trial T3 (section 3) with the port 117 um away.
  The r13 placement has the root buffer at the centre again.
- Release 1.1 made the lookup branch the deepest. Each macro gate had a root
  buffer of its own (a BUFx12 driving one macro pin) and was balanced like a
  leaf gate, so it had to be reached a buffer and a gate delay ahead of the
  registers. In r12 the lookup branch is the only one whose least padded
  register has no padding beyond the port buffer, with four buffer levels
  between the lookup root gate and the leaf gate (two in r09), and every
  other branch was padded up to it. Buffers driving one load rose from 0.95
  to 2.67 a path.

The candidates that were not causes: the leaf clusters (about 8.5 registers
a leaf buffer in every release), the root buffer of each gated net (present
in r09 as well), and the M5 wire estimate, which the routed tree beats by
the same amount in r09 (11.9 ps) and r12 (10.9 ps).

2.2 Tree of r13
---------------

The r13 tree has the root buffer at the centre again (139.5, 80.3 um), at
the end of 111 um of wire from the port, and its mean register path passes
five buffers and two gates, the count of r09's least padded registers.
Every branch ends within 3.7 ps of the others at the mean (388.5 to 392.2 ps
late), and buffers driving one load fell to 0.47 a path. The mean register
path (``u_hold_buffer.g_slot[23].cancelled``, late 389.8 ps, midpoint
363.6 ps) is given level by level in the next table.

===== ========== ======== ====== ========= ======== =============================
Level Cell       Fanout   HPWL   Centroid  Out arr  Instance
===== ========== ======== ====== ========= ======== =============================
1     BUFx12     6        218.3  22.3      94.9     ``clkbuf_0_clk`` (at the centre)
2     ICGx5      2        115.6  27.6      149.5    ``u_hold_root_gate``
3     BUFx12     6        75.5   12.2      195.5    ``clkbuf_1_0__f__16110_``
4     BUFx12     14       70.5   5.4       252.9    ``clkbuf_leaf_4__16110_``
5     ICGx5      5        99.2   6.9       315.7    ``g_slot[23].u_state_gate``
6     BUFx6f     3        33.6   7.0       355.5    ``clkbuf_1_0__f_u_hold_buffer__01337_``
7     BUFx4      5        4.0    0.5       389.6    ``clkbuf_leaf_5_u_hold_buffer__01337_``
===== ========== ======== ====== ========= ======== =============================

The latest register (``u_egress.g_buffer[0].data[22]``, late 411.8 ps)
passes six buffers and two gates. Its entry gate sits at the east edge, at
the end of a BUFx12 net with 232 um of routed wire, and sees 106.4 ps of
slew at its clock pin. The earliest (``u_egress.w_active``, late 359.0 ps)
passes five buffers and two gates. The tree stage's estimate, 375.7 ps, came
12.1 ps above the routed latency, as in r09 and r12. The latency stays
3.6 ps over the bound of 360 ps. The tree is balanced to its slowest
branches, whose registers lie furthest from the root buffer (the tracker's
slot registers at the west edge, 120 um from the root buffer, and the
egress's and stream table's at the east), and the trials of section 3 found
no setting that shortened them without raising skew.

3. Trials
=========

The trials ran on the merged RTL with the flow changed one step at a time.
Tree stage figures are the tree stage's report on placement parasitics, and
routed figures those of the routed timing reports, in ps. Each routed trial
ran synthesis to the final views.

======= ======================================== ======== ======= ======== ======== ====== ========= ============
Trial   Change against the row named             Tree     Routed  Routed   Setup SS Hold   Cells     Result
                                                 latency  latency skew SS  routed   FF
======= ======================================== ======== ======= ======== ======== ====== ========= ============
t1      merged RTL, flow of release 1.2          390.7    378.1   46.4     +23.8    +8.1   107,483   base
t2      t1, setup repair aims at 50 ps           390.7    377.3   44.8     +59.1    +7.3   107,663   kept
T1      t1, root gates at their registers'       457.3                                               rejected
        centroid before the tree
T2      t1, macro gates as leaves                375.7                                               kept
T3      T2, BUFx16f root buffer                  397.2                                               rejected
T4      T2 and t2                                375.7                     +19.7    +6.5   105,015   see T6
T5      T4, root buffers behind 147 gates        370.8                                               rejected
        removed, gates upsized, tree evened
T7a     T4, 60 um between tree cells             439.1                                               rejected
T7c     T4, slew aim 75 ps                       378.3                                               rejected
T10     T4, slew aim 50 ps                       402.2                                               rejected
T11     T4, leaf clusters of 12                  395.4                                               rejected
T6      T4, hold moved to the ECO stage, port    375.7    361.9    44.7     +71.6    +4.7   104,491   r13a
        buffers kept
T8      T6, clock wires with a wider rule        375.7    362.3    53.8     +68.4    +4.2   104,592   rejected
T9      T6, skew bound 35 ps                     373.4    360.4    50.6     +67.3    +4.3   104,279   rejected
T12     T6, scan enable tree kept as stitched    375.7    363.6    49.3     +75.4    +3.5   104,413   r13
T13     T12, no setup repair at detailed         393.7                                               rejected
        placement, run to global route only
T14     T12, global placement's repairs kept     416.0                                               rejected
        virtual, run to global route only
======= ======================================== ======== ======= ======== ======== ====== ========= ============

Moving the root gates to their registers (T1) lengthened the way from the
root buffer to each gate by 2.4 buffer levels, and the tree stage moved the
hold and lookup gates back. The stronger root buffer (T3) went back to the
port with one load. With the root buffers behind the gates taken out (T5)
the tree could not be evened again, and the skew was 87.1 ps. A shorter
distance between tree cells, a lower or higher slew aim and smaller leaf
clusters each made the tree deeper. In T4 the worst setup end was a hold
root gate's enable, behind a hold cell that the tree stage's hold repair had
put on the launching register, 55.6 ps of delay for a hold need that routed
wires did not have. The wider rule for clock wires (T8) changed neither the
estimate nor the routed latency and raised skew. A skew bound of 35 ps (T9)
took the latency to 360.4 ps at 50.6 ps of skew, 1 ps under the skew target,
against 1.5 ps of latency. The tree builder keeps 56 ps of its bound for
cells and routing, which added 8 to 9 ps in t1 and T6, so the bound of 30 ps
was kept with its margin.

T13 ran after r13, from r13's global placement, which it repeated exactly,
to global routing. Without the setup repair at detailed placement, setup
there ended at -62.0 ps (``u_egress.read_active_slot[0]``), the tree
stage's repair found 727 failing ends against 348 and resized 59,103 cells
against 37,099, and the tree came out 18 ps later (6.43 buffers on the mean
register path against 5.37). At global route T13 had +62.8 ps of setup
against +66.4 ps, 720 more cells (104,997), 79.9 um2 more area and 776 hold
buffers from the global route stage's repair against 554. The repair at
detailed placement stays. It adds only 17 buffers, since the setup repair
buffers of section 5 stand already after timing-driven global placement.

T14 kept every repair of the timing-driven global placement virtual, so
that placement changed no cell, and left the rest of the flow as in r13.
At global route it had 102,228 cells (2,049 fewer), 95.1 um2 less area and
177 tracks of overflow against 288, with 3,047 setup repair buffers and
2,349 slew and load buffers from the electrical repair at detailed
placement. But setup at global route fell to +18.5 ps against +66.4 ps,
and the tree came out 40 ps later at the tree stage (416.0 ps, 7.58 buffers
on the mean register path), with the root gates a level deeper. The worst
end is ``fab_awready`` into the egress address gate's enable. Its input
delay is counted from the mean register arrival, which moved later by more
than the gate's own clock did. The setup repair at detailed placement also
resized 200 buffers of the scan enable tree and removed 15 in T14, since
the tree is kept only from the tree stage on. That did not happen in r13.

4. Hold
=======

The hold repair of release 1.2 ran five times: twice on the tree stage with a
5 ps margin, on global routes, and in the ECO stage when it was needed. The
passes pad ends that already meet hold. On the merged RTL with the flow of
release 1.2 the second pass of the tree stage found the worst slack at
+4.0 ps, one end under the margin, and added 114 cells, and the pass on
global routes found +0.4 ps and 40 ends under the margin and added 2,325.
That layout held 3,792 hold cells, of which the hold cell check found 2,194
needed by no mode and corner. With the margin given as a hold margin of
zero or more, the repair pads every end that meets it by a few ps, which
took 1,958 cells in an ECO stage trial with a 3 ps margin.

Three other candidates were measured on r12's routed netlist under
placement parasitics and under its routed SPEF, at FF. The scan-shift hops
that carry hold cells have a median slack of 9.0 ps without them on the
estimate and 9.3 ps routed, so they were padded, not needed, and the
estimate is not the cause there. On functional ends the estimate is 4.5 ps
pessimistic on average, because it sees about 10 ps more skew than the
routed tree has, which explains a few tens of ends. The clock wire estimate
changes no slack.

The flow now repairs hold once, in the ECO stage on extracted wires. The
stage raises the hold uncertainty of both modes by its 3 ps margin and aims
the repair just under zero, where it pads nothing. On global routes only
misses beyond 20 ps are repaired (the reset synchronizer's reset input was
at -72.6 ps), so that the routes hold room for the longest delay chains.

The table gives the hold cell check on r12, on trial t1's flow on the
merged RTL, and on r13. A cell is needed by a mode and corner when the hold
slack at the worst end of its chain, less the delay that the chain adds
there, is below zero.

================================== ======== ======== ========
Hold cells                         r12      t1 flow  r13
================================== ======== ======== ========
Cells                              2,897    3,792    791
Needed by some mode and corner     803      1,598    615
Needed by none                     2,094    2,194    176
Area (um2)                         182.3    235.2    59.1
================================== ======== ======== ========

The t1 column is the hold cell check on the layout that the merged RTL gave
with release 1.2's flow, made while the cause was traced. Of the 176 cells
of r13 that no mode needs by the check's rule, 103 end within 5 ps of zero
and 16 more within 10 ps, where the rule leaves out the load and slew that
taking a chain out would change, and the ECO stage's repair aims at 3 ps
above the constraints' 8 ps of hold uncertainty. Hold stays positive in sign-off in both modes at every corner, at
+3.6 ps at FF and +9.3 ps at SS (section 6).

5. Cells by kind
================

``scripts/cell_kinds.py`` compares each stage's DEF with the synthesized
netlist by instance name and gives every new cell a kind from the name that
its command gave it. It stops on a line that it cannot read or a new cell of
no known kind, which it was seen to do on two doctored DEFs. The table
gives the final layouts of r12 (release 1.2) and r13, with tap, row end and
filler cells left out. Synthesis gave 91,805 cells for the 1.1 RTL and
91,501 for the merged RTL.

================================= ======== ======== ======== ========
Kind                              r12      r12 um2  r13      r13 um2
================================= ======== ======== ======== ========
Input port buffers                385      24.9     409      29.8
Output port buffers               388      24.1     388      39.6
Clock tree buffers                3,121    421.1    3,062    399.5
Hold buffers                      2,897    182.3    791      59.1
Setup repair buffers              7,863    547.0    7,462    560.8
Setup repair, rebuilt logic       1,764    162.9    1,759    166.6
Slew and load buffers             300      27.2     235      21.5
Scan enable buffers               678      64.5     1,170    119.4
Scan output buffers               16       1.1      16       1.1
Tie cells                         117      5.1      112      4.9
ECO mask cells                    9        0.9      0        0
Added cells                       17,538   1,461.1  15,404   1,402.3
Buffers and logic removed         2,424    216.9    2,378    219.4
Placed cells (sign-off's count)   106,919           104,527
Placed cells without tie cells    106,800           104,413
================================= ======== ======== ======== ========

Scan flops swapped for their scan twins (24,358) and cells resized or given
another threshold are not counted as added. The hold buffers of r13 were
placed by the tree stage's setup repair (64), on global routes (586) and in
the ECO stage (136), and five came from placement. The scan enable tree
keeps the 1,170 buffers of the stitch, where the repairs of r12 took out
492 and shrank others (section 9). The setup repair buffers are the largest
kind. Of r13's 7,462, most were placed by the timing-driven global
placement, under ideal clocks and before the tree existed (7,648 stood
after placement, and the repair at detailed placement added 17). Taking out
the repair at detailed placement (trial T13, section 3) cost cells and
setup. Keeping the global placement's repairs virtual (trial T14) saved
2,049 cells at global route but cost 47.9 ps of setup and 40 ps of tree
latency. Whether single groups of these buffers could go was not tested. The port
buffers stand because sign-off wants a buffer between every switching port
and its logic, and the scan enable tree because the stitch builds it to a
fanout of 40 at the leaves.

6. Before and after
===================

The tables compare r13 with r12, the release 1.2 layout. Sign-off figures
are the whole run's, flow figures those of the routed timing reports, in
ps.

============================== ======== ======== ======== ========
Sign-off slack                 r12      r13      r12      r13
                               setup    setup    hold     hold
============================== ======== ======== ======== ========
func, SS                       17.5     81.1     14.2     11.4
func, TT                       114.6    185.4    7.1      9.4
func, FF                       170.6    231.7    2.3      3.6
scan, SS                       2927.5   2867.8   14.7     9.3
scan, TT                       3274.2   3222.3   8.0      8.8
scan, FF                       3467.0   3417.0   2.7      3.6
============================== ======== ======== ======== ========

============================== ======== ======== ======== ========
Routed timing report           r12      r13      r12      r13
                               setup    setup    hold     hold
============================== ======== ======== ======== ========
func, SS                       31.2     75.4     14.3     10.1
func, FF                       171.4    224.1    3.5      4.8
scan, SS                       2846.0   2808.4   22.5     3.8
scan, FF                       3422.0   3386.2   3.9      3.5
============================== ======== ======== ======== ========

The worst setup end of r13 in the routed report is the input path from
``pcie_tdata[17]`` into the ingress's beat counter (+75.4 ps), and the
compare path out of window bank 1 follows at +78.7 ps. The mask gate of
``fab_awready``, which set r12's setup at +17.5 ps, is now part of the
synthesized logic of the egress and no longer among the worst paths. The
scan mode's hold at SS in the routed report (3.8 ps) is an input path,
whose port budget the two modes' written constraints count from different
reference registers (design review, finding J6).

The table gives the clock figures from the routed clock reports.

============================== ======== ======== ======== ========
Clock (``func``)               r12 SS   r13 SS   r12 FF   r13 FF
============================== ======== ======== ======== ========
``clk`` register latency       423.4    363.6    245.1    206.9
``clk`` register skew          51.6     49.3     40.5     49.2
``clk`` latest late arrival    473.0    411.8    280.5    252.1
``pclk`` register latency      229.6    201.2    134.8    122.1
``pclk`` register skew         18.0     13.9     13.5     8.0
============================== ======== ======== ======== ========

The own power check gives the groups of the three workloads on the routed
layouts (``power_r12.rst`` and ``power_r13.rst``), in mW.

================================ ======== ======== ======== ======== ======== ========
Group (mW)                       Full r12 Full r13 Idle r12 Idle r13 Qtr r12  Qtr r13
================================ ======== ======== ======== ======== ======== ========
Clock network                    4.381    4.100    0.894    0.772    2.552    2.293
Sequential cells                 6.486    6.485    0.361    0.385    2.059    2.079
Combinational cells              11.766   11.748   0.976    1.158    3.671    3.839
Standard cells                   22.633   22.333   2.231    2.314    8.281    8.211
Macros, Liberty                  8.648    8.688    1.418    1.418    3.189    3.188
Total                            73.281   73.021   45.649   45.732   53.470   53.399
Standard cells against full load 100%     100%     9.86%    10.36%   36.59%   36.76%
================================ ======== ======== ======== ======== ======== ========

Sign-off read 72.590 mW on the workload, against 72.713 mW in r12, and
17,593.0 um2 of cells against 17,649.1 um2. The clock network draws
0.281 mW less at full load and 0.122 mW less in idle, with 59 fewer tree
buffers and the macro gates' buffers gone. Idle combinational power rose by
0.182 mW, and with the lower full-load figure the idle ratio rose from 9.86%
to 10.36%, within its 12%. The power check's full-load run draws the
netlist's traffic, as section 7 gives.

The idle increase was traced with the power-by-unit reading aid
(``make power-by-unit``), run on the final layouts of r12 and r13 with the
power check's idle dumps. It reproduces the check's groups on both layouts
and splits the combinational group by unit and by the kind of added cell.
The table gives the rows that moved most, in uW.

============================ ============= ========= ========= =========
Combinational, idle (uW)     Cells r12/r13 r12       r13       Change
============================ ============= ========= ========= =========
Input port buffers           385 / 409     178.4     288.9     +110.5
Setup repair buffers         7,863 / 7,462 263.1     345.4     +82.3
Hold buffers                 2,897 / 791   89.9      74.6      -15.3
Slew and load buffers        300 / 235     2.5       14.2      +11.7
Units and other kinds                      441.8     434.7     -7.1
Total                        77,577/75,254 975.7     1,157.8   +182.1
============================ ============= ========= ========= =========

In idle the testbench drives random data on ``pcie_tdata``,
``aes_rx_data`` and the ``pcie_rreq`` fields while their valids are low,
with the same bit toggles in both windows (256,471 and 255,822 on
``pcie_tdata``). The 30 ns later window of r13 is three ``pclk`` periods of
traffic before it and does not change that activity. The buffer chains
behind these inputs draw 148.8 uW more, which is nearly all of the dynamic
rise of 154.2 uW. The tree stage now keeps every input port buffer as
inserted, a ``BUFx2`` at the pin, where the repairs of r12 had
left 272 of 380 as ``HB1xp67``. The wire that the port nets carried in r12,
at no cell's charge, now hangs on these buffers: on ``pcie_tdata`` the port
nets fell from 294 to 73 fF and the input buffers' nets rose from 309 to
527 fF. The ``aes_rx_data`` registers also lie further from their pins
(42.8 against 32.9 um to the furthest load), and the setup repair, which
aims at 50 ps with the ``pcie_tdata`` input path now the worst end, placed
98 buffers behind ``pcie_tdata`` against 74. Leakage rose 27.9 uW, mostly
in the setup repair's SLVT and LVT buffers (SLVT 1,475 to 1,852). The logic
units draw no dynamic combinational power in idle in either run, and the
clock network fell. At full load the same port buffers add 109.1 uW and
the output port buffers 68.6 uW, but the 2,106 fewer hold buffers save
141.5 uW, so the full-load group fell.

Letting the repairs resize the port buffers while still barring their
removal would take back part of the rise. It was not tried, and it would
need the fold into logic at ``fab_awready`` and ``fab_wready`` checked
again.

7. Workload counts
==================

The sign-off's RTL run of the workload checked 2,709 descriptors, 1,381
posted writes, 714 reads and 13,143 data beats, and its runs on the final
and synthesized netlists, and the activity run for power, each checked
2,818, 1,356, 746 and 12,961. The difference comes from the simulator, not
from the netlists. The simulator draws every ``$urandom`` of the testbench
from one generator per thread, and the order in which it runs processes
that wake on the same edge follows the compiled design. On falling ``clk``
edges all four builds run the fabric model, the AES engine model and the
bench's drivers in that order, from the same generated code. On rising
edges, where the fabric model draws a response delay when a write burst
ends and the AES model a latency when it takes a header beat, the RTL build
runs the fabric model first and the three netlist builds the AES model
first, as the generated code of each build shows.

Both sign-off builds were run again with a probe that logs every port of
``ide_slice`` after each edge. They reproduced the counts, and every port
that the testbench reads was equal until rising edge 8,044 (7,593 ns), the
first at which a write burst ends and an AES header is taken together. There
the two models get each other's draws, ``fab_bvalid`` rises one edge later
in the netlist run, and the stimulus parts from there. The first functional
output to differ is ``aes_tx_data``, 47 cycles later. ``scan_out`` differs
from the first edge, because the RTL ties it low and the netlist shows the
chains' random start state, and the testbench does not read it.

The 1.1 netlist run of r12 (2,770 and 737) had the falling-edge order
changed instead (drivers before the AES model), and the 1.2 synthesized
netlist of r12 the rising-edge order, with 2,818 and 746 as now. The bench
is locked, so each model keeps the shared generator. The activity run, and
so the power on the workload, therefore rests on traffic that differs from
the RTL run's by 4% in descriptors, with the same offered load.

8. Outline, abstract and pin order
==================================

The final LEF of r13 equals that of release 1.2 byte for byte, and
``make check-pin-order`` found the r13 layout's pin order equal to
``doc/pin_order.rst``, so the die, the pins and their order, the blockages
and the supply pins are those of release 1.2. The floorplan stage is
unchanged, and the macros stand where they did.

The timing views keep their 873 pins, 20 buses and 1,638 arcs, with the
same related pins and timing types. The insertion delay tables of ``clk``
are lower: at the smallest input slew the largest path falls from 433.5 to
353.9 ps at SS and from 260.2 to 227.3 ps at FF, and the smallest from 369.9
to 291.8 ps at SS. Since the clock arrives earlier and the paths changed,
the input checks rise and the clock-to-output arcs fall. At the tables'
smallest slew and load the largest changes at SS are ``rst_n`` (+349.7 ps,
its recovery check), ``pcie_tdata`` (+247.7 ps) and ``aes_tx_data``
(-204.0 ps). A top level that was timed against the 1.2 views must be timed
again against these. The views were compared by a reading of the two files
made for this record, which is not kept.

9. Sign-off checks
==================

The first ``make signoff`` (r13a) ran on commit ``57d7284``, whose layout
is trial T6's, byte for byte. The sign-off command's electrical check failed
in both modes at SS on nine pins of the scan enable tree.

::

  FAIL  electrical   11 of 13 items passed, 1726 s
        fail slew/func/SS: 9 pins over; worst u_stream_table.g_stream[12].
        posted_count[10]$_DFF_P_/SE 0.4337 ns (at most 0.32)

The buffer that drives them, a BUFx4 of the scan stitch, had been shrunk to
a hold delay cell (HB1xp67) at the tree stage. ``scan_en`` is held constant
by both modes' constraints, so the repairs see no timing through the tree,
and the router's limit report leaves constant nets out, while sign-off
checks their slew. A timing session on the r13a netlist and parasitics
found the same nine pins at 459 to 462 ps. The flow now keeps the scan
enable tree's buffers as the stitch sized them (found from the port
forward), which trial T12 showed free of slew and capacitance violators in
both modes, and r13 was made again from commit ``b4303f6``. The r13a run
was stopped after 25 of its checks had ended, 24 of them passed, so that only one
sign-off ran at a time.

The second run, on commit ``b4303f6``, took 128 minutes for ``make
signoff``. The sign-off command ended SIGNOFF PASS with 28 checks passed, its
nine goals among them, and every own check passed but the latency bound,
which stands in ``signoff/pending`` (the pending row of that commit still
named T6's 361.9 ps, and now names r13's 363.6 ps). The check lines are in
``signoff_r13_excerpt.txt``, the own checks' in ``checks_r13_excerpt.txt``
and the routed timing summaries in ``timing_r13_excerpt.txt``.

The table gives the sign-off's figures that release 1.3 bounds.

================================ ================ ============
Figure                           Bound            r13
================================ ================ ============
Setup, worst mode and corner     at least +42 ps  +81.1 ps
Power on the workload            72.713 mW        72.590 mW
Cell area                        17,649.12 um2    17,593.0 um2
Mutants, all                     90%              90% (27 of 30)
Mutants, control                 85%              85% (17 of 20)
Lines covered                    99.5%            99.51%
Branches covered                 96.65%           96.65%
IR drop, worst rail              2.4%             1.04% (VSS)
DRC                              none             0 on 111 of 551 windows
================================ ================ ============

The sign-off's own clock figures are 363.8 ps of latency and 50.3 ps of
skew, with 38.5 ps of register clock pin slew at TT. The ten timing
exceptions now cover 212 endpoints against 208 in r12, with the same
exceptions and reasons. The four added endpoints are scan inputs. The
timing audit of sign-off (func mode at SS) lists 41 endpoints under the
``clk`` to ``pclk`` crossing exceptions and 53 under ``pclk`` to ``clk``,
against 40 and 52 in r12. The data inputs are the same 36 and 48 in both
runs, and the scan inputs rose from 4 to 5 each way, because the chains
are stitched by placement and now cross the two clock domains once more in
each direction. The maximum delay and the hold false path each count these
two endpoints, which makes four. In the ``scan`` mode both domains shift
on ``clk``, so the added hops are ordinary shift paths there.
The figures were written to ``runs/signoff.csv`` under ``ide_slice``, where
run r14 has since written its own. The rows under ``ide_slice_eco`` are r12's and belong to the ECO's
configuration, which left the build.

The release bars run (``signoff run signoff/ide_slice.toml -j 4 --release``
with its own output folder) was made later on r13's build folder, in r13's
clone checked out at commit ``68cad74``, whose sources differ from
``b4303f6`` in documents and the pending row only, with r13's recorded
figures in ``runs/signoff.csv``. It took 95 minutes and ended SIGNOFF PASS
with 29 checks, the record check among them (``signoff_release_r13_excerpt.txt``).

10. Not run or open
===================

- The ``clk`` register latency at SS is 363.6 ps against 360 ps, after the
  trials of section 3. Run r14 meets it on the same layout with the clock
  root buffer swapped for its SLVT twin (run record of r14).
- The macro gates drive the macros' clock pins directly, and the tracker's
  pins read 87.2 ps of slew at SS and 60.7 ps at TT, over the tree's aim
  (design review, finding J1). Timing queries of the review, not kept.
- The netlist runs of the workload draw other traffic than the RTL run
  (section 7), and the locked bench keeps the shared generator.
- The setup repair buffers that timing-driven global placement places,
  the largest kind of added cell, were tried as a whole (T14) and not in
  groups (section 5).
- The scan enable tree is kept only from the tree stage on. A setup repair
  at detailed placement can resize or remove its buffers, as it did in
  T14, though not in r13.
- Idle combinational power rose 0.182 mW, mostly in the kept input port
  buffers and the setup repair buffers behind the inputs that the idle
  test toggles (section 6). Resizing the port buffers was not tried.
- Hold inside the block is met by 3.6 ps at FF. A top that times the block
  flat may read it lower, and no flat run was made (integration notes,
  section 4.3).
- The timing views were compared with release 1.2's by a reading made for
  this record, which is not kept.
- The open items of release 1.2 that this release does not close stay open
  (IDE slice releases, section 5.4).
