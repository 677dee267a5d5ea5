===========================================================
r17: first release run of 1.4, stopped on scan enable slew
===========================================================

Run r17 was the first release run of release 1.4. It built commit
``4b9aa59`` in a clean clone with an empty build folder and stopped in the
hand-off, whose rule named the power reports before ``scripts/checks.mk``
defined them, so it copied none. Commit ``f4b5726`` moved the rule, and the
run went on in the same build folder, whose layout stages were up to date.
``make handoff gds check-power-sources check-pin-order THREADS=4`` then
ended in 26 minutes, with the pin order and bump feed points equal to the
committed ones and the LEF equal to release 1.3's, byte for byte.

``make signoff SIGNOFF_RECORD=--record THREADS=4`` started the sign-off
command on ``signoff/ide_slice_1200.toml``. After 38 minutes it had passed
lock, size, structure, design, placement, grid, crossings, equiv, lvs,
bench, parasitics, slack, corners, coverage, rtl and macros, and failed
electrical. The run was stopped there, since the failure needed a new
layout, and the 1.06 GHz sign-off did not run.

1. Failure
==========

The electrical check passed 11 of 13 items. Its slew report at SS, the same
in both modes, held 28 pins over the SS limit of 320 ps:

::

  Pin                                        Limit        Slew       Slack
  rebuffer16591/A                         0.320000    0.355161   -0.035161 (VIOLATED)
  rebuffer16496/Y                         0.320000    0.349135   -0.029135 (VIOLATED)
  u_lookup.u_header_gate_4.u_icg/SE       0.320000    0.340979   -0.020979 (VIOLATED)
  u_verdict.g_entry[9].u_window_gate.u_icg/SE    0.320000    0.339966   -0.019966 (VIOLATED)

FF and TT held none, and capacitance and fanout were clean. The flow's
routed timing reports had counted no slew violation.

2. Cause
========

Every failing pin lies on the scan enable tree. ``rebuffer16496`` is an
INVx1 driven by the stitched tree's net ``scan_enable_net_0_945``, and it
drives a further inverter pair and the test inputs of clock gates. The
stitch built 1,170 BUFx4 buffers, the repairs at detailed placement left
1,133 of them, and the tree stage's walk from the port, which passes
buffers only, found 779 to keep. Below the inverters that the earlier
repairs had put in, the tree was no longer kept, and the tree stage's
repair added the weak pairs. The enable is held constant by case analysis
in both modes, so the flow's timer computes no slew on its nets, and no
repair saw them. Sign-off checks the slew there all the same.

3. Fix
======

The ECO stage now lifts the enable's case analysis in both modes for its
design repair and sets it again after it (``flow/eco.tcl``, commit
``62eba79``). On the routed layout the repair found 13 slew violations,
resized 13 cells and inserted 8 buffers. A timing session with the case
analysis lifted, at SS on the final views, read the count of pins over the
limit before and after.

================================ ============ ============
Figure                           r17          after fix
================================ ============ ============
Pins over 320 ps at SS           27           0
Setup at 833 ps, SS (ps)         +3.7         +3.7
Hold at FF (ps)                  +4.8         +4.8
``clk`` latency, skew at SS (ps) 355.1, 47.6  355.1, 47.6
================================ ============ ============

The session found 27 pins where sign-off, with its own extraction, found 28.
The stitch and the stages before the tree still leave the enable tree open
to the repairs, which is listed as open in the release document. Run r18
is the release run with the fix.
