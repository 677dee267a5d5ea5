=========================================================
r07: chains start in the core domain; IR drop and DRC run
=========================================================

The RTL of r05 and r06 was taken from synthesis to GDS and the hand-off
views by ``make handoff gds``, with synthesis and layout now pinned at 8
threads. The only flow change is that every scan chain now starts on a
core-domain flop as well as ending on one. The whole chain took about 22
minutes. Placement repeated r05 exactly (WNS -60.2 ps, TNS -268 ps), so the
pinned thread count gives the same results.

The table compares the flow's final report with r06.

======================== ============ ============
Figure                   r06          r07
======================== ============ ============
setup WNS, SS            +12.9 ps     +44.1 ps
setup TNS                0            0
hold WNS, SS / FF        +21.5 / +8.0 +14.2 / +4.7
scan hold, SS / FF       +18.7 / +5.6 +14.2 / +4.7
cells                    118,578      115,135
SLVT share               5.8%         5.5%
cell area                18,296 um2   18,065 um2
======================== ============ ============

The scan-mode hold end that r06 left at +0.1 ps in sign-off (``scan_in[7]``
into an APB-domain flop) is gone, because no chain begins in the APB domain
any more.

The sign-off command's IR drop and DRC checks, which had not reported on a
routed design before, were run on this layout in a partial run of their own
(``--only ir,drc,goals,record,...``, 4 jobs). Both passed:

======================== ==============================================
Check                    Result
======================== ==============================================
ir, VDD                  1.56% (9.82 mV), limit 2.4%
ir, VSS                  1.39% (8.73 mV), limit 2.4%
drc                      0 violations on 107 of 532 windows; 129,680
                         markers in 14 rules that stock blocks also
                         break, not judged
======================== ==============================================

The goals and record checks of that partial run failed only because it
measured no bench figure and had no recorded figures to compare; they are
judged in the whole run.
