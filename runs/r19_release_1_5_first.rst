=======================================================================
r19: first release run of 1.5, stopped on the idle ratio at both grades
=======================================================================

Run r19 built commit ``6824c3d``, the repaired RTL of release 1.5 with the
release 1.4 flow, in a clean clone with an empty build folder. The same
commit's flow in the main build folder gave a byte-identical final DEF and
LEF, and the own checks of both grades ran there first. The power check
failed the idle ratio at both grades, so r19 was stopped in its hand-off,
before the sign-off command had started. Every other own check that ran
passed.

1. Layout
=========

Timing closed at both grades in the routed reports (``make
timing-reports``). The table gives r19 beside the release 1.4 layout of r18.

============== ============ ============ ============ ============ ============
Mode, corner   Figure       r18,         r18,         r19,         r19,
                            943 ps       833 ps       943 ps       833 ps
============== ============ ============ ============ ============ ============
func SS        setup        +57.6        +3.7         +56.3        +5.3
func SS        hold         +12.7        +12.7        +10.2        +10.2
func FF        hold         +4.8         +4.8         +4.4         +4.4
func SS        latency      355.1        355.1        353.7        353.7
func SS        skew         47.6         47.6         49.8         49.8
============== ============ ============ ============ ============ ============

The layout has 1,005 hold buffers against 1,197 in r18, 107,510 placed cells
against 106,242, and 12,505 SLVT cells (11.62%) against 9.00% in r18.

2. Idle power
=============

The own power check gave these ratios of standard-cell power, against r18.

============== ============ ============ ============ ============ ==========
Workload       r18, 1.06    r18, 1.2     r19, 1.06    r19, 1.2     Limit
               GHz          GHz          GHz          GHz
============== ============ ============ ============ ============ ==========
Idle           11.78%       11.06%       13.04%       12.18%       12%
Quarter load   37.86%       37.24%       38.42%       37.75%       40%
============== ============ ============ ============ ============ ==========

At 1.06 GHz idle standard-cell power rose from 2.737 to 3.073 mW, and its
leakage from 1.461 to 1.795 mW, so the rise of 0.334 mW is leakage alone.
Clock network power in idle stayed at 0.852 mW (0.865 mW in r18).

The leakage was traced by threshold with the SS Liberty tables, averaged
over each cell's states, on the final netlist: 1.222 of 1.741 mW came from
the 12,505 SLVT cells, 0.344 mW from 19,385 LVT cells and 0.175 mW from
75,735 RVT cells. An SLVT flop or gate leaks about six times its LVT twin.
Synthesis left 5,538 SLVT cells, and the rest came with the repairs, the
SLVT clock gates and the ECO stage's swaps. The setup slack through the
SLVT cells off the clock network was read in a timing session on the final
parasitics at 833 ps: 11,645 of 11,869 had 20 ps or more, and most had
50 to 100 ps.

3. Fix
======

The ECO stage now ends with a leakage step. Each SLVT cell off the clock
network with at least 20 ps of setup slack takes its LVT twin, largest
slack first, and keeps it only where every path through it keeps 10 ps of
setup slack and its hold slack stays at the hold margin or above. Paths
below either floor in either mode then take their SLVT cells back. The twin
keeps footprint and pins, so no wire moves. On r19's final database with
its parasitics the step kept 10,861 swaps, left the worst setup slack of
the session at +7.2 ps and raised the worst hold slack from +4.4 to +4.8
ps. The Liberty estimate of the leakage saved is 0.808 mW at SS. The
release run r20 has its own record.
