===========================
IDE slice integration notes
===========================

1. Block
========

``ide_slice`` is delivered as a hard block for the top level of the PCIe
host port, which places four of them. One layout serves two speed grades:
the specification's core clock of 1.06 GHz and a grade of 1.2 GHz. The top
takes the same GDS, abstract, netlist, parasitics and timing models for
either grade, with the constraints and reports of the grade that it runs.
``make handoff`` builds the views and reports of the layout into
``build/ide_slice/handoff/`` with a SHA-256 list of its files. The table
lists them.

============================== ==================================================
File                           Contents
============================== ==================================================
``ide_slice.gds``              layout, cells merged, the SRAM cells empty
``ide_slice.lef``              abstract with pins, blockages and supply pins
``ide_slice.v``                routed netlist
``ide_slice.def``              routed design
``ide_slice_SS.lib``, ``_FF``  timing models (section 4.3)
``ide_slice_SS.spef``, ``_FF`` extracted parasitics
``timing_1060/``,              routed timing reports of each mode at SS and FF
``timing_1200/``               at each grade, each with the constraints as the
                               timer read them (``func_SS.sdc`` and the rest)
``power_1060/``,               power of the three workloads and the ratios at
``power_1200/``                each grade
============================== ==================================================

Figures below come from run r24, the release run of release 1.5, signed
off at both grades (*IDE slice releases*, section 3.3), unless another run
is named. Releases 1.3 to 1.5 change nothing at the boundary
but the timing views and, in 1.4, the constraints of the faster grade. The
pins, outline and modes are those of release 1.0, and releases 1.1 and 1.2
changed only what lies inside the block and the timing views.

1.1 Release 1.5
---------------

Release 1.5 is one new layout of the repaired RTL, built to the 1.2 GHz
grade's constraints and signed off at both grades. The pins, outline,
modes, bumps and scan interface are unchanged, and ``make
check-pin-order`` passes on the r24 layout. The tree stage now moves the
root buffer to the centroid of its loads, and the ECO stage also gives
SLVT cells off the clock network that have setup slack to spare their LVT
twins, for leakage. The timing views keep the 873 pins,
20 buses and 1,638 arcs of release 1.4, with new values from the new tree
and paths.

1.2 Release 1.4
---------------

Release 1.4 is one new layout of the release 1.3 RTL, built to the 1.2 GHz
grade's constraints and signed off at both grades. Its abstract is release
1.3's file byte for byte, and ``make check-pin-order`` finds the r18
layout's pin order equal to ``doc/pin_order.rst``. The outline, modes, bumps
and scan interface are unchanged. The timing views keep the 873 pins, 20
buses and 1,638 arcs of release 1.3, with new values from the new tree and
paths. The top
reads the constraints of the grade that it runs, written by the routed
timing sessions of that grade (``timing_1060/`` and ``timing_1200/``).

1.3 Release 1.3
---------------

Release 1.3 builds the layout again from the RTL of release 1.2. The
abstract is the same file as that of releases 1.1 and 1.2, byte for byte,
and ``make check-pin-order`` finds the r14 layout's pin order equal to
``doc/pin_order.rst``. The outline, modes, constraints and bumps are
unchanged. The Liberty views keep their 873 pins, 20 buses and 1,638 arcs,
with the same related pins and timing types, and their values change with
the new tree and paths. The ``clk`` insertion delay falls by about 80 ps at
SS and 33 to 45 ps at FF (section 4.2), so the input checks rise and the
clock-to-output arcs fall. The table gives the largest changes at the
tables' smallest slew and load, run r13 against r12 (positive where 1.3 is
later or needs more setup).

=================================== ============ ============
Pins                                SS (ps)      FF (ps)
=================================== ============ ============
``rst_n``                           +349.7       +177.3
``pcie_tdata``                      +247.7       +117.4
``aes_tx_data``                     -204.0       -100.2
``pcie_rreq_cancel_tag``            +169.9       +90.8
``apb_paddr``                       -167.2       -62.9
``pcie_rreq_stream``                -161.6       -88.2
``scan_out``                        -159.9       -73.5
``apb_prdata``                      +141.1       +61.8
=================================== ============ ============

Run r14, the release run, is the r13 layout with the clock root buffer
swapped for its SLVT twin, so its views differ from r13's by that buffer.
The ``clk`` insertion delay tables fall by 8.7 ps (smallest input slew) to
21.4 ps (largest) at SS and by 3.2 to 7.6 ps at FF, and the extremes of
each bus's checks move by about as much. Single bits of ``aes_rx_data``
move by up to 34 ps at SS, where the ECO stage's hold repair placed its
buffers at other ends. Every port keeps its budget in sign-off (run record
of r14). A top level that was timed against the 1.2 views must be timed
again against the 1.3 views of r14, and its tree balanced against the new
insertion delay.

2. Outline and placement
========================

The die is a 3:2 rectangle. Its height is the core height, a multiple of the
macro grid, plus the 2.16 um margin on each side, and its width is 1.5 times
the height on the site grid. The table gives the outline.

============ ===========================================================
Quantity     Value
============ ===========================================================
Die          281.880 x 187.920 um, 52,970.9 um2, origin at the lower left
Core         277.560 x 183.600 um, 2.16 um inside each die edge
Macros       eleven, inside the core, placed as the floorplan document
             gives
Routing      signals on M2 to M7, M8 and M9 power only
============ ===========================================================

The block is built, timed and checked in R0 alone, and the top must place
it in R0. The PCIe controller then faces the west edge, the AES-CTR engine
the north edge, the fabric the east edge, and the register bus, the test
controller and the clock and reset distribution the south edge. R90 and R270
cannot be used, because the west and east pins are on the horizontal layers
M4 and M6 and the north and south pins on the vertical layers M5 and M7. A
mirrored placement would swap the PCIe and fabric edges or the AES and APB
edges, and with an even number of bump rows and columns it would also swap
the VDD and VSS bumps. These orientation limits follow from the pin layers
and the bump pattern. No mirrored or rotated placement was built or checked.

3. Pins
=======

Every signal pin is one rectangle on the die edge. The table gives the side
of each interface. *IDE slice pin order*, which is generated from the
routed layout, gives every pin with its side, order along the side, layer,
centre and width, and the bump centres by net. ``make signoff`` stops while
that table differs from the layout.

============================ ====== =================================================
Interface                    Side   Neighbour
============================ ====== =================================================
pcie_t*, pcie_rreq_*         west   PCIe controller
aes_tx_*, aes_rx_*           north  AES-CTR engine
fab_*                        east   fabric
apb_*, scan_*, test_mode     south  register bus and test controller
clk, rst_n, pclk, presetn    south  clock and reset distribution
============================ ====== =================================================

Buses are placed in bit order, bit 0 nearest the south end on the west and
east sides and nearest the west end on the north and south sides.

4. Clocks and timing at the boundary
====================================

4.1 Budgets
-----------

The block is closed with the share of the cycle outside it that the table
gives, counted from the mean clock arrival at the block's port registers,
and 4.5 ns on the APB port at both grades. The layout is built to the
1.2 GHz budgets, which leave the block less time at every port than the
specification's. Port registers are placed near their pins. Inputs are
assumed driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 4 fF,
10 fF on the fabric port.

============================ ============ ============ ============
Grade                         Period       PCIe, AES    Fabric
============================ ============ ============ ============
Specification (1.06 GHz)      943 ps       380 ps       510 ps
1.2 GHz                       833 ps       336 ps       451 ps
============================ ============ ============ ============

The crossings between ``clk`` and ``pclk`` and the reset inputs are bounded
to one core period of the grade.

4.2 Clock latency and skew
--------------------------

The top must deliver ``clk`` to the block's clock pin with its own insertion
delay and balance the block's latency against the neighbours' registers.
The table gives the latency at the registers, midway between early and late
arrival, and the spread of arrivals across the registers, from the routed
timing reports of run r24, which are the same at both grades and
the same as r23's. The
latencies include the port entry from the pin to the root buffer (31.5 ps at
SS, 16.6 ps at FF), which contains the constraints' BUFx4 driver standing
for the top's. The floorplan document's clock section breaks the latency
down by stage.

======== ============ ============ ============ ============
Clock    Latency SS   Skew SS      Latency FF   Skew FF
======== ============ ============ ============ ============
clk      359.1 ps     47.5 ps      207.4 ps     41.0 ps
pclk     198.4 ps     14.6 ps      118.5 ps     8.1 ps
======== ============ ============ ============ ============

The ``clk`` latency is 4.0 ps longer at SS than in release 1.4 (355.1 ps in
r18) and 1.0 ps longer at FF, so a top balanced to release 1.4 moves by
that much. The ``pclk`` latency is 13.5 ps longer at SS and 10.8 ps longer
at FF.

4.3 Timing views
----------------

The Liberty views are timing models written from the routed design with its
extracted parasitics, one corner a session, from the functional constraints
without their driving-cell lines, so the top's own drivers come on top of
them. They hold setup and hold checks of the inputs against ``clk`` and
``pclk``, clock-to-output arcs, minimum period and pulse width, and the
insertion delay as minimum and maximum clock tree path tables on ``clk``
and ``pclk``, indexed by input slew. The top's tree should be balanced
against these tables. The resets carry setup checks only, and ``test_mode``
and ``scan_en`` carry no arcs, so scan is timed at the top with the
``scan`` constraints. Path exceptions given with ``-through`` or ``-to`` are
not in the models.

The SRAMs have typical-corner timing views only, used at both corners with a
10% derate, so every path through an SRAM is an estimate. In r24 the worst
setup endpoints at 833 ps are outputs (+5.8 ps at SS), the inputs have
+6.7 ps and the register paths +8.6 ps, all in the routed report at
1.2 GHz, the same as in r23. At 1.06 GHz the worst endpoint is an output
at +56.8 ps. The views
are written from the r24 layout and serve both grades, since a timing model
holds arcs and checks but no period. Their form and arcs are those of
release 1.0.

Hold inside the block is met by +4.4 ps at FF in the routed report of r24
at both grades, which times the block alone with its own parasitics. A top
that times the block flat, with its own clock and the neighbours'
parasitics, can read internal hold a few picoseconds lower than the block
alone, and the views do not carry internal paths. No flat run of a top was
made, so the top should time the block flat at FF once before its own hold
repair, and hold misses inside the block are mended in the block.

5. Resets
=========

``rst_n`` must be shared with the slice's ports on the PCIe controller, the
AES engine and the fabric, so that no burst or TLP stays open across it.
``presetn`` resets the APB domain alone. Both are asserted asynchronously and
released through two-flop synchronizers in their own domains. The table
gives the sequencing that the top must follow.

=============== ================================ =================================
Reset           Minimum low time                 After release
=============== ================================ =================================
``rst_n``       40 ns and 8 ``clk`` cycles       window entries are cleared for at
                                                 most 300 ``clk`` cycles, with
                                                 ``pcie_tready``,
                                                 ``pcie_rreq_ready`` low and
                                                 ``STATUS.READY`` at 0
``presetn``     40 ns                            ``apb_pready`` stays low for two
                                                 ``pclk`` cycles, so an access
                                                 started then waits and completes
                                                 normally; traffic goes on and no
                                                 core register changes
=============== ================================ =================================

``clk`` must run while ``rst_n`` is low, and ``pclk`` while ``presetn`` is
low, so that the synchronous resets reach every flop. A write whose APB
transfer is cut by ``presetn`` may or may not take effect. Key table
contents are not cleared by either reset, so keys must be written after
power-up before a stream is started.
In the ``scan`` mode the synchronizers are bypassed and both resets act
directly.

6. Power grid
=============

Power and ground come from the bump array over the block at a 48 um pitch,
VDD and VSS in a checkerboard, each bump on a 16 um pad on M9 (*IDE slice
pin order*, section 2, gives the centres). M8 and M9 carry power only. The
specification holds the static drop at 1.25 times full-load power to 3% per
rail, which sign-off checks as 2.4% at full load. The 1.2 GHz sign-off of
r24 gives 0.97% (6.09 mV) on VDD and 1.07% (6.75 mV) on VSS at its
full-load power of 81.895 mW, with ideal supplies at the bumps. Scaled to
1.25 times full load that is 1.21% and 1.34%, which leaves 1.79% on VDD
and 1.66% on VSS of the 3% to the top's own drop, since the drops add. The
1.06 GHz sign-off of r24 gives 0.85% (5.37 mV) on VDD and 0.95%
(6.01 mV) on VSS at its full-load power of 72.553 mW. Release 1.4 (r18) gave 1.00% and 1.02% at 1.06 GHz.

7. Power by workload
====================

Power is given for three runs of the testbench on the routed netlist: full
load (test ``workload``, every stream active with random payload), idle
(``idle``, streams configured and no traffic) and quarter load (``quarter``, one
stream at a quarter of line rate). Each test marks its own power window, and
every pin takes its activity from the dump of that window. Figures are at SS,
0.63 V, 100 C in the functional mode, with extracted parasitics and propagated
clocks. ``make handoff`` places a report for each workload, the ratios and a
summary table in the hand-off folder.

The power is split into the clock network (clock buffers, inverters and clock
gates), sequential cells, combinational cells, the macros' Liberty power and
the specified macro power. The specified figure of a macro is 4 mW for each
256x128 and 64x256 SRAM and 2 mW for the 128x64 register file while it is
selected, and 0.1 mW while it is deselected. Sign-off adds the selected figure
to every macro whatever its enables, which is 42 mW for the eleven macros, and
the totals below do the same. The row "by enables" weights each macro's figure
by the share of the window in which it is enabled, counting the register file
as enabled when either port is. The macro Liberty models charge a fixed energy
on every clock edge and nothing for a read or write, so all macro figures are
estimates. Since release 1.1 a clock gate in each SRAM wrapper passes only the
edges at which its macro is selected, so the Liberty figure follows the
enables, and in idle only the macros' leakage is left.

7.1 Full load
-------------

The table gives the power check on the r24 layout at both grades, each in
the window of its own workload run (20028.2 to 24208.2 ns at 0.943 ns and
19758.2 to 23558.2 ns at 0.833 ns, seed 1), with release 1.4's r18 at both
grades and release 1.3's r14 at 1.06 GHz beside them. At 1.2 GHz the
specified macro power is the specification's times 943/833, 4.53 mW for
each SRAM and 2.27 mW for the register file.

================================ ============ ============ ============ ============ ============
Group                            r24, 1.06    r24, 1.2     r18, 1.06    r18, 1.2     r14, 1.06
                                 GHz (mW)     GHz (mW)     GHz (mW)     GHz (mW)     GHz (mW)
================================ ============ ============ ============ ============ ============
Clock network                    4.149        4.654        4.287        4.813        4.103
Sequential cells                 6.391        7.210        6.643        7.492        6.485
Combinational cells              11.740       13.352       12.309       13.942       11.747
Standard cells                   22.280       25.216       23.240       26.247       22.335
Macros, Liberty                  8.672        9.563        8.652        9.540        8.688
Macros, specified, all selected  42.000       47.570       42.000       47.570       42.000
Total                            72.952       82.349       73.892       83.357       73.024
Macros, specified, by enables    9.808        10.972       9.808        10.972       9.808
================================ ============ ============ ============ ============ ============

Standard-cell power at 1.06 GHz fell 0.960 mW (4.1%) from r18. The layout
has 682 more cells, 1.7% of them SLVT against 9.0%. Every macro of the
workload's traffic draws the same specified power at both grades, since
sign-off adds the selected figure to every macro. Both runs of the netlist
draw other traffic than the RTL run of the workload, because the simulator
orders the testbench's random draws by process (run record of r13,
section 7).

7.2 Idle
--------

The table gives idle power from the power check on the r24 layout at both
grades, with r18 and r14 beside it. Sign-off measures the full-load
workload only.

================================ ============ ============ ============ ============ ============
Group                            r24, 1.06    r24, 1.2     r18, 1.06    r18, 1.2     r14, 1.06
                                 GHz (mW)     GHz (mW)     GHz (mW)     GHz (mW)     GHz (mW)
================================ ============ ============ ============ ============ ============
Clock network                    0.917        0.995        0.865        0.936        0.775
Sequential cells                 0.405        0.435        0.450        0.482        0.385
Combinational cells              0.943        1.004        1.422        1.484        1.158
Standard cells                   2.265        2.433        2.737        2.902        2.317
Macros, Liberty                  1.418        1.418        1.418        1.418        1.418
Macros, specified, all selected  42.000       47.570       42.000       47.570       42.000
Total                            45.683       51.421       46.155       51.890       45.735
Macros, specified, by enables    1.100        1.100        1.100        1.100        1.100
================================ ============ ============ ============ ============ ============

No macro is enabled in the window, so the specified macro power by enables
is the deselected figure of all eleven, and the macros' Liberty power is
their leakage alone (128.9 uW each). Standard-cell leakage in idle is
0.951 mW at 1.06 GHz and 0.950 mW at 1.2 GHz, against 1.461 mW in r18. It
is two fifths of idle standard-cell power at 1.2 GHz, so the idle ratio is
highest at the slower grade.

7.3 Quarter load
----------------

The table gives quarter-load power from the power check on the r24 layout
at both grades, with r18 and r14 beside it.

================================ ============ ============ ============ ============ ============
Group                            r24, 1.06    r24, 1.2     r18, 1.06    r18, 1.2     r14, 1.06
                                 GHz (mW)     GHz (mW)     GHz (mW)     GHz (mW)     GHz (mW)
================================ ============ ============ ============ ============ ============
Clock network                    2.463        2.754        2.494        2.788        2.295
Sequential cells                 2.074        2.329        2.172        2.435        2.079
Combinational cells              3.667        4.083        4.132        4.552        3.838
Standard cells                   8.204        9.166        8.799        9.775        8.213
Macros, Liberty                  3.185        3.417        3.181        3.411        3.188
Macros, specified, all selected  42.000       47.570       42.000       47.570       42.000
Total                            53.390       60.152       53.980       60.756       53.401
Macros, specified, by enables    3.242        3.542        3.242        3.542        3.242
================================ ============ ============ ============ ============ ============

7.4 Ratios
----------

The specification's idle and quarter-load limits apply to standard-cell
power, which counts the clock network, sequential and combinational cells
and no macro. The table gives the ratios of the power check on the r24
layout at each grade, with r18 below, and the macro Liberty power that
releases 1.1 to 1.5 limit at part load.

===== ============== ========= ============== =========== =========== ============ ==========
Run   Workload       Grade     Standard cells Ratio (%)   Limit (%)   Macros (mW)  Limit (mW)
                               (mW)
===== ============== ========= ============== =========== =========== ============ ==========
r24   Full load      1.06 GHz  22.280         100.00                  8.672
r24   Idle           1.06 GHz  2.265          10.17       12          1.418        leakage
r24   Quarter load   1.06 GHz  8.204          36.82       40          3.185        6
r24   Full load      1.2 GHz   25.216         100.00                  9.563
r24   Idle           1.2 GHz   2.433          9.65        12          1.418        leakage
r24   Quarter load   1.2 GHz   9.166          36.35       40          3.417        6
r18   Full load      1.06 GHz  23.240         100.00                  8.652
r18   Idle           1.06 GHz  2.737          11.78       12          1.418        leakage
r18   Quarter load   1.06 GHz  8.799          37.86       40          3.181        6
r18   Full load      1.2 GHz   26.247         100.00                  9.540
r18   Idle           1.2 GHz   2.902          11.06       12          1.418        leakage
r18   Quarter load   1.2 GHz   9.775          37.24       40          3.411        6
===== ============== ========= ============== =========== =========== ============ ==========

Release 1.3's r14 gave 10.37% and 36.77% at 1.06 GHz.

8. Scan
=======

Every flop but the sixteen reset and signal synchronizer flops is a scan
flop, in sixteen chains stitched by placement. The table gives the scan
interface.

==================== ===========================================================
Item                 Value
==================== ===========================================================
Chains               16, ``scan_in[i]`` to ``scan_out[i]``, on the south edge
Length               1,526 to 1,527 flops (runs r23 and r24), 1,522 to 1,523 in
                     runs r13, r14 and r18
Shift clock          ``clk`` at up to 100 MHz, every flop on the core tree
``test_mode``        1 in shift and capture, 0 in operation
``scan_en``          1 in shift, 0 in capture and in operation
Resets               synchronizers bypassed while ``test_mode`` is 1
Chain polarity       the scan flops give only QN, so a chain may invert data
==================== ===========================================================

In the ``scan`` mode the APB domain is clocked from ``clk`` through the test
clock mux, so no chain crosses a clock. The clock gates in front of flops
pass the clock while ``scan_en`` is high. The macro gates keep their test
input low, so in shift a macro is clocked only where its select, decoded
from the shifting flops, is high. The SRAMs are not scanned. Within a chain
the flops of one clock net follow each other, which keeps the shift hops
short of skew and of hold buffers.

9. Neighbours
=============

The block relies on its neighbours for the rules below, which the top must
keep.

- The AES-CTR engine returns each beat at most 32 ``clk`` cycles after the
  beat that it answers, in order, and its return path has no backpressure.
  The slice never stalls that path and has no room for a later return.
- ``rst_n`` is shared with the PCIe controller, the AES engine and the
  fabric, so that no TLP, AES exchange or fabric burst stays open across a
  reset.
- The fabric accepts every write response, since ``fab_bready`` is high
  outside reset, and answers each burst with one response.
- The PCIe controller delivers one 128-bit beat a cycle at most and honours
  ``pcie_tready``.
