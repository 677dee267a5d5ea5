=======================================================================
r08: W skid, cause-7 logging, GHASH operand, event wake; whole sign-off
=======================================================================

The RTL of commit ``961b1f9`` carries the egress W skid entry, the cause-7
entries for items that a start drops, the GHASH accumulator copy and the
event wake terms of the GHASH and stream table roots. Placement now repairs
setup before legalization. ``make handoff gds`` took the design from
synthesis to GDS, and the whole sign-off command then ran on it alone
(``make signoff``, 4 jobs, 66 minutes).

======================== ============ ============
Figure                   r07          r08
======================== ============ ============
synthesized cells        90,569       91,346
placed WNS / TNS         -60.2 / -268 0 / 0
setup WNS, SS (flow)     +44.1 ps     +43.5 ps
hold WNS, FF (flow)      +4.7 ps      +6.9 ps
cells (final)            115,135      114,709
cell area                18,065 um2   18,146 um2
die                      280.0 x      280.0 x
                         187.9 um     187.9 um
======================== ============ ============

The sign-off run ended SIGNOFF OPEN: 27 checks passed, and only the mutant
check, on the pending list, missed (22 of 30 and 14 of 20 with the bench of
that commit). The main figures follow.

======================== ==============================================
Check                    Result
======================== ==============================================
slack                    setup +48.2 ps func SS, hold +6.4 ps func FF,
                         scan hold +6.4 ps FF; 48 items
ir                       1.29% VDD (8.14 mV), 1.44% VSS (9.05 mV)
drc                      0 violations on 111 of 551 windows
coverage                 99.5% of lines, 96.6% of branches
power                    100.9 mW on the workload at SS
size                     91,221 cells, buffers and ties aside
======================== ==============================================

The project's power check, run on copies of the final netlist, DEF and SS
parasitics with the three bench runs of that commit, gave the following.

======================== ============ ============ ============
Figure                   r06          r08          Limit
======================== ============ ============ ============
full-load cell power     24.53 mW     22.69 mW
idle cell power          2.78 mW      2.39 mW
quarter-load cell power  11.40 mW     8.76 mW
idle ratio               11.33%       10.54%       12%
quarter-load ratio       46.47%       38.61%       40%
======================== ============ ============ ============

Clock power at quarter load fell from 4.13 to 2.84 mW and combinational
power from 5.17 to 3.90 mW, from the stream table root (open 236 of 6126
cycles) and the GHASH operand (63.5 toggles a block against 115.5).

The other own checks were stopped after the Vt mix (SLVT 5.84%), the
clock-gated share (98.93%) and the clock tree, when the next RTL change
(r09) was ready, so scan shift, the four-state netlist check and the SRAM
enables were not run on r08.
