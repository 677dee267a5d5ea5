==================================================
r11: release 1.1, macro clock gates and hold cells
==================================================

Release 1.1 puts a leaf clock gate in front of each of the eleven SRAM
macros, inside the SRAM wrappers, enabled by the macro's select. Every macro
clock in release 1.0 toggled in each cycle of its branch, and the macros'
Liberty power was 36.2 mW at full load, 33.9 mW at quarter load and 7.1 mW
in idle, against 9.8, 3.2 and 1.1 mW of specified power by enables. The
routed design of r10 also held 12,117 hold repair cells. Run r11 built
commit ``be64b19`` from a clean clone with an empty build folder:
``make signoff SIGNOFF_RECORD=--record`` took 112 minutes and ended SIGNOFF
PASS with 28 checks passed, and every own check passed but the idle macro
power, which stands in the pending list.

1. Trials
=========

Three trials of the flow, each synthesis to GDS in 6 to 10 minutes, came
before the run. Their flow figures are the final report's.

=========================== =========== =========== =========== ===========
Figure                      r10         gates       stitch      r11
=========================== =========== =========== =========== ===========
hold cells                  12,117      12,425      3,322       2,897
cells, final                116,461     115,805     106,856     106,791
cell area (um2)             18,254      18,205      17,671      17,643
global routing overflow     380         589         569         396
setup WNS, SS (flow)        +57.4 ps    +32.1 ps    +36.8 ps    +38.6 ps
hold WNS, FF (flow)         +6.6 ps     +9.3 ps     +8.5 ps     +4.3 ps
=========================== =========== =========== =========== ===========

The first trial took the gated wrappers alone. They added eleven gates, and
the hold cells stayed at 12,425. A netlist walk of r10 had placed
11,010 of its 12,117 hold cells on scan-shift hops, a chain whose end is
the SI pin of a scan flop, and the hold cell check (added for this release)
confirmed the cause on r10: 8,823 of the 8,829 hops that carry hold cells
join flops under different clock gates, and only 6 of 4,014 hops within one
gate carry any. The chains were stitched by location alone, so consecutive
flops often hung from different gates, and the hop then saw their skew in
shift. Early launch to late capture after CRPR had a
median of 19.1 ps on the hops with hold cells against 7.8 ps on the others.

The second trial kept each clock net's flops together within its chain, the
groups in the order of their mean place along the stripe. Hold cells fell to
3,322, and the cells on scan-shift hops from 11,010 to 1,594 by the same
netlist walk. Its design
review then found that the scan swap step tied the new macro gates' test
pins to ``scan_en`` (finding G1), so the third trial left a gate that clocks
only macros as the RTL ties it. That trial is the flow of r11, and the run
repeated its netlist and layout.

2. Power
========

The power check splits each workload on the routed r11 design at SS. The
tables compare it with r10 (``power_r10.rst`` and ``power_r11.rst``).

================================ ======== ======== ======== ======== ======== ========
Group (mW)                       Full r10 Full r11 Idle r10 Idle r11 Qtr r10  Qtr r11
================================ ======== ======== ======== ======== ======== ========
Clock network                    4.288    4.381    0.804    0.894    2.532    2.552
Sequential cells                 6.308    6.486    0.366    0.361    2.028    2.059
Combinational cells              11.951   11.765   1.180    0.975    3.917    3.670
Standard cells                   22.547   22.632   2.349    2.231    8.477    8.281
Macros, Liberty                  36.152   8.647    7.123    1.418    33.895   3.189
Macros, specified, all selected  42.000   42.000   42.000   42.000   42.000   42.000
Total                            100.698  73.280   51.473   45.649   84.372   53.470
Macros, specified, by enables    9.764    9.764    1.100    1.100    3.248    3.248
Standard cells against full load 100%     100%     10.42%   9.86%    37.60%   36.59%
================================ ======== ======== ======== ======== ======== ========

Standard-cell power barely moved. The eleven gates and the deeper tree
added 0.09 mW to the clock network at full load, and the 9,220 fewer hold
cells took about 0.06 mW from the rest. The macros lost 27.5 mW at full
load, 30.7 mW at quarter load and 5.7 mW in idle, because a macro's Liberty
view charges its energy on every clock edge, and the gates now pass only the
edges at which it is selected.

Sign-off read 72.9 mW on the workload against the goal of
80 mW. Macro Liberty power fell to 8.647 mW at full load and
3.189 mW at quarter load, within its 6 mW limit. In idle it is
1.418 mW, all of it the leakage that the macros' Liberty views give (128.9 uW
each), with no clock or switching power left. The 0.5 mW target of the
release for idle is below that floor, and no clock or enable can lower
leakage, since the kit has no power switch cell and the macros have no
sleep pin. The item stands in ``signoff/pending`` with its figure.

3. Hold cells
=============

The hold cell check gives the split of r11 against r10 on the routed
layouts.

======================================= ============ ============
Figure                                  r10          r11
======================================= ============ ============
hold cells                              12,117       2,897
chains                                  9,516        2,070
cells on scan-shift hops                10,994       1,514
cells on functional paths               1,070        1,337
cells mixed or before logic             53           46
area                                    733.5 um2    182.3 um2
share of the standard-cell area         4.02%        1.03%
power at full load                      0.279 mW     0.217 mW
cells needed at SS, either mode         606          488
cells needed at FF, either mode         4,093        797
cells needed by no mode and corner      8,024        2,091
======================================= ============ ============

The largest group of r10, the scan-shift hops, lost 86% of its cells, and
the cause is gone: on r11 the hops that carry hold cells see a median of
18.0 ps from early launch to late capture after CRPR, and those without see
0.2 ps. The hold cells of r10 drew little power at full load (0.28 mW, 1.2%
of the standard cells), since the scan-shift hops switch only with their
registers' data, so the gain is mainly area (551 um2) and cells. Hold stays
non-negative in every mode and corner (sign-off +2.2 ps func and +2.7 ps
scan at FF, +14.4 ps at SS).

A chain counts as needed by a mode and corner when its worst end's hold
slack less the delay it adds is below zero. By that rule 2,091 of the 2,897
cells of r11 are needed by no mode and corner on the routed parasitics, 439
of them within 5 ps. The repairs insert them at the tree and global routing
stages on estimated wires with a 5 ps margin, and the routed wires and tree
leave them spare. The rule leaves out the change of load and slew that
taking them out would bring, and no run removed them, so they stay in the
design.

4. Clocks and macro paths
=========================

The tree builder balanced the gated macro clocks with the registers, as in
r10. The table gives each macro clock pin's arrival against the register
mean, midway between early and late arrival, from the routed timing reports
in the functional mode.

=================== ========= ========= ========= ========= ========= ========= ========= =========
Macro clock pin     r10 SS    to mean   r11 SS    to mean   r10 FF    to mean   r11 FF    to mean
=================== ========= ========= ========= ========= ========= ========= ========= =========
hold bank 0         382.0     -9.8      421.7     -1.7      208.0     -13.9     245.1     0.1
hold bank 1         382.3     -9.4      404.6     -18.8     208.5     -13.3     232.0     -13.1
hold bank 2         392.8     1.0       394.5     -28.9     216.5     -5.4      225.7     -19.4
hold bank 3         385.1     -6.7      392.5     -30.9     211.2     -10.6     225.0     -20.1
key set 0           391.5     -0.3      408.5     -14.8     219.5     -2.4      237.8     -7.3
key set 1           383.8     -8.0      417.7     -5.6      222.5     0.7       246.4     1.3
tracker ``rclk``    394.5     2.7       421.3     -2.1      218.8     -3.1      239.1     -5.9
tracker ``wclk``    394.9     3.1       421.3     -2.1      219.1     -2.8      239.1     -6.0
window bank 0       377.6     -14.2     415.3     -8.0      212.7     -9.1      243.2     -1.9
window bank 1       378.8     -13.0     415.3     -8.1      214.0     -7.8      243.8     -1.3
window bank 2       391.2     -0.5      405.9     -17.4     218.9     -2.9      235.6     -9.5
window bank 3       384.4     -7.4      407.5     -15.9     219.6     -2.3      235.2     -9.9
register mean       391.8               423.3               221.9               245.1
=================== ========= ========= ========= ========= ========= ========= ========= =========

Arrivals are in ps. The r10 figures come from the same report script run on
the r10 netlist and parasitics.

The new gate adds 24 to 37 ps at SS in front of each macro clock pin (the
clock report's stage of the lower gates), and the tree took it out above
the gates, so the macros still arrive before the register mean. The window banks arrive 8 to 17 ps before it at SS, against
0.5 to 14 ps in r10. The worst setup path out of a window bank lost 4.7 ps
(57.4 to 52.7 ps at SS), and the windows are no longer the worst group: the
worst setup endpoint of r11 is the output port ``fab_bready`` at +31.3 ps in the routed timing report. The table gives the worst slack of
each macro group, out of its macros, into their data pins and into the
enables of their gates.

========== ====== ========= ========= ========= ========= ========= ========= ========= =========
Group      Path   r10 SS    r11 SS    r10 SS    r11 SS    r10 FF    r11 FF    r10 FF    r11 FF
                  setup     setup     hold      hold      setup     setup     hold      hold
========== ====== ========= ========= ========= ========= ========= ========= ========= =========
windows    from   57.4      52.7      173.7     141.8     317.9     301.7     181.8     162.3
windows    to     176.2     167.3     169.3     174.8     498.0     507.9     60.4      46.1
windows    gate             139.8               380.9               524.7               184.0
holds      from   303.0     335.8     186.7     141.2     481.0     488.2     174.9     160.9
holds      to     205.4     198.1     53.0      69.8      549.6     535.2     7.3       9.4
holds      gate             105.4               289.5               518.7               135.4
keys       from   188.9     123.4     204.2     153.1     437.7     390.3     192.3     169.2
keys       to     187.1     192.8     112.9     118.2     515.3     514.8     21.1      23.6
keys       gate             156.6               422.2               512.2               214.2
tracker    from   479.3     462.9     160.9     166.1     573.0     565.7     167.1     174.9
tracker    to     286.0     217.1     72.2      67.8      536.4     525.6     13.6      21.7
tracker    gate             178.7               382.6               519.2               196.6
========== ====== ========= ========= ========= ========= ========= ========= ========= =========

Slacks are in ps, in the functional mode. "from" is the worst path out of
the group's macros, "to" into their data pins and "gate" into the enables of
their clock gates, which r10 did not have. The key sets lost 65 ps out of
their macros at SS and stay at +123 ps.

The mean register latency grew by 31.5 ps at SS (391.8 to 423.3 ps) and
23.2 ps at FF. The mean register path has one buffer more (8 against 7) and
51 ps more buffer delay, and 27 ps less from the port to the root buffer.
Its cause in the tree builder was not traced, as for r10.

5. Before and after
===================

The table compares r11 with r10. Flow figures are the final report's and
the routed timing reports', sign-off figures the whole run's.

============================ ==================== ====================
Figure                       r10                  r11
============================ ==================== ====================
synthesized cells            91,856               91,805
placed WNS, SS               -10.5 ps             0 ps
global routing overflow      380                  396
cells, final                 116,461              106,791
cell area                    18,254 um2           17,643 um2
hold cells                   12,117               2,897
setup WNS, func SS           +57.4 ps             +31.3 ps
setup WNS, func FF           +199.6 ps            +188.3 ps
setup WNS, scan SS           +3,016.3 ps          +2,846.1 ps
setup WNS, scan FF           +3,496.8 ps          +3,422.1 ps
hold WNS, func SS            +16.3 ps             +14.3 ps
hold WNS, func FF            +6.6 ps              +3.5 ps
hold WNS, scan SS            +16.3 ps             +22.5 ps
hold WNS, scan FF            +6.6 ps              +3.9 ps
setup, func SS (sign-off)    +60.9 ps             +42.0 ps
setup, func FF (sign-off)    +206.2 ps            +185.0 ps
setup, scan SS (sign-off)    +3,089.7 ps          +2,927.5 ps
setup, scan FF (sign-off)    +3,532.2 ps          +3,467.0 ps
hold, func SS (sign-off)     +17.4 ps             +14.4 ps
hold, func FF (sign-off)     +5.6 ps              +2.2 ps
hold, scan SS (sign-off)     +17.4 ps             +14.2 ps
hold, scan FF (sign-off)     +5.6 ps              +2.7 ps
clock latency, SS (sign-off) 0.392 ns             0.424 ns
clock skew (sign-off)        60.3 ps              50.1 ps
port skew, SS (sign-off)     32.0 ps              31.5 ps
static drop VDD / VSS        1.27 / 1.37 %        0.95 / 0.99 %
DRC violations               0                    0
mutants (all / control)      27 of 30 / 17 of 20  27 of 30 / 17 of 20
lines / branches covered     99.5 / 96.7 %        99.5 / 96.7 %
power on the workload        100.7 mW             72.9 mW
clock network, full load     4.288 mW             4.381 mW
macro Liberty power, full    36.152 mW            8.647 mW
SLVT share                   5.03 %               5.63 %
flops behind clock gates     98.92 %              98.92 %
idle / quarter-load ratio    10.42 / 37.60 %      9.86 / 36.59 %
============================ ==================== ====================

The timing rows without a mark are the routed timing reports', one session
a mode and corner. The worst setup endpoint of r11 at SS is the output port
``fab_bready`` (+31.3 ps), whose register is clocked early against the
register mean from which its output delay counts; the worst register path
has +38.6 ps. The worst hold path at FF runs from the input
``pcie_rreq_cancel_tag[1]`` into the tracker (+3.5 ps). The static drop fell
with the power, since sign-off takes it at 1.25 times the workload power.

6. Runs
=======

``make signoff`` spent 11 minutes from synthesis to GDS, about 20 with the
hand-off timing reports and the activity runs, 80 minutes in the sign-off
command at 4 jobs, and the rest in the own checks. ``make handoff`` then
wrote the hand-off folder again, and the sign-off command was run once more
on the same layout with the release bars (``--release``, 4 jobs, its own
output folder). It took 82 minutes, passed the same checks and the record
check against the figures just written, 29 in all, and ended SIGNOFF PASS.

The sign-off command's lines are in ``signoff_r11_excerpt.txt``, the own
checks' in ``checks_r11_excerpt.txt``, the release bars run's in
``signoff_release_r11_excerpt.txt``, the routed timing summaries in
``timing_r11_excerpt.txt``, the power of the three workloads in
``power_r11.rst`` (generated by ``scripts/power_table.py``) and the hold cell
report's tables in ``hold_cells_r11_excerpt.txt``.

Not run or not judged: antenna (the kit has no rules), the DRC deck on the
440 of 551 windows outside the drawn sample, the 128,396 markers in 15
rules that stock blocks also break, device extraction in LVS (the kit has
no deck), the SRAMs' layout (black boxes taken as their LEF pins), timing of
paths through the SRAMs at any corner but typical, and 7 of 75,295
equivalence compare points in the GHASH multiplier, which rest on 20,000
random cycles. The 2,091 hold cells that no mode and corner needs by the
check's rule were not removed, and the deeper tree was not traced.
