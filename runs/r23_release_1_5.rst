=====================================================================
r23: release 1.5, one slew miss in the 1.2 GHz sign-off
=====================================================================

Run r23 was meant as the release run of release 1.5. It built commit
``c115c59`` in a clean clone with an empty build folder, and its 1.2 GHz
sign-off failed one check on one pin. Release 1.5 repairs three faults of
the release 1.3 RTL, which release 1.4 laid out unchanged. The first two
(``STATUS.READY`` after a core reset without ``pclk``, and a read open at a
start and then cancelled) were laid out and signed off in r20, their own
record. The third is recorded here. The layout is a new run of the release
1.4 flow at the 1.2 GHz grade's constraints, with three steps added in
release 1.5: the ECO stage's leakage step (r19 and r20), the tree stage's
root buffer move (r21) and the ECO stage's extra hold margin for the inputs
(r22). Each of those runs has its own record.

1. Fault and repair
===================

A start clears a stream's failed flag, and a MAC failure sets it. The flag
took ``failed_here | (failed_flag & ~start)``, so a failure that reached
the stream table in the very cycle of the ``STREAM_CTRL`` write won over
the start. The verdict unit cancels failures still on their way from
``start_valid``, which the stream table registers one cycle after the
write, so that one failure escaped both, and the restarted stream read
FAILED = 1 and dropped every TLP of its new session with cause 7. With a
posted write whose MAC is wrong held at the AES engine across a disable, a
key load and a start, the engine's ready raised 15 or 16 ``clk`` cycles
after the setup phase of the start's APB write hit that cycle. The flag now
takes ``(failed_here | failed_flag) & ~start``. The other per-stream states
that a start resets were read for the same cause. The counter restart flags
are set by the start, and the rotation unit gives the start priority over
the drain end and the class switch bits, so neither has it.

2. Test
=======

The ``errors`` run now ends, after a core reset, with the case of the
fault (``start_meets_failure``). A posted write of stream 2 whose MAC is
wrong waits at the AES engine while the stream is disabled, loaded with
fresh subkeys in its spare set and started, and ``aes_tx_ready`` rises 8 to
24 ``clk`` cycles after the start's setup phase, in two sweeps at two
phases of ``pclk`` chosen so that the start lands on a different cycle in
each. After every start the test requires FAILED = 0, ``ERROR_COUNT`` of
causes 1 and 7 together one higher, ``LAST_ERROR`` naming cause 1 or 7 with
the stream and the write's tag, and one burst for a posted write under the
fresh keys. The scoreboard, which checks the MAC at the trailer, now takes
a MAC failure whose logging may not have ended when the start's APB write
began as cause 1 or cause 7. The sign-off command takes at most 12 bench
runs, so the case ends an existing run. The table gives the ``errors`` run
in Verilator at 943 ps.

================= ============================================== ================
Run               RTL before the repair (commit ``b87b454``)      Repaired RTL
================= ============================================== ================
``errors``        fail: ``sweep 1, aes_tx_ready 10 cycles after  pass, 106,926
                  the setup phase: STREAM_CTRL of stream 2 reads  cycles
                  01550203 after the start, FAILED must be 0``,
                  and the same in sweep 2 at 9 cycles
================= ============================================== ================

Counted from the first ``clk`` edge after ``apb_psel`` rises, the failing
step is 9 or 10 cycles. Run to its end on the old RTL, those two steps are
the only ones to fail. All 12 runs pass on the repaired RTL, and no other
run changed its cycle count. The case took the ``errors`` run from 52,943
to 106,926 cycles, and the bench from about 73 s to 88 s. Its weaknesses:
the two sweeps were chosen at 943 ps only, and at 833 ps both land the
start on the same cycle (a scratch run on the old RTL failed at 12 cycles
in both); each step accepts either cause, since the ports do not show which
is right; the scoreboard compares the counts only at the end of each sweep,
the test's own reads giving the per-step check; the interrupt check accepts
bits 1 and 7 set together; and the scoreboard's case of another open count
of cause 1 or 7 is reached by no run. The two new scoreboard rules were
seen to fail on broken copies of the bench.

3. Sign-off
===========

``make final gds THREADS=4`` took 16 minutes, and its final DEF is
byte-identical to the trial of r22's record. The clone was then
fast-forwarded to ``364ba7d``, which adds the directed test of section 2
and changes nothing that the layout reads, and ``make handoff
check-power-sources check-pin-order THREADS=4`` passed both checks beside
the sign-off command on ``signoff/ide_slice_1200.toml`` (``-j 8
--record``), which ended **SIGNOFF FAIL** after 77 minutes. 27 checks
passed, among them bench with the new case, and electrical failed:

::

   FAIL  electrical   11 of 13 items passed, 1093 s
           fail slew/func/SS: 1 pins over; worst hold22349/Y 0.4269 ns (at most 0.32)
           fail slew/scan/SS: 1 pins over; worst hold22349/Y 0.4269 ns (at most 0.32)

The routed reports counted the same pin. The hold repair had put
``hold22349``, an HB1xp67 cell, next to the driver of a key table's data
pin (``u_key_set1`` ``wd_in[142]``), about 30 um away, and the ECO stage
checks no limit after its hold repair. Running the design repair again
there only gave the cell its LVT twin, at 362 ps in the routed report,
since every HB cell has the same drive. The ECO stage now moves a hold cell
over a slew limit to the centroid of its loads, so the stronger driver ahead
of it takes the long wire (commit ``e0e902e``). A trial from r23's routed
database moved two cells, read no limit violation and the same setup and
hold in the routed reports at 1.2 GHz, and passed the sign-off's
electrical and slack checks run alone at both grades (setup +6.8 ps and
hold +1.3 ps at 1.2 GHz, setup +66.6 ps and hold +1.3 ps at 1.06 GHz). The release run of ``e0e902e`` has not
been run. The 1.06 GHz sign-off of r23 was not run, and the 19 figures that
the record check wrote to the clone's ``runs/signoff.csv`` were not copied,
since the run failed. ``make checks`` passed every own check at both grades
(``runs/checks_r23_excerpt.txt``). The table gives the sign-off's main
figures at 1.2 GHz.

============================== =================== ==================
Figure                         Sign-off, 1.2 GHz   Bound
============================== =================== ==================
Setup at SS                    +6.6 ps             not negative
Hold at FF, at SS              +1.3 ps, +14.7 ps   not negative
Slew at SS                     427 ps at one pin   320 ps
Power on the workload          81.895 mW           86.3 mW
Cell area                      17,820.7 um2        at most 18,472 um2
Synthesized cells              92,304              at most 100,000
Static IR drop, VDD and VSS    0.97%, 1.07%        at most 2.4%
DRC                            0 on 111 windows    none
Mutants                        27 of 30, 17 of 20  90% and 85%
Coverage                       99.63%, 96.81%      99.5% and 96.65%
Throughput                     100%                100%
Register latency and skew      360.3 ps, 49.7 ps   as the own check
(sign-off's own figures)
============================== =================== ==================

The sign-off's own register latency, 360.3 ps, is over the own check's
bound of 360 ps, which the routed reports meet at 359.1 ps. The own check
reads the routed reports, so it passed. The hold slack at FF is 3.1 ps
under the routed report's.

4. Timing
=========

The table gives the routed timing reports of r23 at both grades against
r20, one session a mode, corner and grade (``make timing-reports``, in the
hand-off folder, ``runs/timing_r23_excerpt.txt``). Setup is the worst
slack over every group, hold the worst hold slack, and the latency and skew
are the ``clk`` register midpoints.

============== ============ ============ ============ ============ ============
Mode, corner   Figure       r20,         r20,         r23,         r23,
                            943 ps       833 ps       943 ps       833 ps
============== ============ ============ ============ ============ ============
func SS        setup        +57.2        +6.2         +56.8        +5.8
func SS        hold         +16.8        +16.8        +16.0        +16.0
func FF        setup        +199.9       +148.9       +186.1       +135.1
func FF        hold         +4.8         +4.8         +4.4         +4.4
scan SS        setup        +3045.2      +3045.2      +2945.1      +2945.1
scan FF        hold         +4.8         +4.8         +4.4         +4.4
func SS        latency      353.7        353.7        359.1        359.1
func SS        skew         49.8         49.8         47.5         47.5
func FF        latency      205.7        205.7        207.4        207.4
func FF        skew         39.2         39.2         41.0         41.0
============== ============ ============ ============ ============ ============

At 833 ps the worst groups at SS are the outputs (+5.8 ps), the inputs
(+6.7 ps) and the register paths (+8.6 ps). The tree stage moved the root
buffer from (149.8, 93.7) to (149.2, 69.8) um, the centroid of the five
cells that it drives. The ECO stage read +4.7 ps of setup and -8.4 ps of
hold in its own session. It gave 13 cells of the paths under its margin
their SLVT twins, set the three macro gates of the key tables and the
tracker to ICGx8DC SLVT, trimmed the register skew from 54.7 to 47.5 ps
with 16 clock cells, added 255 cells with its repairs and rerouted 567 nets
with no router marker left. Its leakage step gave 9,572 of the 10,318 SLVT
cells their LVT twins.

The macro clock pins read 46.1 to 49.2 ps at the hold banks, 48.6 and
51.3 ps at the key tables, 55.2 to 58.5 ps at the window banks, and 60.00
(``rclk``) and 60.04 ps (``wclk``) at the tracker at SS, in a timing session
on r23's final layout with the 1.2 GHz constraints. The tracker's ``wclk``
is 0.04 ps over the tree's slew aim of 60 ps, so finding J1 is not met
there at SS. TT was not read.

5. Cells, area and power
========================

Synthesis gave 92,315 cells (92,298 in r20). The final layout holds
106,924 cells and 17,815.7 um2 of cell area in the final report, against
107,510 cells and 17,865.0 um2 in r20. It has 843 hold cells against
1,005, 1.68% of its cells in SLVT against 1.53%, and 98.91% of its flops
behind a clock gate, and the scan chains hold 1,526 or 1,527 flops each. Global routing ended with
206 tracks of overflow on 199 edges, against 205 in r20.

The own power check gave the workloads at both grades
(``runs/power_r23_1060.rst`` and ``runs/power_r23_1200.rst``). The table
gives standard-cell power and the ratios, with r20 beside them.

================================ ============ ============ ============ ============
Figure (mW or %)                 r20, 1.06    r20, 1.2     r23, 1.06    r23, 1.2
                                 GHz          GHz          GHz          GHz
================================ ============ ============ ============ ============
Full load, standard cells        22.539       25.505       22.280       25.216
Idle, clock network              0.852        0.923        0.917        0.995
Idle, standard cells             2.226        2.388        2.265        2.433
Quarter, standard cells          8.221        9.183        8.204        9.166
Idle ratio                       9.88         9.36         10.17        9.65
Quarter-load ratio               36.48        36.01        36.82        36.35
================================ ============ ============ ============ ============

The idle ratio rose by a quarter of a point at both grades, most of it in
the clock network, and stays 1.83 points under its limit at 1.06 GHz.

6. Not run or not checked
=========================

- The 1.06 GHz sign-off was not run, and the release run of ``e0e902e``
  with both sign-offs is still to come.
- The release bars (``signoff run --release``) were not run at either
  grade.
- TT slews at the macro clock pins were not read, and the tracker's
  ``wclk`` is 0.04 ps over the slew aim at SS.
- The ``clk`` latency meets its bound by 0.9 ps.
- No flat timing of a top with this block was made.
- The case of a cancel before the start was never seen to fail on a bad
  input.
- The interrupt latency table of the interface comes from reading the RTL
  and from a probe, and no committed check measures it.
- The sign-off's register latency (360.3 ps) and the routed reports'
  (359.1 ps) straddle the bound of 360 ps.
