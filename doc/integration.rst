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
