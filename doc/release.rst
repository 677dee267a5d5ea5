==================
IDE slice releases
==================

1. Releases
===========

Release 1.5 of ``ide_slice`` repairs three faults of the RTL at the
register interface, the release logging and the stream start, and lays the
block out again at both speed grades. Release 1.4 lays out the RTL of release 1.3 again for a
speed grade of 1.2 GHz, and one layout serves that grade and the
specification's 1.06 GHz. Release 1.3 is the block built again from the
RTL of release 1.2, with a shallower clock tree, hold repaired on extracted
wires and the setup margin back. Release 1.2 is the routed 1.1 layout with a
functional ECO, in which every unit behind a port handshake that the top
level masks in reset takes only what its port accepted. Release 1.1 is
release 1.0 with a clock gate in front of every SRAM macro and scan chains
that keep each clock net's flops together, laid out on the same die. The
table identifies the six, and section 2 gives the commit and the commands
that rebuild each.

======================= ==================== ==================== ==================== ==================== ==================== ====================
Item                    1.5                  1.4                  1.3                  1.2                  1.1                  1.0
======================= ==================== ==================== ==================== ==================== ==================== ====================
RTL                     1.4's with the READY 1.3's, unchanged     1.1 with the ECO's   1.1 with the patch   1.0 with the gated   frozen at commit
                        open read and start                       patch applied (merge in ``eco/`` (commit  SRAM wrappers        ``d19d600``
                        repairs                                   commit ``e69c7f2``)  ``ab19fe5``)         (commit ``576c530``)
Layout                  own run of the flow  own run of the flow  own run of the flow  the 1.1 layout and   own run of the flow  own run of the flow
                        at 833 ps            at 833 ps                                 nine cells by ECO
Release run             r24, from commit     r18, from commit     r14, from commit     r12, from commit     r11, from commit     r10, from commit
                        ``a771b6e``, clean   ``62eba79``, clean   ``01f21a3``, clean   ``7ad4430``, clean   ``be64b19``, clean   ``385d770``, clean
                        checkout, empty      checkout, empty      checkout, empty      checkout, empty      checkout, empty      checkout, empty
                        build folder         build folder         build folder         build folder         build folder         build folder
Outline                 the same             the same             die 281.880 x        the same             the same             the same
                                                                  187.920 um
Sign-off                SIGNOFF PASS at      SIGNOFF PASS at      SIGNOFF PASS, 28     SIGNOFF PASS, 29     SIGNOFF PASS, 28     SIGNOFF PASS, 28
                        both grades, 28      both grades, 28      checks passed, goals checks passed,       checks passed        checks passed
                        checks each, goals   checks each, goals   among them           frozen and goals
                        among them           among them                                among them
Release bars            SIGNOFF PASS at      not run              SIGNOFF PASS, 29     SIGNOFF PASS, 30     SIGNOFF PASS, 29     SIGNOFF PASS, 29
                        both grades, 29                           checks passed        checks passed, on    checks passed        checks passed
                        checks each
                                                                                       r12's layout from
                                                                                       commit ``c46851a``
Own checks              all passed at both   all passed at both   all passed, nothing  all passed, nothing  all passed, the idle all passed
                        grades (r24)         grades               pending              pending              macro power pending
======================= ==================== ==================== ==================== ==================== ==================== ====================

2. Rebuilding a release
=======================

Each release is rebuilt as its release run was made, in a clean clone of
its commit with an empty build folder. The table gives the commit and the
commands of each. ``make signoff`` builds everything from synthesis to GDS
on its way, and ``SIGNOFF_RECORD=--record`` on it writes the figures to
``runs/signoff.csv``, as each release run did. The release bars are a
further run of ``signoff run CONFIG -j 4 --release`` with its own
``--out`` folder on the layout just built.

======= ===================== ============================ =====================================
Release Commit                Commands                     Configuration and run
======= ===================== ============================ =====================================
1.5     ``a771b6e``, or main  ``make signoff``,            ``signoff/ide_slice_1200.toml`` and
                              ``make handoff``             ``signoff/ide_slice.toml``, run r24
1.4     ``62eba79``           ``make signoff``,            ``signoff/ide_slice_1200.toml`` and
                              ``make handoff``             ``signoff/ide_slice.toml``, run r18
1.3     ``01f21a3``           ``make signoff``,            ``signoff/ide_slice.toml``, run r14
                              ``make handoff``
1.2     ``6b23bec`` (or       ``make signoff``,            ``signoff/ide_slice_eco.toml`` and
        ``c46851a``)          ``make handoff``             ``signoff/ide_slice.toml``, run r12
                                                           (made on ``7ad4430``)
1.1     ``be64b19``           ``make signoff``,            ``signoff/ide_slice.toml``, run r11
                              ``make handoff``
1.0     ``385d770``           ``make signoff``,            ``signoff/ide_slice.toml``, run r10
                              ``make handoff``
======= ===================== ============================ =====================================

The sign-off's lock check compares the locked files, the bench among
them, with their locked copies, and since the merge the locked bench is
that of release 1.2. Since release 1.4 the locked files also hold the
limits of the 1.2 GHz grade, which the checkouts of the earlier releases
lack, so their lock check passes only once the locked files are copied in
as for a new checkout; a clone of ``01f21a3`` reports the one file missing
otherwise. On ``385d770``, ``be64b19`` and ``6b23bec``,
``signoff lock`` reports 7 of 16 locked files changed, all of them in
``tb/``, so the lock check of a rebuild of release 1.0, 1.1 or 1.2 fails.
On ``e69c7f2`` it passes. No other check of the three older commits has
been run again since the merge.

2.1 Release 1.5
---------------

Main holds release 1.5, signed off at both grades in run r24. ``make signoff``
runs the flow from ``rtl/`` into ``build/ide_slice/`` at the 1.2 GHz
grade's constraints, as for release 1.4, with the root buffer move in the
tree stage and the leakage step, the inputs' hold margin and the move of
hold cells over a slew limit in the ECO stage, and then the two sign-offs,
each followed by the own checks of its grade. ``make ci`` runs the same
checks as for release 1.4. Run r24 built commit ``a771b6e`` in a clean
clone with an empty build folder (section 3.3). The ECO stage has had every
step since ``e0e902e``, and the commits after it change documents and run
records, but for ``d5650bc`` and ``1f40edb``, which add one case to the
testbench's ``cancel_revoke`` run after the release run and share its
check with the case before it (section 3.3). No functional ECO is part of release 1.5. The handshake ECO
of release 1.2, with its patches, stage and configuration, runs at commit
``6b23bec`` (section 2.4).

2.2 Release 1.4
---------------

Release 1.4 is rebuilt from ``62eba79``. ``make signoff`` runs the flow
from ``rtl/`` into ``build/ide_slice/`` at the 1.2 GHz grade's constraints, writes the views,
GDS and hand-off folder with the reports of both grades, and then runs the
whole sign-off command on ``signoff/ide_slice_1200.toml`` with the own
checks at that grade (``make checks GRADE=1200``), and after it on
``signoff/ide_slice.toml`` with the own checks at 1.06 GHz. ``make ci`` runs
the lock, design, bench, coverage and mutant checks on the 1.06 GHz
configuration, the flow through placement, and the early sign-off of both
configurations. Run r18 built release 1.4 from commit ``62eba79``
(section 4.3). The commits after it change documents, run records,
excerpts and the recorded figures, which ``make`` does not read for the
layout.

2.3 Release 1.3
---------------

Release 1.3 is rebuilt from ``01f21a3``, with one sign-off configuration.
``make signoff`` runs the flow from ``rtl/`` into ``build/ide_slice/``,
writes the views, GDS and hand-off folder, runs the whole sign-off command
on ``signoff/ide_slice.toml`` and then the own checks (``make checks``).
``make ci`` runs the lock, design, bench, coverage and mutant checks on the
same configuration, with the flow through placement. The flow's own ECO stage
(``flow/eco.tcl``, ``make eco``, ``build/ide_slice/eco/``) repairs the last
violations of the routed design, as in every release, and is no functional
ECO. Since run r14 it also swaps the clock root buffer for its SLVT twin.
Run r14 built release 1.3 from commit ``01f21a3`` (section 5.3). The
commits after it change documents, run records, excerpts and the recorded
figures, which ``make`` does not read for the layout. Run r13 built the same
layout without the swap from commit ``b4303f6``.

2.4 Release 1.2
---------------

Release 1.2 is rebuilt from ``6b23bec``, the last commit of its work on
main, or from ``c46851a``, on which its release bars ran. Both differ from
the release run's commit ``7ad4430`` only in documents, run records, a
reading aid in ``scripts/`` and the bench patch's test plan and file list,
which the sign-off command does not read. At these commits the Makefile
includes ``eco/eco.mk``, which holds the handshake ECO under the names in
the table.

================================= ==========================================================
Item                              Name at ``6b23bec`` and ``c46851a``
================================= ==========================================================
Patches                           ``eco/rtl.patch`` and ``eco/bench.patch``, applied to a
                                  copy of ``rtl/`` and ``tb/`` in
                                  ``build/ide_slice_eco/sources/``
Design description of the copy    ``build/ide_slice_eco/design.json``, written by
                                  ``eco/eco_design.py``
Layout script                     ``eco/handshake_eco.tcl``, run on the database of the
                                  flow's ECO stage (``build/ide_slice/eco/``)
Make targets                      ``eco-sources``, ``eco-synth``, ``eco-layout``,
                                  ``eco-views``, ``eco-checks``, ``eco-function-checks``,
                                  ``eco-picture``
Build folder                      ``build/ide_slice_eco/``, with the ECO's database in
                                  ``eco/`` and its views in ``final/``
Sign-off configuration            ``signoff/ide_slice_eco.toml``, named ``ide_slice_eco``
                                  in ``runs/signoff.csv``, whose frozen table starts from
                                  ``build/ide_slice/eco/ide_slice.def``
================================= ==========================================================

There ``make signoff`` builds release 1.1 to GDS in ``build/ide_slice/``,
applies the patches, synthesizes the patched RTL for the equivalence proof,
runs the layout script and writes the ECO's views (``make eco-views``). It
then runs the whole sign-off command on ``signoff/ide_slice_eco.toml`` and
on ``signoff/ide_slice.toml``, and the own checks on the ECO's layout
(``make eco-checks``). ``make handoff`` gives
``build/ide_slice_eco/handoff/``. The release bars run on the ECO's
configuration, ``signoff run signoff/ide_slice_eco.toml -j 4 --release``.
``make ci`` there runs the lock, design and bench checks on the 1.1
sources and the whole function set on the patched copy.

2.5 Release 1.1
---------------

Release 1.1 is rebuilt from ``be64b19``, the commit of its release run r11,
with ``make signoff`` and ``make handoff`` into ``build/ide_slice/``, and
its release bars run on ``signoff/ide_slice.toml``. Its RTL is that of
commit ``576c530``. At ``6b23bec`` and ``c46851a``, ``make final gds``
also builds it unchanged beside the ECO, and the 1.1 layout that r12 built
in this way from ``7ad4430`` equals r11's.

2.6 Release 1.0
---------------

Release 1.0 is rebuilt from ``385d770``, the commit of its release run
r10, with ``make signoff`` and ``make handoff`` into ``build/ide_slice/``,
and its release bars run on ``signoff/ide_slice.toml``. Its RTL is frozen
at commit ``d19d600``.

3. Release 1.5
==============

3.1 Changes
-----------

Release 1.5 repairs three faults of the RTL that release 1.4 carried from
release 1.3, lays the block out again with the release 1.4 flow at the
1.2 GHz grade's constraints, and signs the layout off at both grades. The
table lists what changed from release 1.4 and what it gained.

================================== ==========================================================
Change                             Effect
================================== ==========================================================
READY synchronizer                 reset by the synchronized core reset, with no arming
                                   flag, so ``STATUS.READY`` reads 1 and core registers
                                   answer after a core reset whether ``pclk`` ran, ran
                                   slowly or was stopped across its release
Hold slot start flag               a cancel after a start no longer marks the slot dropped,
                                   so a read still open at a start is logged once with
                                   cause 7 at its release
Stream failed flag                 a start clears FAILED also against a MAC failure set in
                                   the cycle of the ``STREAM_CTRL`` write, so the restarted
                                   stream is clear after every start
Directed tests                     the cases at the end of ``reset_core``,
                                   ``cancel_revoke`` and ``errors`` fail on the RTL before
                                   their repair and pass after it, and the scoreboard
                                   models a read open at a start and takes a MAC failure
                                   met by a start as cause 1 or 7
Leakage step in the ECO stage      SLVT cells off the clock network with 20 ps of setup
                                   slack take their LVT twins where every path keeps
                                   10 ps: the SLVT share fell from 11.6% to 1.5% and the
                                   idle ratio returned under its limit (runs r19 and r20)
Root buffer at its loads' centroid the tree stage moves the clock root buffer from the
                                   centre of the sinks to the centroid of the cells that
                                   it drives: the ``clk`` latency at SS fell from 373.1 to
                                   359.1 ps, under its bound of 360 ps (runs r21 and r23)
Input hold margin in the ECO stage the inputs of the core clock are repaired to 6 ps more
                                   hold margin, by an earlier minimum input delay during
                                   the repair: the input that missed hold at FF in the
                                   1.2 GHz sign-off of r22 by 0.5 ps passes (run r23)
Hold cells over a slew limit in    a hold cell whose output is over a slew limit after the
the ECO stage                      hold repair moves to the centroid of its loads, so the
                                   stronger driver ahead of it takes the long wire: the pin
                                   at 427 ps of slew in the 1.2 GHz sign-off of r23 passes,
                                   and the worst slew reads 300.8 ps against 320 ps (run
                                   r24)
================================== ==========================================================

The run record of r19 gives the first layout of the first two repairs,
whose idle ratio failed at both grades from SLVT leakage, and the run record
of r20 those two faults, their tests and their signed-off layout. The run
record of r21 gives the layout of the three repairs, whose latency missed
its bound, and the trials that found the root buffer move, and the run
record of r22 the sign-off's hold miss on an input that the ECO stage's
input hold margin mends, and the run record of r23 the third fault, its
test and the sign-off's slew miss that the move of hold cells mends. The
run record of r24 gives the release run. The abstract, pins and pin
order are release 1.4's.

3.2 Targets
-----------

Every target of the specification and every bar of release 1.4 stands at
both grades. The table gives the figures of r24, the release run, against
r18, the release run of 1.4.

================================ ================ ============ ============ ============ ================
Figure                           Target           r18,         r24,         r24,         Measured by
                                                  1.06 GHz     1.06 GHz     1.2 GHz
================================ ================ ============ ============ ============ ================
Setup at SS                      +42 ps at 1.06,  +54.8 ps     +66.6 ps     +6.8 ps      sign-off
                                 not negative
                                 at 1.2 GHz
Hold at FF                       not negative     +3.7 ps      +1.3 ps      +1.3 ps      sign-off
Slew and load limits             none over        none over    none over    none over    sign-off
``clk`` latency at SS            at most 360 ps   355.1 ps     359.1 ps     359.1 ps     own check
``clk`` skew at SS               at most 51.6 ps  47.6 ps      47.5 ps      47.5 ps      own check
Hold repair cells                at most 1,200    1,197        843          843          own check
Power on the workload            at most 76.2 mW  73.471 mW    72.553 mW    81.895 mW    sign-off goal
                                 and 86.3 mW
Cell area                        at most          17,722.6     17,820.7     17,820.7     sign-off goal
                                 18,472 um2       um2          um2          um2
Synthesized cells                at most 100,000  92,314       92,304       92,304       sign-off goal
SLVT share                       at most 25%      9.00%        1.68%        1.68%        own check
Idle standard-cell ratio         12%              11.78%       10.17%       9.65%        own power check
Quarter-load standard-cell ratio 40%              37.86%       36.82%       36.35%       own power check
Static IR drop, VDD and VSS      2.4%             1.00%,       0.85%,       0.97%,       sign-off
                                                  1.02%        0.95%        1.07%
Mutants                          27 of 30, 17 of  27 of 30,    27 of 30,    27 of 30,    sign-off goals
                                 20               17 of 20     17 of 20     17 of 20
Coverage                         99.5%, 96.65%    99.51%,      99.63%,      99.63%,      sign-off goals
                                                  96.65%       96.81%       96.81%
Macro clock pin slew at SS       60 ps, the       58.2 ps      60.04 ps     60.04 ps     timing session
                                 tree's aim
================================ ================ ============ ============ ============ ================

3.3 Release run
---------------

Run r24 built commit ``a771b6e`` in a clean clone with an empty build
folder, with ``make final gds THREADS=4`` (13 minutes) and then ``make
handoff check-power-sources check-pin-order THREADS=4``, which passed both
checks. Its final DEF is byte-identical to that of the trial from r23's
routed database (run record of r23). The sign-off command ran on
``signoff/ide_slice_1200.toml`` and then on ``signoff/ide_slice.toml``,
each with ``-j 8 --record`` and its own ``--out`` folder, the first beside
the hand-off. Both ended **SIGNOFF PASS** with 28 checks passed, among
them the 10 goals (``runs/signoff_r24_1200_excerpt.txt`` and
``runs/signoff_r24_1060_excerpt.txt``), and their recorded figures are in
``runs/signoff.csv``. ``make checks`` passed every own check at both
grades (``runs/checks_r24_excerpt.txt``). The release bars (``-j 8
--release``, own ``--out`` folders) then passed on the same build at both
grades with 29 checks each (``runs/signoff_release_r24_1200_excerpt.txt``
and ``runs/signoff_release_r24_1060_excerpt.txt``). Commit ``d5650bc``
then added a case to ``cancel_revoke`` for a read cancelled before a start
while it still holds its hold slot, which a probe fault (a start that
clears a slot's dropped mark) had passed in all 12 runs. The sign-off
command's lock, design, bench, coverage and mutant checks at 1.06 GHz
passed on it with the same figures, and again on ``1f40edb``. Its gatesim
check alone at 1.2 GHz passed on the r24 layout. No whole sign-off has run
on that bench (run record of r24, section 6). The run before r24, r23 of
``c115c59``, had failed the 1.2 GHz sign-off's electrical check on one
hold cell's slew, which the ECO stage's move of such cells mends (commit
``e0e902e``). CI (``.ci/run`` on a clean clone with an empty home) passed
on ``364ba7d`` in 24 minutes and on ``e0e902e`` in 22 minutes.

3.4 Open in 1.5
---------------

- Finding J1 is not met at the tracker: its ``wclk`` pin reads 60.04 ps
  at SS against the tree's aim of 60 ps (58.1 ps in r18), and ``rclk``
  60.00 ps, in a timing session on r24's final layout from a script kept
  outside the repository. The other macro clock pins meet it, and TT was
  not read.
- The ``clk`` latency meets its bound by 0.9 ps in the routed reports, and
  the sign-off's own figure reads 360.3 ps at both grades, 0.3 ps over it;
  the sign-off does not judge it. The same flow without the root buffer
  move gave 373.1 ps on the same RTL (run record of r21).
- Setup at 833 ps is met by +6.8 ps at SS in the 1.2 GHz sign-off of r24,
  and the flow's results move by tens of ps between small changes of the
  tree stage (run records of r16 and r21).
- Hold inside the block is met by +1.3 ps at FF in both sign-offs. A top
  that times the block flat may read it lower, and no such run was made.
- The worst slew is 300.8 ps against 320 ps, at a hold cell. The ECO stage
  moves hold cells only once they are over a limit.
- Of the 843 hold repair cells, 225 are needed by no mode and corner,
  117 of them within 5 ps. They were left in place.
- No whole sign-off has run on the bench since ``d5650bc``. Its netlist
  runs passed in a run of the sign-off's gatesim check alone at 1.2 GHz on
  the r24 layout, and were not run at 1.06 GHz.
- The interrupt latency table of the interface reference
  rests on reading the RTL and a probe of the bench, not on a committed
  check.
- The items open in 1.4 (section 4.4) stay open, but for the hold cell
  count and the idle ratio at 1.06 GHz, which release 1.5 closes with room.

4. Release 1.4
==============

4.1 Changes
-----------

Release 1.4 lays out the RTL of release 1.3 again, to the constraints of a
speed grade with the core clock at 1.2 GHz, and signs the one layout off at
that grade and at the specification's 1.06 GHz. The table lists what
changed from release 1.3 and what it gained.

================================== ==========================================================
Change                             Effect
================================== ==========================================================
Constraints of two grades          ``constraints/ide_slice_func.sdc`` (943 ps) and
                                   ``ide_slice_1200_func.sdc`` (833 ps, budgets 336 and
                                   451 ps) set the period and budgets and share
                                   ``ide_slice_func_common.sdc``; the layout is built to the
                                   faster one
Sign-off configurations            ``signoff/ide_slice_1200.toml`` with the grade's locked
                                   limits, design file, modes and goals beside
                                   ``signoff/ide_slice.toml``; what both share stands in
                                   ``signoff/ide_slice.common.toml``
Wires before constraints           every stage with a tree loads its estimated, routed or
                                   extracted wires into a mode before reading its
                                   constraints, so its repairs count port budgets from the
                                   register that sign-off picks
SLVT clock gates from a trial tree the 163 gates whose enables miss the setup margin on a
                                   trial tree take SLVT cells before the real tree, which
                                   balances them (trials T18 and T22)
ECO threshold swaps                cells of the last paths under the ECO margin take their
                                   SLVT twins (47 on r17)
Strong macro gates                 the key table and tracker gates take ICGx8DC SLVT on
                                   the routed design: macro clock pins at most 58.2 ps of
                                   slew at SS (finding J1)
Register skew trim                 the latest registers' clock cells are made faster and
                                   the earliest gates slower on the routed design: skew
                                   from 52.7 to 47.6 ps at SS
Hand-off by grade                  routed timing reports with their constraints, and power
                                   reports, for each grade; one set of views for both
================================== ==========================================================

The trials behind each change are in the run record of r16, and r14's
layout timed at 833 ps, with the plan, in the run record of r15. The RTL,
the bench, the abstract and the pin order are release 1.3's.

4.2 Targets
-----------

Every target of the specification and every bar of release 1.3 stands at
1.06 GHz, and the 1.2 GHz grade keeps them with its own clock, budgets and
macro power. The table gives the figures of r17, the release run, at both
grades beside r14.

================================ ================ ============ ============ ============ ================
Figure                           Target           r14,         r18,         r18,         Measured by
                                                  1.06 GHz     1.06 GHz     1.2 GHz
================================ ================ ============ ============ ============ ================
Setup at SS                      +42 ps at 1.06,  +81.1 ps     +54.8 ps     +3.8 ps      sign-off
                                 not negative
                                 at 1.2 GHz
Hold at FF                       not negative     +3.5 ps      +3.7 ps      +3.7 ps      sign-off
``clk`` latency at SS            at most 360 ps   351.8 ps     355.1 ps     355.1 ps     own check
``clk`` skew at SS               at most 51.6 ps  49.1 ps      47.6 ps      47.6 ps      own check
Hold repair cells                at most 1,200    788          1,197        1,197        own check
Power on the workload            at most 76.2 mW  72.593 mW    73.471 mW    82.877 mW    sign-off goal
                                 and 86.3 mW
Cell area                        at most          17,592.8     17,722.6     17,722.6     sign-off goal
                                 18,472 um2       um2          um2          um2
Synthesized cells                at most 100,000  91,501       92,314       92,314       sign-off goal
SLVT share                       at most 25%      5.39%        9.00%        9.00%        own check
Idle standard-cell ratio         12%              10.37%       11.78%       11.06%       own power check
Quarter-load standard-cell ratio 40%              36.77%       37.86%       37.24%       own power check
Static IR drop, VDD and VSS      2.4%             0.97%,       1.00%,       1.13%,       sign-off
                                                  1.04%        1.02%        1.15%
Mutants                          27 of 30, 17 of  27 of 30,    27 of 30,    27 of 30,    sign-off goals
                                 20               17 of 20     17 of 20     17 of 20
Coverage                         99.5%, 96.65%    99.5%,       99.51%,      99.51%,      sign-off goals
                                                  96.7%        96.65%       96.65%
================================ ================ ============ ============ ============ ================

4.3 Release run
---------------

The release run r18 was made in a fresh clone of commit ``62eba79`` with an
empty build folder. ``make handoff`` built the layout and the hand-off of
both grades first, and ``make signoff`` then ran the two sign-offs one
after the other, each followed by the own checks of its grade. The first
release run r17, on commits ``4b9aa59`` and ``f4b5726``, had stopped in the
1.2 GHz sign-off's electrical check on the slew of the scan enable tree,
which the ECO stage of ``62eba79`` repairs (run record of r17).

+-------------------------------+---------------------------------------+----------------+
| Command                       | Result                                | Time           |
+===============================+=======================================+================+
| r18: ``make handoff gds       | synthesis to GDS, views, timing and   | 33 min         |
| check-power-sources           | power reports of both grades          |                |
| check-pin-order``             |                                       |                |
+-------------------------------+---------------------------------------+----------------+
| r18: ``make signoff`` with    | 1.2 GHz: SIGNOFF PASS, 28 checks, the | 76 and 77 min, |
| ``SIGNOFF_RECORD`` set to     | goals among them; own checks passed.  | with the own   |
| ``--record``                  | 1.06 GHz: SIGNOFF PASS, 28 checks,    | checks between |
|                               | the goals among them. Figures         |                |
|                               | recorded                              |                |
+-------------------------------+---------------------------------------+----------------+
| r17: ``make signoff``         | 1.2 GHz: stopped after electrical     | 38 min         |
|                               | failed on 28 pins of the scan enable  |                |
|                               | tree                                  |                |
+-------------------------------+---------------------------------------+----------------+

The own checks at 1.06 GHz passed with ``make checks GRADE=1060`` in the
main build folder on the same layout, and r18's own run of them had not
ended when its session closed. CI (``.ci/run`` in a clean clone with
an empty home) passed on commit ``f4b5726`` in 18 minutes. The commits after
it change the ECO stage, which CI does not run, and documents.

4.4 Open in 1.4
---------------

- Setup at 833 ps is met by 3.8 ps at SS in sign-off, after threshold
  swaps in the ECO stage on its last paths, and the flow's
  results move by tens of ps between small changes of the tree stage (run
  record of r16).
- The layout holds 1,197 hold repair cells against the bound of 1,200, all
  needed by a mode and corner, and the idle ratio at 1.06 GHz is 11.78%
  against 12%.
- Hold inside the block is met by 3.7 ps at FF in sign-off. A top that
  times the block flat may read it lower, and no such run was made.
- The macro clock pins were read at SS only; TT was not read.
- The release bars were not run at either grade. They may run on r18's
  kept build folder.
- The scan enable tree is kept from the repairs only from the tree stage
  on. The ECO stage mends the slew of the weak cells that earlier repairs
  put into it, but the tree is not kept whole from the stitch on (run
  record of r17).
- The items open in 1.3 (section 5.4) stay open, but for the flow's order
  of wires and constraints and finding J1, which release 1.4 closes.


5. Release 1.3
==============

5.1 Changes
-----------

Release 1.3 builds the block again from RTL. The table lists what changed
from release 1.2 and what it gained.

================================== ==========================================================
Change                             Effect
================================== ==========================================================
Merge of the ECO                   ``rtl/`` is the 1.1 RTL with the ECO's RTL patch and
                                   ``tb/`` the 1.1 bench with its bench patch, both applied
                                   exactly, so that ``tb/`` equals the locked bench; one
                                   sign-off configuration names the macro watch package
                                   first in each model list
Macro gates as tree leaves         each macro gate drives its macro directly and is balanced
                                   like a register, which took 15 ps off the tree stage's
                                   latency and the padding that the lookup branch had forced
Hold repair on extracted wires     one repair in the ECO stage, none on the tree and only
                                   misses beyond 20 ps on global routes: 791 hold cells
                                   against 2,897
Setup repair aim 50 ps             the compare path out of the window banks no longer sets
                                   the block's setup
Port buffers and scan enable tree  kept as placed and stitched, so that no repair folds a
kept                               port's buffer into logic or shrinks a buffer of the
                                   constant scan enable below its slew limit
SLVT clock root buffer             the ECO stage swaps the root buffer, which every
                                   register's clock passes, for its SLVT twin on the
                                   routed design: 11.8 ps off the ``clk`` latency at SS
                                   with skew unchanged (run r14)
Goals and own checks               setup at least +42 ps, power and cell area no higher than
                                   r12's, mutants and coverage no lower, as sign-off goals;
                                   ``clk`` latency at most 360 ps and skew at most 51.6 ps,
                                   and at most 1,200 hold cells, as own checks
================================== ==========================================================

The trials and the traces behind each change are in the run records of r13
and r14.
The masks of ``aes_tx_ready`` and ``fab_awready``, which finding H7 found
to change nothing at a port or macro, were kept, so that every unit's accept
equals its port's handshake (IDE slice design specification, section 6.5).

5.2 Targets
-----------

Every target of the specification and every bar of release 1.2 stands, and
release 1.3 adds its own, derived from r12 and r11 in the run record of
r13. The table gives the figures of r14, the release run, beside those of
r12.

================================ ================ ============ ============ ================
Figure                           Target           r12          r14          Measured by
================================ ================ ============ ============ ================
Setup at SS                      at least +42 ps  +17.5 ps     +81.1 ps     sign-off goal
Hold at FF                       not negative     +2.3 ps      +3.5 ps      sign-off
``clk`` latency at SS            at most 360 ps   423.4 ps     351.8 ps     own check
``clk`` skew at SS               at most 51.6 ps  51.6 ps      49.1 ps      own check
Hold repair cells                at most 1,200    2,897        788          own check
Power on the workload            at most 72.713   72.713 mW    72.593 mW    sign-off goal
                                 mW
Cell area                        at most          17,649.1     17,592.8     sign-off goal
                                 17,649.1 um2     um2          um2
Idle standard-cell ratio         12%              9.86%        10.37%       own power check
Quarter-load standard-cell ratio 40%              36.59%       36.77%       own power check
Mutants                          27 of 30, 17 of  27 of 30,    27 of 30,    sign-off goals
                                 20               17 of 20     17 of 20
Coverage                         99.5%, 96.7%     99.5%,       99.5%,       sign-off goals
                                                  96.7%        96.7%
================================ ================ ============ ============ ================

Run r13 missed the latency bound by 3.6 ps at 363.6 ps. The tree is
balanced to its slowest branches, whose registers lie furthest from the root
buffer, and the trials of its run record found no tree setting that
shortened them without raising skew past its bound. The SLVT root buffer of
r14, common to every register, meets the bound with 8.2 ps to spare, and the
pending list is empty.

5.3 Release run
---------------

The release run r14 was made in a fresh clone of commit ``01f21a3`` with an
empty build folder. It built r13's layout again, byte for byte through
routing, and the ECO stage swapped the clock root buffer (run record of
r14). ``make handoff`` built the layout and hand-off first, and ``make
signoff`` ran once the release bars run of r13 had ended, so that one
sign-off ran at a time. Run r13 had built the layout without the swap from
commit ``b4303f6``, and a first run of commit ``57d7284`` (r13a) had failed
the sign-off's electrical check on the scan enable tree (run record of r13,
section 9).

+-------------------------------+---------------------------------------+----------------+
| Command                       | Result                                | Time           |
+===============================+=======================================+================+
| r14: ``make handoff gds       | synthesis to GDS, views, timing and   | 26 min         |
| check-power-sources           | power reports                         |                |
| check-pin-order``             |                                       |                |
+-------------------------------+---------------------------------------+----------------+
| r14: ``make signoff`` with    | SIGNOFF PASS, 28 checks, the goals    | 112 min        |
| ``SIGNOFF_RECORD`` set to     | among them; every own check passed,   |                |
| ``--record``                  | nothing pending; figures recorded     |                |
+-------------------------------+---------------------------------------+----------------+
| r14: ``signoff run`` with     | SIGNOFF PASS, 29 checks, the record   | 99 min         |
| ``--release``                 | check among them                      |                |
+-------------------------------+---------------------------------------+----------------+
| r13: ``make signoff``         | SIGNOFF PASS, 28 checks; own checks   | 128 min        |
|                               | passed but the latency bound          |                |
+-------------------------------+---------------------------------------+----------------+
| r13: ``signoff run`` with     | SIGNOFF PASS, 29 checks, on r13's     | 95 min         |
| ``--release``                 | build folder at commit ``68cad74``    |                |
+-------------------------------+---------------------------------------+----------------+

CI (``.ci/run`` in a clean clone with an empty home) passed on commit
``35a8449``, which holds the flow of r14, in 21 minutes, beside the
sign-off run of r14. The commits after it change documents, run records,
excerpts and the recorded figures, which CI does not read.

5.4 Open in 1.3
---------------

- The flow's stages read the constraints before their parasitics, so
  their repairs time the ports against a reference register chosen without
  wires (run record of r14, section 2).
- Hold inside the block is met by 3.5 ps at FF. A top that times the block
  flat may read it lower, and no such run was made.
- The macro gates drive their macros' clock pins directly. The tracker's
  pins read 87.2 ps of slew at SS and 60.7 ps at TT, over the tree's aim of
  60 ps at SS and within the macros' limit of 227 ps (IDE slice design
  review, finding J1). The review's six minor findings are listed there.
- The netlist runs of the workload draw other traffic than the RTL run
  (2,818 against 2,709 descriptors), because the simulator orders the
  testbench's random draws by process, and the bench is locked.
- Whether the 7,462 setup repair buffers, most of them placed by the
  timing-driven global placement under ideal clocks, are all needed was not
  tested in groups. Without the repair at detailed placement (trial T13,
  run to global route) setup fell 3.6 ps and 720 cells were added. With the
  global placement's repairs kept virtual (T14) 2,049 fewer cells were
  placed, but setup fell 47.9 ps and the tree came 40 ps later.
- The scan enable tree is kept only from the tree stage on, so a larger
  setup repair at detailed placement can resize its buffers (seen in T14).
- The kept input port buffers and the setup repair behind the inputs raised
  idle combinational power by 0.182 mW (run record of r13, section 6).
- The items open in 1.2 (section 6.4) stay open, but for the setup margin
  at SS and the unneeded hold cells, which release 1.3 closes.

6. Release 1.2
==============

6.1 Changes
-----------

Release 1.2 is built as an ECO, as the table lists.

================================== ==========================================================
Change                             Effect
================================== ==========================================================
RTL patch ``eco/rtl.patch``        the ingress, the tracker and the egress's response
                                   register AND the top level's mask into their accepts,
                                   and the AES port and the egress's address and data
                                   channels see their readies masked as their valids are
                                   (IDE slice design specification, section 6.5)
Bench patch ``eco/bench.patch``    the reset window case in the ``reset_core`` run, and
                                   macro models that fail on a select while it watches
Layout script                      ``eco/handshake_eco.tcl`` adds six AND gates and
                                   three mask buffers to the routed 1.1 database by
                                   query, on filler sites, with no 1.1 cell moved and
                                   22 nets rerouted
Sign-off configuration             ``signoff/ide_slice_eco.toml`` with the patched
                                   sources, a frozen table against the 1.1 layout, and
                                   goals on the ECO's cells and nets
Own checks                         the idle macro bar: no internal or switching power, the
                                   views' leakage alone, in place of the 0.5 mW target
================================== ==========================================================

At the commits of release 1.2, ``make`` built release 1.1 to its routed
database with the 1.1 scripts and sources, which were not edited, then
copied ``rtl/`` and ``tb/`` to ``build/ide_slice_eco/sources/``, applied
both patches, synthesized the patched RTL for the equivalence proof, and ran
the layout script on the 1.1 database. The final views, GDS, timing and
power reports of the ECO's layout were then written by the 1.1 targets in
``build/ide_slice_eco/``. ``make handoff`` gave these as the release views,
and ``make signoff`` signed off both layouts and ran the own checks on the
ECO's (section 2.4).

The merge of release 1.3 took the ECO out of main's build. Its patches now
stand applied in ``rtl/`` and ``tb/``, ``eco/`` and
``signoff/ide_slice_eco.toml`` were removed, and main builds one layout
from the patched RTL.

6.2 Targets
-----------

Every target of the specification stands on the ECO's layout, and the ECO
adds its own. The idle macro target of release 1.1 (at most 0.5 mW of macro
Liberty power) was withdrawn, because it lies below the 1.418 mW of leakage
that the macros' Liberty views give. In its place the macros must draw no
internal or switching power in idle, so that only that leakage remains. The
table gives the figures of r12 beside those of r11.

================================ ================ ============ ============ ================
Figure                           Target           r11          r12          Measured by
================================ ================ ============ ============ ================
Setup at SS                      not negative     +42.0 ps     +17.5 ps     sign-off
Hold at FF                       not negative     +2.2 ps      +2.3 ps      sign-off
Power on the workload            80 mW            72.9 mW      72.7 mW      sign-off goal
Macro Liberty power, idle        views' leakage   1.418 mW     1.418 mW,    own power check
                                 alone                         internal and
                                                               switching 0
Macro Liberty power, quarter     6 mW             3.189 mW     3.189 mW     own power check
Idle standard-cell ratio         12%              9.86%        9.86%        own power check
Quarter-load standard-cell ratio 40%              36.59%       36.59%       own power check
Cells added by the ECO           at most 9                     9            sign-off goal
Cells removed, moved             none                          none         sign-off goals
Nets rerouted                    at most 24                    22           sign-off goal
Frozen 1.1 layout                unchanged                     unchanged    sign-off frozen
================================ ================ ============ ============ ================

The ECO costs setup margin at SS, where the worst path now runs from
``fab_awready`` through its new mask gate to the enable of the egress's
address register gate. Hold, power and the ratios stay where r11 left them.
The frozen check finds the ports, pins, pin order, outline, clock tree and
placement of the 1.1 layout unchanged.

6.3 Release run
---------------

The release run was made in a fresh clone of commit ``7ad4430`` with an
empty build folder, with the commands below one after the other. The table
gives each with its result and wall time.

+-------------------------------+---------------------------------------+----------------+
| Command                       | Result                                | Time           |
+===============================+=======================================+================+
| ``make signoff``              | release 1.1 to GDS, the ECO, its      | 210 min        |
| with ``SIGNOFF_RECORD``       | views, timing and power reports;      |                |
| set to ``--record``           | SIGNOFF PASS on the ECO's             |                |
|                               | configuration (29 checks, 83 min)     |                |
|                               | and on 1.1's (28 checks,              |                |
|                               | 91 min); own checks on the            |                |
|                               | ECO's layout passed, nothing pending; |                |
|                               | figures recorded                      |                |
+-------------------------------+---------------------------------------+----------------+
| ``make handoff``              | hand-off folder of release 1.2        | under 1 min    |
|                               | written again from the built views    |                |
+-------------------------------+---------------------------------------+----------------+
| ``signoff run`` with          | not run in that session; made in the  | 91 min         |
| ``--release``, 4 jobs, its    | next, on r12's layout, in a clone of  |                |
| own output folder, on the     | ``c46851a`` after ``make eco-views``  |                |
| ECO's configuration           | had applied its bench patch: SIGNOFF  |                |
|                               | PASS, 30 checks, the record check     |                |
|                               | against r12's figures among them,     |                |
|                               | every figure equal to r12's           |                |
+-------------------------------+---------------------------------------+----------------+

The commits after ``7ad4430`` change documents, run records and excerpts,
a reading aid in ``scripts/``, and the bench patch's test plan and file
list, which the sign-off command does not read. The run record is r12 (run
table and record in ``runs/``), and its figures are recorded in
``runs/signoff.csv`` under both configurations' names. CI (``.ci/run`` in a
clean clone with an empty home) passed on commit ``54757e6`` in 20 minutes.
The commits after it, up to ``6b23bec``, change the reading aid's print
loop and the r12 record, which CI does not run.

6.4 Open in 1.2
---------------

- Setup at SS in sign-off fell from +42.0 to +17.5 ps, on the path through
  the new gate of ``fab_awready``.
- The reset window case cannot see the masks of ``aes_tx_ready`` and
  ``fab_awready`` and sees those of the ingress and the response channel
  only in part (IDE slice design review, findings H7 and H8). Those masks
  rest on the equivalence proof against the patched RTL and on reading.
- The mask falls asynchronously with ``rst_n`` and now enters unit logic
  and six clock gate enables. A flop or gate latch that it meets at an
  edge can go metastable before the reset reaches it (finding H5). This
  rests on reasoning alone, and no simulation with delays was run.
- The interface now states two behaviours of releases 1.0 and 1.1 that the
  ECO's review found. Cancels in the first cycles after ``rst_n`` rises are
  ignored, and a core register write cut by ``rst_n`` may take effect even
  where it ends with ``apb_pslverr`` (findings H1 and H2). The RTL is
  unchanged there.
- The mutant survivors of section 8.3 are the same on the patched RTL as
  on 1.1.
- 6 of the 75,295 compare points of the sign-off's rtl check, in the GHASH
  multiplier, rest on random simulation and not on proof (7 in r11).
- The items open in 1.1 (section 7.4) and 1.0 (section 8.3) stay open, but
  for the idle macro target, which was withdrawn.

7. Release 1.1
==============

7.1 Changes
-----------

The table lists what changed from release 1.0 and what it gained.

+------------------------------------+------------------------------------------------------------+
| Change                             | Effect                                                     |
+====================================+============================================================+
| Leaf clock gate in each SRAM       | a macro sees a clock edge only in a cycle that reads or    |
| wrapper, enabled by its select     | writes it, so macro Liberty power fell from 36.2 to        |
|                                    | 8.647 mW at full load and from 33.9 to                     |
|                                    | 3.189 mW at quarter load                                   |
+------------------------------------+------------------------------------------------------------+
| Scan chains keep each clock net's  | hold repair cells fell from 12,117 to 2,897, 10,994 to     |
| flops together                     | 1,514 of them on scan-shift hops                           |
+------------------------------------+------------------------------------------------------------+
| Scan swap leaves the macro gates'  | in shift a macro is clocked only where its select is high, |
| test pins low                      | as the RTL and the specification give it                   |
+------------------------------------+------------------------------------------------------------+
| Own checks                         | macro Liberty power at part load, the hold repair cells,   |
|                                    | and a harness of the gated wrappers                        |
+------------------------------------+------------------------------------------------------------+
| Routed timing reports              | each macro's clock arrival against the register mean, and  |
|                                    | the worst paths of each macro group                        |
+------------------------------------+------------------------------------------------------------+

7.2 Targets
-----------

The table gives the targets of release 1.1 with the figures of r11 beside
those of r10. Every target of release 1.0 stands as before.

================================ ============ ============ ============ ================
Figure                           Target       r10          r11          Measured by
================================ ============ ============ ============ ================
Power on the workload            80 mW        100.7 mW     72.9 mW      sign-off goal
Macro Liberty power, idle        0.5 mW       7.12 mW      1.418 mW     own power check
Macro Liberty power, quarter     6 mW         33.9 mW      3.189 mW     own power check
Idle standard-cell ratio         12%          10.42%       9.86%        own power check
Quarter-load standard-cell ratio 40%          37.60%       36.59%       own power check
================================ ============ ============ ============ ================

The idle macro power is missed. All of the 1.418 mW is the leakage that
the macros' Liberty views give (128.9 uW for each of the eleven macros),
and the gates left no clock or switching power. No clock or enable can
lower leakage, and the kit has no power switch cell and the macros no sleep
pin, so the item stands in ``signoff/pending`` with its figure.

7.3 Release run
---------------

The release run was made in a fresh clone of commit ``be64b19`` with an
empty build folder, with the commands below one after the other. The table
gives each with its result and wall time.

+-------------------------------+--------------------------------------+----------------+
| Command                       | Result                               | Time           |
+===============================+======================================+================+
| ``make signoff``              | synthesis to GDS, hand-off timing    | 112 min        |
| with ``SIGNOFF_RECORD``       | and power reports, SIGNOFF PASS      |                |
| set to ``--record``           | (28 checks), own checks passed but   |                |
|                               | the pending idle macro power,        |                |
|                               | figures recorded                     |                |
+-------------------------------+--------------------------------------+----------------+
| ``make handoff``              | hand-off folder written again from   | under 1 min    |
|                               | the built views and reports          |                |
+-------------------------------+--------------------------------------+----------------+
| ``signoff run`` with          | SIGNOFF PASS, 29 checks passed,      | 82 min         |
| ``--release``, 4 jobs, its    | record check against the figures     |                |
| own output folder             | just written                         |                |
+-------------------------------+--------------------------------------+----------------+

The commits after ``be64b19`` change documents, run records and excerpts,
and one refactor of the own checks' dump reader. ``make checks`` was run
again on the r11 layout from the release commit and gave the same result
lines. The run record is r11 (run table and record in ``runs/``), and its
figures are recorded in ``runs/signoff.csv``.

7.4 Open in 1.1
---------------

- The idle macro power target (0.5 mW) was missed at 1.418 mW, the macros'
  Liberty leakage, and stood in ``signoff/pending``. Release 1.2 withdrew
  it (section 6.2).
- By the hold cell check's rule, 2,091 of the 2,897 hold cells of r11 are
  needed by no mode and corner on the routed parasitics. The rule leaves
  out the change of load and slew that taking them out would bring. No run
  removed them, and hold at FF is +2.2 ps in sign-off (r11) and +2.3 ps
  (r12).
- The clock tree of r11 is one buffer level deeper on the mean register
  path than r10's with the same settings, and the cause was not traced.
  Sign-off read a latency of 0.424 ns and a skew of 50.1 ps at SS in r11.
  The ECO of r12 left the tree unchanged, and r12's routed timing report
  gives 423.4 ps and 51.6 ps (``clk``, SS).
- The items open in 1.0 (section 8.3) stay open, but the worst setup path
  no longer starts at an SRAM, and global routing leaves 396 tracks of
  overflow, which the detailed router clears.

8. Release 1.0
==============

Release 1.0 of ``ide_slice`` is the frozen RTL laid out on the 3:2 die and
signed off from a clean checkout. The table identifies it.

======================= ======================================================
Item                    Value
======================= ======================================================
Version                 1.0
Frozen RTL              commit ``d19d600``
Release run             r10, from commit ``385d770``, clean checkout, empty
                        build folder, nothing else running
Release commit          the one that adds this document; it differs from
                        ``385d770`` only in documents, run records and
                        committed excerpts
Outline                 die 281.880 x 187.920 um, core 277.560 x 183.600 um
Sign-off                SIGNOFF PASS, 28 checks passed, the rest not
                        applicable (``make signoff``)
Release bars            SIGNOFF PASS, 29 checks passed, the record check
                        among them (``signoff run --release``)
Own checks              all passed
======================= ======================================================

8.1 Release run
---------------

The release run was made in a fresh clone of commit ``385d770`` with the
commands below, one after the other. The table gives each with its result
and wall time.

+-------------------------------+--------------------------------------+----------------+
| Command                       | Result                               | Time           |
+===============================+======================================+================+
| ``make signoff``              | synthesis to GDS, hand-off timing    | 108 min        |
| with ``SIGNOFF_RECORD``       | and power reports, SIGNOFF PASS,     |                |
| set to ``--record``           | own checks passed, figures recorded  |                |
+-------------------------------+--------------------------------------+----------------+
| ``make handoff``              | hand-off folder written again from   | under 1 min    |
|                               | the built views and reports          |                |
+-------------------------------+--------------------------------------+----------------+
| ``signoff run`` with          | SIGNOFF PASS, 29 checks passed,      | 84 min         |
| ``--release``, 4 jobs, its    | record check against the figures     |                |
| own output folder             | just written, nothing pending        |                |
+-------------------------------+--------------------------------------+----------------+

The run record is r10 (run table and record in ``runs/``). Its figures are
recorded in ``runs/signoff.csv``, and the check lines, own checks, timing
summaries and power tables are committed in ``runs/`` as excerpts of the
run.

8.2 Closed in 1.0
-----------------

Every target of the specification is met on r10. The table gives the main
figures, and the run record r10 and its excerpts give the rest.

================================ ============================================
Figure                           r10
================================ ============================================
Setup at SS                      +60.9 ps (sign-off)
Hold at FF and SS                +5.6 ps and +17.4 ps (sign-off)
Static drop                      1.27% VDD, 1.37% VSS at full load
DRC                              0 on the drawn windows
Mutants                          27 of 30 and 17 of 20
Coverage                         99.5% of lines, 96.7% of branches
Power on the workload            100.7 mW (sign-off)
Idle and quarter-load ratios     10.42% and 37.60% (limits 12% and 40%)
SLVT share, gated flops          5.03%, 98.92%
================================ ============================================

8.3 Open in 1.0
---------------

Nothing was on the pending list. The items below were known and stayed open.

- Mutant survivors 1, 18, 20, 91, 94 and 99 are answered in the testbench
  plan by a proof (94), by reasoning that was not proved (1, 91, 99), or by
  a simulation that was not run (18, 20).
- The start-across-verdict sweep does not catch any one of the start's drop
  mechanisms removed alone, and the scoreboard does not model a read still
  open at a start.
- SRAM paths rest on typical-only timing views, and SRAM power on the
  specified figures and Liberty, so both are estimates.
- The DRC deck ran on 111 of the die's 551 windows, and LVS traced metal
  and vias to the cells' pins without device extraction, since the kit has
  no LVS deck.
- The clock tree of r10 is one buffer level deeper than r09's with the same
  settings, and global routing leaves 380 tracks of overflow that the
  detailed router clears.
- The egress leaves W beats idle inside back-to-back bursts after
  hold-bank conflicts (finding M2), about 2.7% of them by the figure first
  given with the targets of runs r05 and r06, which no run record holds.
  Throughput stays at 100% (r12, sign-off goals).
- No mirrored or rotated placement of the block was built or checked.

9. Hand-off folder
==================

``make handoff`` writes ``build/ide_slice/handoff/``, the views of the
layout that main builds, with a SHA-256 list of its files. At the commits
of release 1.2 it wrote ``build/ide_slice_eco/handoff/`` from the ECO's
layout, with the same files. Since release 1.4 the timing and power reports
and the constraints stand in one folder for each grade, and the views serve
both. The table lists what it holds.

+----------------------------------------------+------------------------------------------------+
| File                                         | Contents                                       |
+==============================================+================================================+
| ``ide_slice.gds``                            | layout, standard cells merged, SRAMs as empty  |
|                                              | cells                                          |
+----------------------------------------------+------------------------------------------------+
| ``ide_slice.lef``                            | abstract for the top level                     |
+----------------------------------------------+------------------------------------------------+
| ``ide_slice.v``, ``ide_slice.def``           | routed netlist and design                      |
+----------------------------------------------+------------------------------------------------+
| ``ide_slice_SS.lib``, ``ide_slice_FF.lib``   | timing models, one corner a session            |
+----------------------------------------------+------------------------------------------------+
| ``ide_slice_SS.spef``, ``ide_slice_FF.spef`` | extracted parasitics                           |
+----------------------------------------------+------------------------------------------------+
| ``timing_1060/``, ``timing_1200/``           | for each grade and each mode at SS and FF:     |
|                                              | slack by clock group, worst 20 setup and hold  |
|                                              | paths, clock latency by stage and skew, slew,  |
|                                              | capacitance and fanout limits, a summary, and  |
|                                              | the constraints as the timer read them         |
|                                              | (``func_SS.sdc`` and the rest)                 |
+----------------------------------------------+------------------------------------------------+
| ``power_1060/``, ``power_1200/``: the files  | power by group of each workload at the grade,  |
| ``ide_slice_power_workload.rpt``,            | with its window, source run and annotated pins |
| ``_idle.rpt``, ``_quarter.rpt``              |                                                |
+----------------------------------------------+------------------------------------------------+
| ``ide_slice_power_ratios.rpt``,              | the two ratios and the summary tables, in      |
| ``ide_slice_power.rst``                      | each power folder                              |
+----------------------------------------------+------------------------------------------------+
| ``SHA256SUMS``                               | checksums of every file above                  |
+----------------------------------------------+------------------------------------------------+

The pin order for the top level is committed in ``doc/pin_order.rst``,
generated from the layout, and ``make signoff`` stops while it differs from
the layout, as it does for the bump feed points.
