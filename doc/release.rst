=====================
IDE slice release 1.0
=====================

1. Release
==========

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

2. Release run
==============

The release run was made in a fresh clone of commit ``385d770`` with the
commands below, one after the other. The table gives each with its result
and wall time.

============================= ==================================== ==============
Command                       Result                               Time
============================= ==================================== ==============
``make signoff``              synthesis to GDS, hand-off timing    108 min
with ``SIGNOFF_RECORD``       and power reports, SIGNOFF PASS,
set to ``--record``           own checks passed, figures recorded
``make handoff``              hand-off folder written again from   under 1 min
                              the built views and reports
``signoff run`` with          SIGNOFF PASS, 29 checks passed,      84 min
``--release``, 4 jobs, its    record check against the figures
own output folder             just written, nothing pending
============================= ==================================== ==============

The run record is r10 (run table and record in ``runs/``). Its figures are
recorded in ``runs/signoff.csv``, and the check lines, own checks, timing
summaries and power tables are committed in ``runs/`` as excerpts of the
run.

3. Hand-off folder
==================

``make handoff`` writes ``build/ide_slice/handoff/`` with a SHA-256 list of
its files. The table lists what it holds.

============================================ ==============================================
File                                         Contents
============================================ ==============================================
``ide_slice.gds``                            layout, standard cells merged, SRAMs as empty
                                             cells
``ide_slice.lef``                            abstract for the top level
``ide_slice.v``, ``ide_slice.def``           routed netlist and design
``ide_slice_SS.lib``, ``ide_slice_FF.lib``   timing models, one corner a session
``ide_slice_SS.spef``, ``ide_slice_FF.spef`` extracted parasitics
``ide_slice_func.sdc``, ``_scan.sdc``        constraints of the two modes
``timing/``                                  for each mode at SS and FF: slack by clock
                                             group, worst 20 setup and hold paths,
                                             clock latency by stage and skew, slew,
                                             capacitance and fanout limits, a summary
``ide_slice_power_workload.rpt``,            power by group of each workload with its
``_idle.rpt``, ``_quarter.rpt``              window, source run and annotated pins
``ide_slice_power_ratios.rpt``,              the two ratios and the summary tables
``ide_slice_power.rst``
``SHA256SUMS``                               checksums of every file above
============================================ ==============================================

The pin order for the top level is committed in ``doc/pin_order.rst``,
generated from the layout, and ``make signoff`` stops while it differs from
the layout, as it does for the bump feed points.

4. Closed
=========

Every target of the specification is met on r10. The table gives the main
figures; the README gives the full list.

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

5. Open
=======

Nothing is on the pending list. The items below are known and stay open.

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
- No mirrored or rotated placement of the block was built or checked.
