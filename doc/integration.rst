===========================
IDE slice integration notes
===========================

1. Block
========

``ide_slice`` is delivered as a hard block for the top level of the PCIe
host port, which places four of them. The views are built by ``make
handoff``: GDS, LEF, Liberty at SS and FF, the routed netlist, SPEF and the
SDC of each mode. The block's pins, outline and power are given below. The
outline was fixed at RTL freeze.

2. Outline
==========

The outline follows from 47% utilization of the frozen netlist (run r09).
The table gives it.

============ ===========================================================
Quantity     Value
============ ===========================================================
Die          280.638 x 187.920 um, 52,737.5 um2
Core         276.318 x 183.600 um, 2.16 um from each die edge
Macros       eleven, inside the core, placed as the floorplan document
             gives
Routing      signals on M1 to M7, M8 and M9 power only
============ ===========================================================

3. Pins
=======

The table gives the side and order of each interface. Buses are placed in
bit order, bit 0 first from the lower left corner going counter-clockwise
on the south and east sides and clockwise on the west and north sides, as the
floorplan document shows.

============================ ====== =================================================
Interface                    Side   Neighbour
============================ ====== =================================================
pcie_t*, pcie_rreq_*         west   PCIe controller
aes_tx_*, aes_rx_*           north  AES-CTR engine
fab_*                        east   fabric (across the die)
apb_*, scan_*, test_mode     south  register bus and test controller
clk, rst_n, pclk, presetn    south  clock and reset distribution
============================ ====== =================================================

4. Timing at the boundary
=========================

The block is closed with 380 ps of the cycle outside it on the PCIe and AES
ports, 510 ps on the fabric port and 4.5 ns on the APB port, counted from the
mean clock arrival at the block's port registers. Port registers are placed
near their pins. Inputs are assumed driven by a ``BUFx4_ASAP7_75t_R`` and
outputs loaded with 4 fF, 10 fF on the fabric port. The top must deliver
``clk`` to the block's clock pin with its own insertion delay accounted for.

5. Resets
=========

``rst_n`` must be shared with the slice's ports on the PCIe controller, the
AES engine and the fabric, so that no burst or TLP stays open across it. Its
minimum low time is 40 ns and 8 ``clk`` cycles. ``presetn`` resets the APB
domain alone, minimum 40 ns.

6. Power
========

Power and ground come from the bump array over the block at a 48 um pitch,
VDD and VSS in a checkerboard centred on the core, each bump on a 16 um pad on
M9. M8 and M9 carry power only. The block's static drop at 1.25 times
full-load power is held to 3% per rail. A top that adds its own drop must
share the limit between the levels, since the drops add.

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
estimates.

7.1 Full load
-------------

The table compares the power check with the whole sign-off run, both on the
r09 layout and in the same window (20028.2 to 24208.2 ns of the workload
test, seed 1, 0.943 ns clock).

================================ ============ =============
Group                            Check (mW)   Sign-off (mW)
================================ ============ =============
Clock network                    4.320        4.253
Sequential cells                 6.283        6.229
Combinational cells              12.084       11.954
Standard cells                   22.687       22.435
Macros, Liberty                  36.154       36.359
Macros, specified, all selected  42.000       42.000
Total                            100.841      100.795
Macros, specified, by enables    9.764
================================ ============ =============

Sign-off reports 100.8 mW as one total, of which 22.4 mW is standard cells,
36.4 mW the macros' Liberty power and 42 mW the specified macro power. Its
sign-off Liberty figure above is the macro total less the specified 42 mW. The
two tools use the same test, seed, window and corner, and agree within 0.05%
on the total. Standard-cell power differs by 1.1% (0.25 mW). The tools take
the activity differently (a dump of the power check's own run against
sign-off's toggle count of its own run), read different parasitics (the
router's SS extraction against sign-off's own) and different constraints (the
functional SDC with propagated clocks against port loads and drivers alone).
Which of these accounts for the 0.25 mW has not been measured.

7.2 Idle
--------

The table gives idle power from the power check on the r09 layout, in the
window 7838.2 to 11613.6 ns of the idle test. Sign-off measures the full-load
workload only.

================================ ============
Group                            Check (mW)
================================ ============
Clock network                    0.922
Sequential cells                 0.360
Combinational cells              1.166
Standard cells                   2.448
Macros, Liberty                  7.123
Macros, specified, all selected  42.000
Total                            51.571
Macros, specified, by enables    1.100
================================ ============

Leakage at SS, 100 C is 1.088 mW of the 2.448 mW of standard-cell power. No
macro is enabled in the window, so the specified macro power by enables is the
deselected figure of all eleven.

7.3 Quarter load
----------------

The table gives quarter-load power from the power check on the r09 layout, in
the window 1778.2 to 7442.0 ns of the quarter test.

================================ ============
Group                            Check (mW)
================================ ============
Clock network                    2.575
Sequential cells                 2.013
Combinational cells              3.940
Standard cells                   8.529
Macros, Liberty                  33.896
Macros, specified, all selected  42.000
Total                            84.425
Macros, specified, by enables    3.248
================================ ============

7.4 Ratios
----------

The specification's idle and quarter-load limits apply to standard-cell power,
which counts the clock network, sequential and combinational cells and no
macro. The table gives the ratios of the power check on the r09 layout.

============== ==================== =========== ===========
Workload       Standard cells (mW)  Ratio (%)   Limit (%)
============== ==================== =========== ===========
Full load      22.687               100.00
Idle           2.448                10.79       12
Quarter load   8.529                37.59       40
============== ==================== =========== ===========

Taken over sign-off's full-load standard-cell power of 22.435 mW instead, the
ratios are 10.91% and 38.02%.
