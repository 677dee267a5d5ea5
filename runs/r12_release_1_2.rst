===================================================
r12: release 1.2, handshake ECO on the 1.1 layout
===================================================

Release 1.2 fixes finding G5 of the design review. The top level masks six
port handshakes with the reset synchronizer's output, which falls with
``rst_n``, while the units behind them see the reset only through the
registered tree one to three edges later and accepted on their own
handshake. In those cycles a unit could take a beat, a read record or a
response that its port never accepted, or count as sent a beat that its port
never showed. The fix is a functional ECO on the routed 1.1 database: a patch
of the RTL and one of the testbench in ``eco/``, applied to a copy, and a
layout script that adds the same gates by query. Run r12 built commit
``7ad4430`` from a clean clone with an empty build folder:
``make signoff SIGNOFF_RECORD=--record`` rebuilt release 1.1 to GDS, applied
the ECO and ran the sign-off command on both configurations and the own
checks on the ECO's layout.

The run took 210 minutes. The sign-off command ended SIGNOFF PASS on the
ECO's configuration with 29 checks passed in 83 minutes, the frozen check
and the ECO's goals among them, and on the 1.1 configuration with 28
checks passed in 91 minutes. Every own check passed on the ECO's
layout with ``signoff/pending`` empty. The release bars run on the ECO's
configuration followed on the same layout (section 7) and ended SIGNOFF
PASS with 30 checks passed, the record check among them.

1. Plan
=======

The patch gives the ingress, the tracker and the egress's response register
an input that the top level drives with its own mask, ANDed into the unit's
accept, and masks ``aes_tx_ready``, ``fab_awready`` and ``fab_wready`` with
the synchronizer's output where the top level connects them to the units
(IDE slice design specification, section 6.5). The ECO script finds each
port's gate in the routed netlist by tracing from the port through its
buffers, checks the gate's function, and adds the cells below. A ready
register's loads other than its port gate and its scan successor move to a
copy of the port gate, and an input ready's buffered loads move to an AND of
the ready and the copy of the mask that the matching valid's port gate uses.
A mask that would run more than 30 um to its new gate is taken through a
buffer placed beside its driver, because the long wire on the weak driver
took 38.8 ps from the ``fab_bready`` port path in a first trial of the
script. Each cell is placed on a run of filler cells exactly its width, as
close as such a run lies to the centre of its loads, so that no 1.1 cell
moves and no gap is left to fill.

The table gives the cells, as the script's report gives them.

============================= ==================== =================== ===================================
Cell                          Master               Place (um)          Drives
============================= ==================== =================== ===================================
``pcie_tready_mask_gate``     AND2x2, LVT          19.656, 144.180     the ingress's accept
``pcie_rreq_ready_mask_gate`` AND2x2, LVT          79.164, 90.180      the tracker's accept
``fab_bready_mask_gate``      AND3x1, LVT          166.806, 86.670     ``b_taken``, ``b_error``
``fab_bready_mask_buffer``    BUFx4f, LVT          260.604, 93.690     the mask of that gate
``aes_tx_ready_mask_gate``    AND2x2, SLVT         169.182, 164.700    four loads in the AES port
``fab_awready_mask_gate``     AND2x2, SLVT         174.042, 8.100      the address register's gate
``fab_awready_mask_buffer``   BUFx4f, LVT          277.398, 38.070     the mask of that gate
``fab_wready_mask_gate``      AND2x2, SLVT         244.620, 98.550     the W skid register's gate
``fab_wready_mask_buffer``    BUFx4f, LVT          275.022, 87.480     the mask of that gate
============================= ==================== =================== ===================================

The script took the wires out of 21 nets, which the router then rerouted:
the six nets that gave up loads, the six mask nets that gained an input
(one copy of the synchronizer's output serves both the tracker's gate and
the AES port's, and ``core_ready`` counts as one), and the nine new outputs.
The script's report names them. The sign-off's frozen check counts 22
rerouted nets, one more than the script's list. The extra net was found
after r12 by ``scripts/def_wiring_diff.py`` on the frozen check's start and
final DEF of r12's sign-off run (its output is below): it is ``_09190_``, a
stream table net whose connections are unchanged. Its via stack from M5 to
M7 at x = 126.204 um moved 64 nm down, from y = 90.320 to 90.256 um, beside
the new M6 run of ``net17602`` at y = 90.320 um, the copy of the
synchronizer's output that now also reaches the tracker's gate. The router
moved it to clear that run, as the goal of at most 24 rerouted nets allowed
for. The script is a reading aid, not a check; it stops with an error on a
file without a NETS section or with a line that it cannot read, as it did
on two doctored files.

::

  nets before 112247, after 112256
  new nets                              9
  removed nets                          0
  nets with changed connections         12
  nets with equal connections, moved    1
    _09190_
  nets new or with changed wiring       22

The ECO's own targets were set from this plan before the run, as goals of
its sign-off configuration: at most 9 cells added (six gates and the three
buffers), none removed, none moved, and at most 24 nets rerouted, for the 21
nets whose pins change (the nets that give up loads, the masks that gain
one, the new outputs) and up to three that the router may move beside them.
The frozen table keeps ports, pins, pin order, outline, clock tree and
placement of the 1.1 layout. The 30 filler cells under the new cells are
taken out, and the frozen check does not count fillers as cells.

2. Trials
=========

The first trials ran on a build folder holding the 1.1 layout that
``make`` had built, whose final DEF, routed database and synthesis netlist
were equal, byte for byte, to those of r11. The script took 28 seconds, and
the router left no violation.

The sign-off command was then run on the trial with every check but DRC and
those of the bench, and passed 20 of them. Two failed. The frozen check could
not read its start, the router's database, whose schema is newer than the
sign-off's reader (``incompatible database schema revision 0.139 > 0.129``),
so the table now starts from the DEF that the 1.1 ECO stage writes. Run
again, it passed with 9 cells added, none removed, resized or moved, and 22
nets rerouted. The goals failed only because that run measured no ECO
figures. Setup at SS fell to +17.5 ps, on the path from ``fab_awready``
through the new gate to the enable of the egress's address register gate.

The first form of the bench case bound a watch module into the macro models.
The sign-off's design check refuses that as reaching inside the design
(``4 places where the bench reaches inside the design ... bind
fakeram_256x128``). The patched macro models now check their own selects
against a small package that the bench arms, and each macro's model list in
the ECO's configuration names the package first.

3. Bench case
=============

The reset window case of the ``reset_core`` run (testbench plan, section
4.2) was first run, in its first form, on the 1.1 RTL, before any run on the
patched RTL, and failed there on the same tracker write. Its final form,
with the package watch, failed on the 1.1 RTL with the patched bench in the
sign-off's bench check:

::

  FAIL  bench        15 of 16 items passed, 97 s
        fail run/test=reset_core: %Error: ide_macro_watch_pkg.sv:16: Assertion
        failed in ide_macro_watch_pkg.misuse: fakeregfile_128x64
        ide_slice_tb.dut.u_tracker_unit.u_tracker.u_macro written at address 5
        with nothing accepted, header, record and error response held from ...

The tracker took a read record that ``pcie_rreq_ready`` never showed and
wrote it into its register file in the reset. On the patched RTL every run
passed, the case with ``reset window: 20 steps, 20 without a port transfer
in the reset``, and ``reset_core`` took 5.5 s in the sign-off's bench check against 2.9 s in
r11 (55,846 cycles). The twelve runs took 31.1 s together, within the
bench rule's 40 s.

In r12's sign-off the gatesim check ran every bench run, the reset window
case among them, on the patched RTL's synthesis and on the ECO's routed
netlist, from three random starts and from all ones, and passed its 24
items. Before the run, ``reset_core`` was run once on the trial's routed
netlist with cell models from Liberty and random start values, and printed
the same ``reset window`` line and BENCH PASS.

The case was also run on copies of the patched RTL with one mask taken out.
It failed without the tracker's mask (the register file write), without the
egress response's mask (cause 9 in ``IRQ_STATUS``) and without the mask of
``fab_wready`` (a hold bank read). Without the ingress's mask only the RTL's
branch activity assertion failed the run. It passed without the masks of
``aes_tx_ready`` or ``fab_awready``, and without ``core_sync_n`` in the
egress response's mask, because in those cases nothing that a unit takes in
the reset reaches a port or a macro before the reset clears it (design
review, H7 and H8). These runs used an earlier form of the case that watched
the macros through a bound module, with the same steps and checks.

4. Before and after
===================

The layout of r12 is the trial's, byte for byte in its final DEF, and the
1.1 layout that r12 rebuilt equals r11's. The tables compare r12 with r11.
Sign-off figures are the whole run's, flow figures the routed timing
reports', in ps.

============================== ======== ======== ======== ========
Sign-off slack                 r11      r12      r11      r12
                               setup    setup    hold     hold
============================== ======== ======== ======== ========
func, SS                       42.0     17.5     14.4     14.2
func, TT                       133.8    114.6    7.9      7.1
func, FF                       185.0    170.6    2.2      2.3
scan, SS                       2927.5   2927.5   14.2     14.7
scan, TT                       3274.2   3274.2   8.3      8.0
scan, FF                       3467.0   3467.0   2.7      2.7
============================== ======== ======== ======== ========

============================== ======== ======== ======== ========
Routed timing report           r11      r12      r11      r12
                               setup    setup    hold     hold
============================== ======== ======== ======== ========
func, SS                       31.3     31.2     14.3     14.3
func, FF                       188.3    171.4    3.5      3.5
scan, SS                       2846.1   2846.0   22.5     22.5
scan, FF                       3422.1   3422.0   3.9      3.9
============================== ======== ======== ======== ========

The worst setup path of r12 in sign-off runs from ``fab_awready`` through
its new gate to the enable of the egress's address register gate
(``u_egress.u_address_gate.u_icg/ENA``), at +17.5 ps at SS. The routed
timing report puts its inputs-to-clock group at +31.3 ps against +53.8 ps in
r11, and its worst path still ends at the output ``fab_bready``. The paths
of the edits, from the ECO script's own timing before and after the edit
(setup at SS, hold at SS and FF), are in the next table. "loads" are the
paths through the pins that moved to the new gate, and the port is the one
whose gate gives the mask.

=================== ================ ====================== ======================
Edit                Paths            Before                 After
=================== ================ ====================== ======================
``pcie_tready``     loads            296.4, 311.8, 156.9    191.7, 330.5, 168.0
                    port             142.4, 210.1, 94.2     132.4, 210.3, 94.3
``pcie_rreq_ready`` loads            427.7, 199.7, 92.5     323.0, 222.7, 104.1
                    port             159.6, 149.7, 67.3     152.1, 152.3, 68.7
``fab_bready``      loads            556.4, 147.7, 58.5     504.9, 155.8, 67.2
                    port             39.9, 123.7, 67.2      39.8, 129.4, 70.2
``aes_tx_ready``    loads            78.2, 47.6, 24.1       53.3, 68.9, 36.4
                    ``aes_tx_valid`` 164.1, 180.6, 83.9     150.8, 181.5, 84.5
``fab_awready``     loads            40.6, 124.9, 69.4      16.3, 141.6, 79.7
                    ``fab_awvalid``  103.6, 106.7, 59.9     104.0, 117.8, 66.9
``fab_wready``      loads            38.8, 69.9, 38.2       18.2, 82.4, 46.4
                    ``fab_wvalid``   112.6, 129.5, 70.7     112.6, 132.8, 72.1
=================== ================ ====================== ======================

The power check gives the groups of the three workloads on the routed
layouts (``power_r11.rst`` and ``power_r12.rst``), in mW.

================================ ======== ======== ======== ======== ======== ========
Group (mW)                       Full r11 Full r12 Idle r11 Idle r12 Qtr r11  Qtr r12
================================ ======== ======== ======== ======== ======== ========
Clock network                    4.381    4.381    0.894    0.894    2.552    2.552
Sequential cells                 6.486    6.486    0.361    0.361    2.059    2.059
Combinational cells              11.765   11.766   0.975    0.976    3.670    3.671
Standard cells                   22.632   22.633   2.231    2.231    8.281    8.281
Macros, Liberty                  8.647    8.648    1.418    1.418    3.189    3.189
Total                            73.280   73.281   45.649   45.649   53.470   53.470
Standard cells against full load 100%     100%     9.86%    9.86%    36.59%   36.59%
================================ ======== ======== ======== ======== ======== ========

Sign-off read 72.713 mW on the workload on the ECO's configuration of r12.
The trial's sign-off, on the same layout with the 1.1 testbench, read
72.857 mW, as r11 did. The 0.144 mW is the workload's traffic, not the
ECO's cells. After r12, the per-instance power tables and activity files of
r12's two sign-off runs (the 1.1 configuration on the 1.1 layout, 72.857 mW,
and the ECO's on its layout) were compared, and the workload test was run
again from the RTL:

- The 1.1 configuration's run reads more power in the macros and GHASH:
  the tracker's register file 0.067 mW, the hold banks 0.017 mW, the window
  banks 0.014 mW, GHASH 0.010 mW, the rest spread. Internal power differs
  by 0.122 mW and switching by 0.022 mW; leakage is 0.001 mW higher on the
  ECO's layout, the nine new cells.
- The stimulus differs. The 1.1 configuration's run checked 2,770
  descriptors and 737 reads, the ECO's 2,709 and 714. In the power window
  ``pcie_rreq_valid`` was high in 5.9% of cycles against 4.9%, and the
  tracker's write enable toggled 8.37e7 against 7.32e7 times a second.
- The same test was run from the RTL three ways: the 1.1 testbench on the
  1.1 RTL, the patched testbench on the 1.1 RTL, and the patched testbench
  on the patched RTL. In Verilator with the sign-off's seed all three
  checked 2,709 descriptors and 714 reads, as the ECO's sign-off run did;
  in the simulator all three checked 2,704 and 695. The 1.1
  configuration's netlist run with the 1.1 testbench is the one that drew
  a different random sequence, and why it does was not traced.

The own power check runs the 1.1 testbench on both layouts, and read
73.280 and 73.281 mW.

================================ ============== ==============
Cells and area                   r11            r12
================================ ============== ==============
cells, final report              106,791        106,800
placed cells, sign-off           106,910        106,919
cell area, sign-off (um2)        17,648.2       17,649.1
SLVT share                       5.63%          5.64%
wire length (um)                 1,080,068      1,080,411
vias                             1,209,714      1,209,855
synthesized cells                91,805         91,501
================================ ============== ==============

The synthesized count of r12 is that of the patched RTL synthesized again,
which only the equivalence proof reads. The layout keeps the 1.1 netlist
and its nine new cells.


5. Power figures of the own check and sign-off
==============================================

The own power check read 22.632 mW of standard-cell power on the r11
workload and sign-off 22.223 mW, 1.8% less, against 1.0% in r10. Each side
was run again with one input of the other swapped in, on the r11 layout and
window. The table gives the standard-cell power at full load.

===================================== ======== ======== ======== ========
Setup (mW)                            Clock    Seq      Comb     Std cells
===================================== ======== ======== ======== ========
own check                             4.381    6.486    11.765   22.632
own, sign-off activity                4.381    6.487    11.754   22.622
own, sign-off parasitics              4.320    6.411    11.503   22.234
own, both                             4.320    6.412    11.492   22.223
sign-off                              4.319    6.412    11.492   22.223
===================================== ======== ======== ======== ========

The gap is the parasitics. The own check reads the router's extraction, and
sign-off extracts its own from the same rules, with 179.8 pF against the
router's 196.2 pF (the router's file holds 138.2 pF to ground and 58.0 pF of
coupling, the sign-off's 89.4 and 90.4). Per net the router's capacitance is
about 1.054 times the sign-off's plus 0.06 fF, so small nets differ most. In
r10 the same difference gave 0.404 mW, but the sign-off's simulation then
also gave 0.17 mW more activity, starting at the macros' read data. Their
models drive an unknown on an unselected edge, which the two simulators'
settings for unknowns resolve differently, and the macro gates of release
1.1 removed those edges. The check is left as it is. With the sign-off's
parasitics the ratios would read 9.97% and 36.70% in place of 9.86% and
36.59%.

6. Sign-off checks
==================

The whole sign-off command ran twice in r12 (``make signoff``, 4 jobs), on
the ECO's configuration (``signoff/ide_slice_eco.toml``, 83 minutes) and on
the 1.1 configuration (``signoff/ide_slice.toml``, 91 minutes). The table
gives the checks of the ECO's run.

=============== ===========================================================
Check           Result
=============== ===========================================================
lock            pass, ``rtl/`` and ``tb/`` equal to the locked 1.1 copies
size            pass, 91,407 logic cells of the patched synthesis
design          pass
bench           pass, 16 items, the reset window case among them
coverage        pass, 99.5% of lines and 96.7% of branches
mutants         pass, 27 of 30 and 17 of 20
gatesim         pass, 24 items, every run on both netlists
equiv           pass, the ECO's netlist against the patched RTL's synthesis
rtl             pass
structure       pass
crossings       pass
placement       pass
frozen          pass, ports, pins, pin order, outline, clock tree and
                placement of the 1.1 layout unchanged
goals           pass, 9 cells added (at most 9), 0 removed, 0 moved, 22
                nets rerouted (at most 24), 72.7 mW (at most 80)
grid            pass
macros          pass
lvs             pass
electrical      pass
parasitics      pass
corners         pass
slack           pass, 48 items
power           pass, 72.7 mW on the workload
ir              pass
drc             pass, 0 violations
routing         pass
clocks          pass
sdc             pass
constrained     pass
exceptions      pass
antenna         not applicable, the kit has no antenna rules
rebuilt         not applicable
levels          not applicable
faults          not applicable
record          figures written to ``runs/signoff.csv``, not compared
=============== ===========================================================

The 1.1 configuration's run passed the 28 checks of r11 with the same
figures (+42.0 ps setup, +2.2 ps hold, 72.9 mW) and ended SIGNOFF PASS.
The ECO's run printed the notes below. The SRAM timing views are
typical only, so paths through them are estimates. The DRC deck runs on a
drawn sample of the die's windows (111 of 551). The kit has no LVS deck, so
the GDS's metal and vias were traced to the cells' pins. Macro power is
what Liberty and the specification state. 6 of the 75,295 compare points
of the rtl check, in the GHASH multiplier, rest on random simulation and
not on proof (7 in r11).

The check lines are in ``signoff_eco_r12_excerpt.txt`` and
``signoff_r12_excerpt.txt``, and those of the release bars (section 7) in
``signoff_release_r12_excerpt.txt``. The ECO script's report is in
``eco_r12_excerpt.txt``, the own checks' results in
``checks_r12_excerpt.txt`` and the routed timing summaries in
``timing_r12_excerpt.txt``.

7. Release bars
===============

The release bars run on the ECO's configuration (``signoff run
signoff/ide_slice_eco.toml -j 4 --release``, its own output folder) was not
made in the session of r12 and ran in the next, on r12's layout. It ran in
a clone of commit ``c46851a`` whose build folder held the r12 build of
``7ad4430``. ``make eco-views`` was run there first, to apply ``c46851a``'s
bench patch (its test plan and file list changed) to the patched sources;
it ran the own checks' activity simulations and the hand-off copy again and
no layout, synthesis or view stage.

The run took 91 minutes and ended **SIGNOFF PASS** with 30 checks passed:
the 29 of the ECO's configuration in r12 and the record check, whose 21
items compare the figures with the ``ide_slice_eco`` rows that r12 wrote to
``runs/signoff.csv`` (19 figures within their tolerance, none missing and
none unmeasured). Every figure equals r12's: setup +17.5 ps at SS, hold
+2.3 ps at FF, 72.713 mW, 9 cells added, none removed or moved, 22 nets
rerouted, mutants 27 of 30 and 17 of 20, coverage 99.5% and 96.7%. Antenna,
rebuilt, levels and faults had nothing to judge, as in r12. The check lines
are in ``signoff_release_r12_excerpt.txt``.

8. Not run or open
==================

- Setup at SS in sign-off fell from +42.0 to +17.5 ps, and the worst path
  now runs through the new gate of ``fab_awready``. The gate is SLVT and
  sits near its load, and no other placement was tried.
- The reset window case cannot see the masks of ``aes_tx_ready`` and
  ``fab_awready`` and sees those of the ingress and the egress response
  only in part (design review, H7 and H8). The asynchronous fall of the
  mask into unit logic (H5) rests on reasoning, and no simulation with
  delays was run.
- The ECO's sign-off read 0.144 mW less on the workload than the trial with
  the 1.1 testbench. The cause is a different random traffic in the 1.1
  configuration's netlist run (section 4); why that run draws a different
  sequence from the RTL runs was not traced.
- The own checks' testbench runs on the netlist take the unpatched bench
  files, which do not hold the reset window case.
- The 30 filler cells under the new cells are taken out, and the sign-off's
  frozen check does not count fillers, so no check compares the remaining
  fill with the 1.1 layout's.
