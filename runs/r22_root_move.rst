=========================================================================
r22: release 1.5 with the root buffer move, hold missed at FF in sign-off
=========================================================================

Run r22 built commit ``4abbd6f`` in a clean clone with an empty build
folder: the RTL with the three repairs of release 1.5 and the tree stage's
root buffer move that the trials of r21 found. ``make handoff gds
check-power-sources check-pin-order THREADS=4`` took 48 minutes and passed
both checks, and its final DEF is byte-identical to trial T3 of r21. The
routed reports read +6.1 ps of setup at 833 ps and +57.1 ps at 943 ps,
+4.4 ps of hold at FF, and 359.1 ps of ``clk`` latency with 47.5 ps of
skew at SS. ``make checks`` passed every own check at both grades, with
760 hold cells and 1.68% of the cells in SLVT.

The sign-off command on ``signoff/ide_slice_1200.toml`` (``-j 8``,
``--record``) failed one check:

::

   FAIL  slack        46 of 48 items passed, 1409 s
           fail hold/func/FF: -0.000541 ns (at least 0), fab_awready to u_egress.fab_awaddr[2]$_DFFE_PP_/D; 1 of 52362 endpoints miss, by 0.000541 ns in all
           fail hold/scan/FF: -0.000959 ns (at least 0), fab_awready to u_egress.fab_awaddr[2]$_DFFE_PP_/D; 1 of 52374 endpoints miss, by 0.000959 ns in all

Every other check that ended passed: lock, size, placement, design,
structure, grid, crossings, equiv, lvs, coverage, rtl, bench, electrical,
parasitics, corners, gatesim, power, macros, drc, ir, routing and mutants.
The run was stopped after 52 minutes, before exceptions, clocks,
constrained, sdc and the goals, to start r23, and its recorded figures were
not copied. No sign-off ran at 1.06 GHz.

The routed report read the inputs' hold at FF at +5.4 ps, 5.9 ps more
than sign-off. The input delays count from a register that the constraints
pick at the mean clock arrival, and sign-off makes that pick on its own
extraction. Its pick for this path (``u_hold_buffer.g_slot[27].stream[2]``)
arrives at 193.6 ps at FF, against 240.4 ps at the capturing register. The
flow's pick and its arrival were not traced, so the 5.9 ps are taken as the
gap between the two readings of input hold, not as a measured cause.
The ECO stage now gives the inputs of
the core clock 6 ps more hold margin: while it repairs hold, their minimum
input delay is set 6 ps earlier in both modes, and set back after. A trial
from r22's routed database added 83 hold cells, read +10.6 ps of input
hold at FF, and passed the sign-off's slack check alone at 1.2 GHz (setup
+6.6 ps, hold +1.3 ps), so the change went into r23.
