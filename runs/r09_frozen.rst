============================================================
r09: frozen RTL, whole sign-off, project checks
============================================================

The RTL of commit ``d19d600`` adds to r08 the hold buffer's allocation fix
(design review S7), event wake terms for the lookup, hold and egress roots,
and the larger testbench of twelve runs. ``make handoff gds`` built it from
synthesis to GDS in about 9 minutes, and ``make signoff`` then ran the whole
sign-off command (4 jobs, 77 minutes) and the project's own checks.

The table compares the flow's final report with r08.

======================== ============ ============
Figure                   r08          r09
======================== ============ ============
synthesized cells        91,346       91,856
placed WNS / TNS         0 / 0        0 / 0
setup WNS, SS (flow)     +43.5 ps     +31.5 ps
hold WNS, FF (flow)      +6.9 ps      +2.5 ps
cells (final)            114,709      114,494
cell area                18,146 um2   18,125 um2
die                      280.044 x    280.638 x
                         187.920 um   187.920 um
======================== ============ ============

Every check of the sign-off command passed but one. The mutant check met
both bars (26 of 30 and 16 of 20) and failed on its own pending row, under
which nothing failed any more; the row was then removed. The main figures
of the command follow.

======================== ==============================================
Check                    Result
======================== ==============================================
slack                    setup +33.6 ps func SS, hold +3.4 ps func and
                         scan FF, +14.0 ps SS
ir                       1.31% VDD (8.23 mV), 1.48% VSS (9.33 mV)
drc                      0 violations on the windows drawn
clocks                   latency 0.38 ns, skew 0.04 ns, port skew
                         0.02 ns, clock slew 38.9 ps at SS
coverage                 99.5% of lines, 96.7% of branches
power                    100.8 mW on the workload at SS
size                     91,642 cells, buffers and ties aside
======================== ==============================================

The project's own checks (``make checks``) all passed on the routed r09
design. The table gives their main figures.

======================== ============================= ============
Check                    r09                           Limit
======================== ============================= ============
SLVT share               5.71% of 114,602 cells        25%
flops behind clock gates 98.92% of 24,374              95%
scan shift               16 chains of 1,522 to 1,523
                         flops, 256 bits each, pass
four-state reset check   12 outputs known, RTL and
                         netlist
SRAM enables             none in idle; at quarter load
                         one key set, no second bank
full-load cell power     22.69 mW
idle cell power          2.45 mW, 10.79%               12%
quarter-load cell power  8.53 mW, 37.59%               40%
======================== ============================= ============

The sign-off command was then run whole once more on the same layout with
the pending list emptied; its result is in the README.
