==========================================================
r15: the routed layout of release 1.3 timed at 1.2 GHz
==========================================================

Run r15 is no layout run. It timed r14's routed database (release 1.3, built
at 943 ps) with the constraints of the 1.2 GHz grade before any change was
made for the grade, to find what the faster clock breaks and where. Each
mode and corner was timed in a session of its own by
``flow/timing_reports.tcl``, from r14's final netlist and SPEF, with
``constraints/ide_slice_1200_func.sdc`` (``clk`` at 833 ps, PCIe, AES and
scan ports at 336 ps, fabric at 451 ps) and the unchanged scan constraints.
Scratch scripts outside the project then split the endpoints of the
``func`` SS session by path class, counted their slack and traced the worst
path of each class stage by stage with the cell places from r14's DEF. No
flow stage, repair or sign-off ran.

1. Summary
==========

Only the ``func`` mode at SS fails. Hold, the ports, the crossings and the
electrical limits pass in all four sessions. The SS and FF SPEF files of r14
are the same file, since the kit has one set of extraction rules, so the
corners differ only in their Liberty.

The sessions gave these figures.

============================= ========== ========== ========== ==========
Figure                         func SS    func FF    scan SS    scan FF
============================= ========== ========== ========== ==========
Setup WNS (ps)                 -31.3      +170.5     +2808.6    +3386.9
Setup TNS (ps)                 -1144.8    0          0          0
Failing ``clk`` endpoints      111        0          0          0
Inputs to ``clk`` (ps)         +10.9      +179.8     +5500.2    +6226.2
``clk`` to outputs (ps)        +44.9      +170.5     +6656.2    +6797.2
Hold WNS (ps)                  +10.1      +4.8       +10.1      +4.8
============================= ========== ========== ========== ==========

2. Failing endpoints by class
=============================

Each endpoint was counted once, in the class of its worst path. The table
gives the classes at ``func`` SS.

======================================= ========= ======= ========= ==========
Class Endpoints Failing                 Below     +20     Worst     (ps)
======================================= ========= ======= ========= ==========
Window compare, out of the window banks 4         4       4         -31.3
Other register to register              43,716    59      181       -27.9
GHASH multiplier array                  5,980     48      122       -21.1
Inputs ``pcie_*``                       240       0       3         +10.9
Inputs ``aes_tx_*`` (ready)             150       0       0         +20.3
Inputs ``fab_*``                        60        0       0         +41.0
Fabric outputs                          204       0       0         +44.9
AES return, inputs ``aes_rx_*``         132       0       0         +59.4
Into the window, key and hold banks     1,632     0       0         +92.8
Tracker, into the macro                 70        0       0         +170.0
``pclk`` crossings, bounded             94        0       0         +524.2
======================================= ========= ======= ========= ==========

The 59 other register endpoints lie in the verdict unit (3), the release
selection (4, and 6 clock gate enables), the hold buffer (27, and 6 gate
enables) and the paths between the hold buffer and the release (13). The
GHASH endpoints are 36 paths from ``input_restart`` into the partial
products and 12 from the data registers (``accumulator_copy``, ``part_b``,
``input_block``) into them and back.

The slack of all 52,410 endpoints captured by ``clk`` at SS, in 10 ps bins,
is listed below. Above +100 ps lie 47,559 endpoints.

========== =========== ========== =========== ========== ===========
Bin (ps)    Endpoints   Bin (ps)   Endpoints   Bin (ps)   Endpoints
========== =========== ========== =========== ========== ===========
-40 to -30  1           0 to 10    91          50 to 60   645
-30 to -20  8           10 to 20   108         60 to 70   783
-20 to -10  46          20 to 30   118         70 to 80   839
-10 to 0    56          30 to 40   185         80 to 90   881
..          ..          40 to 50   333         90 to 100  757
========== =========== ========== =========== ========== ===========

3. Worst paths
==============

**Window compare** (``u_window.select_hit[0..3]``, -15.3 to -31.3 ps). The
macro access is 239.8 ps, the view's 218 ps with the 10% derate of a
typical-only view. One chain of 19 or 20 complex gates (OA332, AO332 and
their kin) follows in 528 to 557 ps, with fanout of 5 at most and 5 to
17 ps of wire. The chains of banks 0 and 2 are all SLVT and still fail, so
the depth sets the path, not the Vt or the wires. The banks are clocked 9 to
18 ps ahead of the register mean. The paths into them have +92.8 to
+94.2 ps, and hold out of them +141.8 ps at SS and +170.4 ps at FF, so a
shift of about 60 ps would leave some +30 ps on each side.

**GHASH array** (-21.1 ps). ``input_restart`` drives the partial products
through a fanout tree of 38, 22 and 10 loads with slews up to 98 ps (about
180 ps), then four RVT full adders used as three-input XORs (60 to 106 ps
each). The data paths have the same form from registers with fanout 26 to
32. The unit holds 2,656 RVT full adders, and an LVT FAx1 takes 36.5 ps
where the RVT one takes 59 to 66 ps.

**Other register paths** (-27.9 ps). Decodes with fanout 21 to 40 on
BUFx3 and INVx5 cells (98 to 105 ps of slew) into RVT chains, in the verdict
unit and the hold buffer, and the release selection with 17 to 23 levels,
mostly in LVT and SLVT already. The clock gate enables lose 106 to 162 ps to
skew, because the gates see their clock at 215 to 256 ps while their enables
are launched at 363 to 384 ps.

**Inputs** (``pcie_tdata`` into the ingress beat counter, +10.9 ps). The
budget counts from the reference register's late arrival (377.2 ps) against
the early capture (331.2 ps). Buffers carry the input 114.5 um from the west
edge in 95 ps before a ripple chain of 9 cells.

4. Macro clock pins
===================

Every macro is clocked by the ICGx5 of its wrapper, the largest clock gate
that the flow allows. The clock pin slews at SS were as follows.

============== ================ ==============================================
Macros          Slew (ps)        Cause
============== ================ ==============================================
Tracker         87.1 and 86.8    one gate drives both pins, 50 fF
Key tables      64.3 and 66.4    gate 38 to 39 um from the pin, slow gate input
Window banks    55.6 to 59.2     20 to 28 um of wire, slow gate input
Hold banks      46.5 to 46.8     gate 4 to 5 um from the pin
============== ================ ==============================================

5. Plan
=======

The plan for the grade, class by class, was written from these paths before
the flow changed.

1. The flow is run at 833 ps as it stands, from synthesis, so that synthesis,
   placement and every repair aim at the grade's clock, and the result is
   judged at global routing before any other change.
2. The stages read their wires before the constraints, so that the port
   budgets of every repair count from the reference register that sign-off
   picks.
3. Window compare: an earlier clock for the window banks, taken higher in the
   tree, by up to the 60 ps that the paths into them allow.
4. Clock gate enables: a faster gate cell where the tree makes an enable
   late, since the repairs leave clock gates alone.
5. GHASH and the other register paths: Vt and sizing by the repairs at 833 ps
   first, and logic changes only where a path report shows the need.
6. Macro clock pins: gates placed at their macros, or one gate for each pin
   of the tracker.

What each step gave is in the run record of r16 (trials T15 to T21).
