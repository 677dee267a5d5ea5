=====================================================================
r24: release 1.5, the release run
=====================================================================

Run r24 is the release run of release 1.5. It built commit ``a771b6e`` in
a clean clone of main with an empty build folder. The flow is that of r23
(run record of r23) with one step more at the end of the ECO stage: a hold
cell whose output is over a slew limit after the hold repair moves to the
centroid of its loads (commit ``e0e902e``). Commits after ``e0e902e``
change documents and run records only. Both sign-offs ended **SIGNOFF
PASS**, and every own check passed at both grades.

1. Flow
=======

``make final gds THREADS=4`` took 13 minutes. Its ECO stage moved two hold
cells over the slew limit to their loads, one of them (``hold22352``) by
29.0 um, since no place was free nearer. The final DEF is byte-identical
to that of the trial from r23's routed database in the run record of r23,
and so are the SS parasitics; the GDS differs from the trial's in its
header only. ``make handoff check-power-sources check-pin-order
THREADS=4`` then took 31 minutes, beside the 1.2 GHz sign-off, and passed
both checks.

The final layout holds 106,924 cells and 17,815.7 um2 of cell area in the
final report, the same as r23, with 843 hold cells. Global routing ended
with 206 tracks of overflow on 199 edges, as in r23, and the detailed
router left no marker.

2. Sign-off
===========

The sign-off command ran on ``signoff/ide_slice_1200.toml`` and then on
``signoff/ide_slice.toml``, each with ``-j 8 --record`` and its own
``--out`` folder, one after the other. The 1.2 GHz run started beside the
hand-off of section 1. Both ended **SIGNOFF PASS** with 28 checks passed,
among them the 10 goals, and frozen, antenna, rebuilt, levels, faults and
record not applicable (``runs/signoff_r24_1200_excerpt.txt`` and
``runs/signoff_r24_1060_excerpt.txt``). The figures that the record check
wrote went into ``runs/signoff.csv``. The table gives the main figures,
with r23's failed 1.2 GHz run beside them.

============================== ============ ============ ============= ==================
Figure                         r23, 1.2 GHz r24, 1.2 GHz r24, 1.06 GHz Bound
============================== ============ ============ ============= ==================
Setup at SS                    +6.6 ps      +6.8 ps      +66.6 ps      not negative at 1.2,
                                                                       +42 ps at 1.06 GHz
Hold at FF, at SS              +1.3, +14.7  +1.3, +14.7  +1.3, +14.7   not negative
Worst slew at SS               427 ps       300.8 ps     300.8 ps      320 ps
Power on the workload          81.895 mW    81.895 mW    72.553 mW     86.3, 76.2 mW
Cell area                      17,820.7 um2 17,820.7 um2 17,820.7 um2  at most 18,472 um2
Synthesized cells              92,304       92,304       92,304        at most 100,000
Static IR drop, VDD and VSS    0.97%, 1.07% 0.97%, 1.07% 0.85%, 0.95%  at most 2.4%
DRC                            0 on 111     0 on 111     0 on 111      none
                               windows      windows      windows
Mutants                        27 of 30, 17 27 of 30, 17 27 of 30, 17  90% and 85%
                               of 20        of 20        of 20
Coverage, lines and branches   99.63%,      99.63%,      99.63%,       99.5% and 96.65%
                               96.81%       96.81%       96.81%
Throughput                     100%         100%         100%          100%
Register latency and skew      360.3 ps,    360.3 ps,    360.3 ps,     as the own check
(sign-off's own figures)       49.7 ps      49.7 ps      49.7 ps
============================== ============ ============ ============= ==================

The worst slew at 1.2 GHz is now ``hold21885`` at 300.8 ps, 19.2 ps under
the limit of 320 ps; the moved cells read under it. Setup at 1.2 GHz rose
by 0.2 ps against r23, and hold did not move. The sign-off's own register
latency reads 360.3 ps, over the own check's bound of 360 ps, which the
routed reports meet at 359.1 ps. The sign-off does not judge it, and it
stays listed in section 5.

3. Own checks
=============

``make checks GRADE=1200`` and then ``make checks GRADE=1060`` ran in the
build folder after the hand-off, beside the 1.2 GHz sign-off, and passed
every check (``runs/checks_r24_excerpt.txt``). Their result lines are
those of r23 but for one filler cell counted by the power check: ``clk``
latency 359.1 ps and skew 47.5 ps at SS, 843 hold cells (618 needed by a
mode and corner, 225 by none), SLVT 1.68% of 107,039 cells, 98.91% of the
flops behind a clock gate, and the idle and quarter-load ratios of 10.17%
and 36.82% at 1.06 GHz and 9.65% and 36.35% at 1.2 GHz. The power tables
(``runs/power_r24_1060.rst`` and ``runs/power_r24_1200.rst``) are
byte-identical to r23's.

4. Timing and clocks
====================

The routed timing reports of the hand-off (``runs/timing_r24_excerpt.txt``)
give the same worst slacks as r23 in every mode, corner and grade: setup
+5.8 ps at 833 ps and +56.8 ps at 943 ps at SS, hold +16.0 ps at SS and
+4.4 ps at FF. The groups moved by at most 0.2 ps, and the count of slew
violations fell from 1 to 0 at SS in both modes and grades.

The macro clock pins read the same as in r23 in a timing session on r24's
final layout with the 1.2 GHz constraints at SS: 46.1 to 49.2 ps at the
hold banks, 48.6 and 51.3 ps at the key tables, 55.2 to 58.5 ps at the
window banks, and 60.00 ps (``rclk``) and 60.04 ps (``wclk``) at the
tracker. The tracker's ``wclk`` is 0.04 ps over the tree's slew aim of
60 ps, so finding J1 is not met there at SS. TT was not read. The session
was run from a scratch script outside the repository, so it is not
repeated by ``make``.

5. Release bars
================

After both sign-offs, the sign-off command ran with ``-j 8 --release`` and
its own ``--out`` folder on the same build, first on
``signoff/ide_slice_1200.toml`` and then on ``signoff/ide_slice.toml``. The
1.2 GHz run ended **SIGNOFF PASS** after 65 minutes with 29 checks passed,
the record check among them, which compared the 21 recorded figures
(``runs/signoff_release_r24_1200_excerpt.txt``). The 1.06 GHz run ended
**SIGNOFF PASS** after 75 minutes with 29 checks passed, the record check
among them (``runs/signoff_release_r24_1060_excerpt.txt``).

6. A case added after the release run
=====================================

A probe after the sign-offs asked whether the ``cancel_revoke`` case of a
read cancelled before the start fails on a bad input. Its read leaves its
hold slot about 3,000 cycles before the next start of its stream, so no
fault at the start can reach it. Of three faults tried on scratch copies
of the RTL, one (a start that clears a slot's dropped mark, so that a
cancelled read still held at a start is logged with cause 7) passed all
12 runs. Commit ``d5650bc`` ends ``cancel_revoke`` with a read cancelled
before a start while it is held behind an open read of its stream. The
run passes on the release RTL and fails on the faulty copy with
``ERROR_COUNT of cause 7 rose by 2, expected 1`` at both 0.943 and
0.833 ns, and it grew from 75,740 to 80,687 cycles. The RTL and layout are
unchanged. The two sign-offs and the release bars of this record ran the
bench of ``a771b6e``, without the case. The sign-off command's lock, design, bench,
coverage and mutant checks at 1.06 GHz (``--only``, ``-j 4``, own
``--out``, as ``make ci`` runs them) passed on ``d5650bc`` in a clean
clone, with the same coverage (99.63% and 96.81%) and mutant figures
(27 of 30 and 17 of 20, the same survivors). The sign-off command's
gatesim check alone (``--only gatesim``, ``-j 8``, own ``--out``) on
``signoff/ide_slice_1200.toml`` passed 24 of 24 items on the r24 layout
with the bench of ``d5650bc``, in 20 minutes. Commit ``1f40edb`` then
made the ``LAST_ERROR`` check of the two open-read cases one task, with no
check changed. The same lock, design, bench, coverage and mutant checks
passed on ``1f40edb`` with the same figures.

7. Not run or not checked
=========================

- TT slews at the macro clock pins were not read, and the tracker's
  ``wclk`` is 0.04 ps over the slew aim at SS.
- The ``clk`` latency meets its bound by 0.9 ps in the routed reports, and
  the sign-off's own figure (360.3 ps) is 0.3 ps over it.
- Hold at FF is met by +1.3 ps in the sign-off, and no flat timing of a
  top with this block was made.
- No whole sign-off has run on the bench with the case of section 6, and
  its netlist runs at 1.06 GHz were not run.
- The interrupt latency table of the interface comes from reading the RTL
  and from a probe, and no committed check measures it.
