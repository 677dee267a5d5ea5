=============================
IDE slice own checks
=============================

1. Design
=========

The slice has targets in the specification (IDE slice design specification,
section 2) that the sign-off command does not measure. Each is held by a
short script in ``scripts/`` and run by a make target of
``scripts/checks.mk``. A check prints one line for each item it judges
(``PASS`` or ``FAIL``), a ``FIGURE`` line for each figure without a limit,
and closes with ``N passed, N failed``. It exits non-zero on any failure. A
missing input, a line of a file or report that it does not understand, or a
report section that is absent is a failure, never a pass or a skip. A check
that judged nothing fails too.

The table lists the checks. Utilization at first placement is held by
``check-floorplan`` with the other floorplan and scan targets, and is not
repeated here.

=================== ========================= ===================================== ==========
Target              Make target               Reads                                 Limit
=================== ========================= ===================================== ==========
Vt mix              ``check-vt``              netlist                               SLVT 25%
Clock gating        ``check-clock-gating``    DEF                                   95%
Clock tree          ``check-clock-tree``      DEF, SPEF, both SDC files             none
Scan shift          ``check-scan-shift``      netlist, chain list                   exact
Four-state outputs  ``check-xprop``           RTL                                   no X or Z
Four-state outputs  ``check-xprop-netlist``   netlist                               no X or Z
SRAM enables        ``check-sram-enables``    testbench runs on the netlist         see 3.6
Power ratios        ``check-power``           DEF, SPEF, testbench runs             see 3.7
Macro clock gates   ``check-macro-gates``     RTL of the SRAM wrappers              exact
Hold repair cells   ``hold-cells``            DEF, SPEF, both SDC files, workload   none
=================== ========================= ===================================== ==========

``make checks`` runs them all. The limits stand once, at the top of
``scripts/checks.mk``. ``scripts/own_results.py`` gives each check's verdict
from its log. A failing item that stands in ``signoff/pending`` under a key
without a colon, the check's item name, is printed as pending and does not
fail the check, and a listed item that passes fails it, so that its row is
removed.

2. Design under check
=====================

The checks read the final views by default. ``CHECK_STAGE=place`` points
them at the placed design instead, for work before routing. Power is then
taken with wires estimated from placement and ideal clocks, and the clock
tree check fails because there is no tree. The hold cell check needs the
parasitics of both corners and fails there too. The chain list always comes
from the placement stage, which stitches the chains. It must be the list of
the placement that the final views were routed from: a later placement run
changes the lengths, and the scan shift then fails on every chain whose
length moved. The table gives the inputs.

========== =========================================== =======================================
Input      Final (default)                             Placed
========== =========================================== =======================================
Layout     ``build/ide_slice/final/ide_slice.def``     ``build/ide_slice/place/ide_slice.def``
Netlist    ``build/ide_slice/final/ide_slice.v``       ``build/ide_slice/place/ide_slice.v``
Parasitics ``build/ide_slice/final/ide_slice_SS.spef`` estimated from placement
Chain list ``build/ide_slice/place/scan_chains.txt``   the same
Results    ``build/ide_slice/checks/final_1200/``      ``build/ide_slice/checks/place_1200/``
========== =========================================== =======================================

Since release 1.4 one layout serves two speed grades, and ``GRADE`` picks
the grade under check (1200 by default, or 1060). It selects the grade's
functional constraints for the clock tree, power and hold cell checks, its
clock period for the testbench runs on the netlist, its macro power from
the grade's limits, the routed timing reports that the clock budget check
reads (``build/ide_slice/final/timing_GRADE/``), and the results folder,
whose name ends in the grade. ``make signoff`` runs ``make checks`` at each
grade after that grade's sign-off. The limits of section 3 are the same at
both grades.

Release 1.2 ran these checks on the ECO's layout in its own build folder.
Since the merge of release 1.3 they read the one build of the table again,
and the testbench runs on the netlist take the bench files and macro models
of ``tb/``, which now hold the reset window case and the macro watch package.

3. Checks
=========

3.1 Vt mix
----------

``check_vt_mix.py`` counts the instances of the flat netlist by the suffix
of their cell (``_L``, ``_R``, ``_SL``). SLVT must be at most 25% of the
standard cells, and the LVT and RVT shares are given as figures. Macros are
counted apart, and tap, filler and decap cells are left out because they
carry no logic. A cell that is neither a kit cell nor a listed macro fails.

3.2 Clock gating
----------------

``check_clock_gating.tcl`` traces the clock pin of every flip-flop back
through buffers and inverters. A flop is gated when the trace reaches the
``GCLK`` pin of an ``ICG`` cell, and ungated when it reaches a clock port or
the test clock mux, whose output is ``pclk`` in the functional mode. Any
other end fails. At least 95% of all flops must be gated. The synchronizers
and the capture registers count in the total as ungated flops. The share of
each unit is given as a figure.

3.3 Clock tree
--------------

``check_clock_tree.tcl`` first follows each clock port forward through
buffers, inverters, gates and the test clock mux, and fails when a clock's
sinks hang on no buffer or inverter, because the figures would then describe
no tree. It then times both modes at SS and FF with propagated clocks and
gives, for each clock, the insertion delay (earliest and latest arrival at a
register clock pin, rising edge) and the skew between them, together with
the worst setup and hold skew between launching and capturing registers as
the timer reports it (uncertainty included). The specification sets no limit
on these beyond those that sign-off holds, so none is applied.

3.4 Scan shift
--------------

``check_scan_shift.sh`` simulates the netlist in Verilator with
``test_mode`` and ``scan_en`` high, using the harness
``tests/checks/ide_scan_shift_tb.sv``. It shifts 256 random bits into each of
the 16 ``scan_in`` ports and checks that every bit leaves its ``scan_out``
after exactly the chain's length in the chain list. Every scan flop has only
a ``QN`` output, so a chain of odd length inverts the data. A chain that is
one flop longer or shorter, or that inverts once more, fails in about half of
the bits.

The cells are simulated from models that ``liberty_models.py`` writes from
the kit's Liberty files, one for each cell that the netlist uses. The kit's
own Verilog models build flip-flops from primitive tables, and under
Verilator the next flop of a chain takes the new value in the same edge. The
C++ is compiled at ``-O0``, which takes about a minute where the default
takes twenty. The model build takes about four and a half minutes and the
shift itself under a second.

3.5 Four-state simulation
-------------------------

``check-xprop`` runs the harness ``tests/checks/ide_xcheck_tb.sv`` on the
RTL in the four-state simulator. Both resets are held for 100 ns and
released, the ports are idle for 400 cycles, nine register accesses follow
(reads, writes and a write with bad strobes), then a 40 ns core reset alone
and a 40 ns APB reset alone, each followed by accesses. Every control output
(``pcie_tready``, ``pcie_rreq_ready``, ``aes_tx_valid``, ``aes_tx_first``,
``aes_tx_last``, ``fab_awvalid``, ``fab_wvalid``, ``fab_wlast``,
``fab_bready``) is sampled at every ``clk`` edge while ``rst_n`` is high,
and ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` at every ``pclk`` edge
while ``presetn`` is high. None may be X or Z. ``check-xprop-netlist`` runs
the same harness on the netlist under check, with its cells from Liberty
(section 3.4) starting at X.

3.6 SRAM enables
----------------

The testbench's ``workload``, ``idle`` and ``quarter`` runs are first run on
the netlist by ``run_activity.sh``. Each must end in ``BENCH PASS`` and give
its power window (``power_from_ns``, ``power_to_ns``). Each is then run
again under ``tests/checks/ide_activity_top.sv``, which dumps a VCD from the
start of the window and stops the run at its end, because the simulator does
not honour ``$dumpoff`` and a whole gate-level run is too large.

``check_sram_enables.py`` samples the enable pins of every macro in these
dumps at each rising edge of ``clk`` in the window (``ce_in`` of the SRAMs,
``wen_in`` and ``ren_in`` of the register file). The table gives the rules.

=========== ================================================================
Run         Rule
=========== ================================================================
idle        no macro enabled at any edge
quarter     window banks: none, all four (a lookup) or one (a table access)
quarter     hold banks: at most one written and one read at each edge
quarter     key sets: never both at one edge, and one set over the window
=========== ================================================================

The number of edges at which each macro is enabled under quarter load is
given as a figure. Whether an enabled bank holds the address of its access
is not checked, because the pins alone do not show it.

3.7 Power ratios
----------------

``check_power.tcl`` reads the routed layout and its SS parasitics, and each
run's dump over its window. It splits the power of each workload into the
clock network (clock buffers, inverters and gates), sequential and
combinational cells, the macros' Liberty power and the specified macro power,
and fails if the groups do not add up to the total or if any cell with signal
pins has no Liberty model. The ratios take standard-cell power, the clock
network included and no macro. Idle must be at most 12% and quarter load at
most 40% of the workload's standard-cell power. The macros' Liberty power is
held to at most 6 mW at quarter load. In idle their internal and switching
power must both be zero, and their total must equal the sum of the
``cell_leakage_power`` that their views give, which the check reads from the
macro Liberty files of ``LIB_FILES``. Zero and equal are judged to half a unit
in the last digit to which the power report gives the macros' total. Each dump
must give the activity of at least 95% of the pins, so that default activities
never set a result. Power is taken at SS with the functional constraints and
propagated clocks. The check writes a report for each workload, the ratios and
a summary table, which the hand-off carries.

3.8 Macro clock gates
---------------------

``check-macro-gates`` runs the harness ``tests/checks/ide_macro_gate_tb.sv``
in the four-state simulator. Four 256x128 wrappers and two 64x256 wrappers
sit on a branch clock behind a root gate whose enable is registered from
``clk``, as in the slice, and the 128x64 register file wrapper sits on
``clk``. Each wrapper is paired with a bare macro model on the same clock,
driven by the same select, address and data. After a fill of every word,
directed cases and 40,000 random cycles follow, with the root stopping and
restarting while the selects go on changing. The directed cases are a read at
the first branch edge after a stop (with a write select that comes and goes
during the stop), reads of bank 0, 1 and 0 at consecutive edges, a write and
a read of different banks in one cycle, and a write and a read of one
register file word in one cycle and in consecutive cycles.

In every cycle after a read, both the wrapper and the bare macro must give
the word of a shadow memory. After an edge that left a macro deselected, the
wrapper must still give its last word, and after an edge with only the
register file's write port selected its read data is not judged. The harness
also fails if the random part never reaches a read at the first edge after a
stop, a return to a bank at the third consecutive edge, a write and a read of
different banks in one cycle, or a same-cycle and a next-cycle read of a
written register file word. ``MACRO_GATE_MUTANT=late_enable`` runs it with
the gate's enable delayed by a cycle, which must fail. The run takes about a
second.

3.9 Hold repair cells
---------------------

``hold_cells.tcl`` accounts for the buffers that the timing repair adds for
hold, found by their names (``hold<N>`` at the top level). It fails when one
of them is not a buffer or delay cell in Liberty, or when a chain of them
cannot be followed. Hold cells joined through buffers and inverters form a
chain, which is placed by the pins that it reaches: on a scan-shift hop when
all are scan inputs (SI), on a functional path when all are data pins of
flops, macro pins or output ports, and mixed or before logic otherwise. The
script runs once for each mode at each corner, set up as the routed timing
reports are, and the functional session at SS also reads the workload dump
over its power window as the power check does. A chain is needed by a mode
and corner when the hold slack at its worst end, less the delay that its
cells add there, is below zero. The added delay is the sum of the cells'
early delays, so the rule leaves out the change of load and slew that taking
a chain out would bring. ``hold_cells.py`` then checks that the four sessions
found the same chains and writes ``hold_cells.rpt``, whose sections are
listed in the table. The check fails when the layout holds more than 1,200
hold cells, the bound of release 1.3. It was seen to fail on the r12 layout,
which holds 2,897.

======= ======================================================================
Section Content
======= ======================================================================
1       chains and cells by place, and cells by master (HB1 to HB4, BUF)
2       area of the LEF masters by place, and its share of the standard cells
3       power at full load by place, and its share of standard-cell power
4       cells needed by the scan mode only, the functional mode only, both or
        neither, at SS, at FF and at either corner
5       the 20 largest chains and the 20 largest on scan-shift hops, with
        their delay, end, and clock arrivals and CRPR at FF in the scan mode
6       capture less launch clock arrival (after CRPR) of the scan-shift hops
        with and without hold cells, and whether the two share a clock gate
7       every chain with its worst slack and added delay by mode and corner
======= ======================================================================

3.10 Clock budget
-----------------

``check_clock_budget.py`` reads the routed clock reports of the ``func``
mode (``make timing-reports``) and bounds the ``clk`` register latency and
skew at SS. Latency is the mean over the registers of the midpoint between
early and late arrival, and skew is the spread of those midpoints, as the
integration notes hand them to the top level. The bounds are 360 ps and
51.6 ps, the targets of release 1.3, and the FF figures are reported without
a bound. The check fails on a report without either line for ``clk`` and
when no SS report was read. It was seen to fail on the r12 report (423.4 ps)
and on a copy of it without the latency line.

4. Results
==========

4.1 Release 1.5
---------------

The figures below come from the own checks of the r24 layout, the release
run, with ``make checks GRADE=1200`` and then ``make checks GRADE=1060`` in
r24's build folder after its hand-off (``runs/checks_r24_excerpt.txt``).
Their result lines are those of r23 (``runs/checks_r23_excerpt.txt``) but
for one filler cell in the power check's count, since the ECO stage's move
of two hold cells changed no checked figure. The table gives them.

===================== ======================================== ======================================== =======
Check                 1.06 GHz                                 1.2 GHz                                  Result
===================== ======================================== ======================================== =======
Vt mix                SLVT 1.68% of 107,039 cells              the same                                 pass
Clock gating          98.91% of 24,437 flops                   the same                                 pass
Clock tree, SS        ``clk`` 306.8 to 404.6 ps, ``pclk``      the same                                 pass
                      174.8 to 216.5 ps
Clock tree, FF        ``clk`` 175.7 to 242.7 ps, ``pclk``      the same                                 pass
                      105.0 to 129.1 ps
Scan shift            16 chains of 1,526 and 1,527 flops       the same                                 pass
Four-state outputs    12 outputs known, RTL and netlist        the same                                 pass
SRAM enables          none in idle, addressed banks only       the same                                 pass
Idle power            2.265 of 22.280 mW, 10.17%               2.433 of 25.216 mW, 9.65%                pass
Quarter-load power    8.204 of 22.280 mW, 36.82%               9.166 of 25.216 mW, 36.35%               pass
Macros, quarter load  3.185 mW (limit 6 mW)                    3.417 mW (limit 6 mW)                    pass
Macros, idle          1.418 mW, the views' leakage alone       the same                                 pass
Macro clock gates     10 cases, 0 differing cycles             the same                                 pass
Hold repair cells     843 (limit 1,200), 618 needed            the same                                 pass
Clock budget, SS      latency 359.1 ps, skew 47.5 ps           the same                                 pass
===================== ======================================== ======================================== =======

``signoff/pending`` is empty. Of the 843 hold cells, 225 are needed by no
mode and corner, 117 of them within 5 ps. The idle ratio at 1.06 GHz is
1.83 points under its limit, against 0.22 points in r18. The latency meets
its bound by 0.9 ps, and the sign-off's own reading of it in r24 is
360.3 ps at both grades, which the sign-off does not judge.

4.2 Release 1.4
---------------

The figures below come from the own checks of the r18 layout. At 1.2 GHz
they ran in its release run (``make signoff`` on commit ``62eba79``, after
the 1.2 GHz sign-off). At 1.06 GHz they ran with ``make checks GRADE=1060``
in the main build folder on the same layout, whose final DEF is
byte-identical to r18's, because r18's own run of them, after its 1.06 GHz
sign-off, had not ended when its session closed. The table gives them.

===================== ======================================== ======================================== =======
Check                 1.06 GHz                                 1.2 GHz                                  Result
===================== ======================================== ======================================== =======
Vt mix                SLVT 9.00% of 106,355 cells              the same                                 pass
Clock gating          98.90% of 24,374 flops                   the same                                 pass
Scan shift            16 chains of 1,522 and 1,523 flops       the same                                 pass
Four-state outputs    12 outputs known, RTL and netlist        the same                                 pass
SRAM enables          none in idle, addressed banks only       the same                                 pass
Idle power            2.737 of 23.240 mW, 11.78%               2.902 of 26.247 mW, 11.06%               pass
Quarter-load power    8.799 of 23.240 mW, 37.86%               9.775 of 26.247 mW, 37.24%               pass
Macros, quarter load  3.181 mW (limit 6 mW)                    3.411 mW (limit 6 mW)                    pass
Macros, idle          1.418 mW, the views' leakage alone       the same                                 pass
Macro clock gates     10 cases, 0 differing cycles             the same                                 pass
Hold repair cells     1,197 (limit 1,200), all needed          the same                                 pass
Clock budget, SS      latency 355.1 ps, skew 47.6 ps           the same                                 pass
===================== ======================================== ======================================== =======

``signoff/pending`` is empty. The hold cell count leaves 3 cells to the
bound, and the idle ratio at 1.06 GHz 0.22 points to its limit.

4.3 Release 1.3
---------------

The figures below come from the own checks of the r14 layout in its release
run (``make signoff`` on commit ``01f21a3``). The table gives them.

===================== ===================================================== =======
Check                 Figure                                                Result
===================== ===================================================== =======
Vt mix                SLVT 5.39% of 104,524 cells                           pass
Clock gating          98.90% of 24,374 flops                                pass
Clock tree, SS        ``clk`` 302.4 to 399.4 ps, ``pclk`` 182.4 to 224.7 ps pass
Clock tree, FF        ``clk`` 170.9 to 248.1 ps, ``pclk`` 110.8 to 135.7 ps pass
Scan shift            16 chains of 1,522 and 1,523 flops                    pass
Four-state outputs    12 outputs known, RTL and netlist                     pass
SRAM enables, idle    no macro enabled at 4,000 edges                       pass
SRAM enables, quarter every rule held, key set 1 never enabled              pass
Cells counted         104,535 instances with Liberty                        pass
Idle power            2.317 of 22.335 mW standard-cell power, 10.37%        pass
Quarter-load power    8.213 of 22.335 mW standard-cell power, 36.77%        pass
Macros, quarter load  3.188 mW of Liberty power (limit 6 mW)                pass
Macros, idle          1.418 mW, internal and switching 0, the views'        pass
                      leakage alone
Macro clock gates     10 cases, 0 differing cycles                          pass
Hold repair cells     788 (limit 1,200), 597 needed by a mode and corner    pass
Clock budget, SS      ``clk`` latency 351.8 ps (limit 360 ps), skew 49.1 ps pass
                      (limit 51.6 ps)
===================== ===================================================== =======

``signoff/pending`` is empty. In r13, the same layout without the SLVT root
buffer, the latency was 363.6 ps and stood in ``signoff/pending`` (run
record of r13, sections 2 and 3). The clock tree check gives the
timer's earliest and latest arrival over the clock's sinks, so its span is
wider than the spread of the registers' midpoints that the clock budget
check bounds.

4.4 Release 1.2
---------------

The figures below come from the own checks of the ECO's layout in the
release run r12 (``make eco-checks`` of that release), on the ECO's routed
layout, with the chain list of the 1.1 placement and the
patched RTL. The table gives them.

===================== ===================================================== =======
Check                 Figure                                                Result
===================== ===================================================== =======
Vt mix                SLVT 5.64% of 106,919 cells                           pass
Clock gating          98.92% of 24,374 flops                                pass
Clock tree, SS        ``clk`` 366.7 to 473.0 ps, ``pclk`` 204.1 to 252.9 ps pass
Clock tree, FF        ``clk`` 209.3 to 280.5 ps, ``pclk`` 116.9 to 148.0 ps pass
Scan shift            16 chains of 1,522 and 1,523 flops                    pass
Four-state outputs    12 outputs known, patched RTL and netlist             pass
SRAM enables, idle    no macro enabled at 4,000 edges                       pass
SRAM enables, quarter every rule held, key set 1 never enabled              pass
Cells counted         106,930 instances with Liberty                        pass
Idle power            2.231 of 22.633 mW standard-cell power, 9.86%         pass
Quarter-load power    8.281 of 22.633 mW standard-cell power, 36.59%        pass
Macros, quarter load  3.189 mW of Liberty power (limit 6 mW)                pass
Macros, idle          1.418 mW, internal and switching 0, the views'        pass
                      leakage alone
Macro clock gates     10 cases, 0 differing cycles                          pass
Hold repair cells     2,897, as in the 1.1 layout                           pass
===================== ===================================================== =======

``signoff/pending`` is empty, so no item is printed as pending. The
figures are those of the 1.1 layout of r11 but for the nine new cells,
0.1 ps of clock arrival and 0.001 mW of power.

4.5 Release 1.1
---------------

The figures below come from ``make checks`` in the release run r11, on its
routed layout and with the chain list of its placement. The table gives
them.

===================== ===================================================== =======
Check                 Figure                                                Result
===================== ===================================================== =======
Vt mix                SLVT 5.63% of 106,910 cells                           pass
Clock gating          98.92% of 24,374 flops                                pass
Clock tree, SS        ``clk`` 366.7 to 472.9 ps, ``pclk`` 204.1 to 252.9 ps pass
Clock tree, FF        ``clk`` 209.3 to 280.4 ps, ``pclk`` 116.9 to 148.0 ps pass
Scan shift            16 chains of 1,522 and 1,523 flops                    pass
Four-state outputs    12 outputs known, RTL and netlist                     pass
SRAM enables, idle    no macro enabled at 4,000 edges                       pass
SRAM enables, quarter every rule held, key set 1 never enabled              pass
Cells counted         106,921 instances with Liberty                        pass
Idle power            2.231 of 22.632 mW standard-cell power, 9.86%         pass
Quarter-load power    8.281 of 22.632 mW standard-cell power, 36.59%        pass
Macros, quarter load  3.189 mW of Liberty power (limit 6 mW)                pass
Macros, idle          1.418 mW, the views' leakage alone                    pass
Macro clock gates     10 cases, 0 differing cycles                          pass
Hold repair cells     2,897 in 2,070 chains, 182.3 um2, 0.217 mW            pass
===================== ===================================================== =======

The release run judged the idle macros against the 0.5 mW limit of release
1.1, which failed at 1.418 mW and stood in ``signoff/pending``. That limit
was withdrawn in release 1.2 (IDE slice design specification, section 7).
The row above gives the idle macro check of release 1.2, run with
``make check-power`` on the routed layout and dumps of r11. It found zero
internal and switching power and 1.418 mW in all, equal to the leakage of the
eleven views. Every other power line was the same as in the release run.

4.6 Release 1.0
---------------

The figures below come from ``make checks`` in the release run r10, on its
routed layout and with the chain list of its placement. The table gives
them.

===================== ===================================================== ======
Check                 Figure                                                Result
===================== ===================================================== ======
Vt mix                SLVT 5.03%, LVT 12.50%, RVT 82.47% of 116,568 cells   pass
Clock gating          98.92% of 24,374 flops                                pass
Clock tree, SS        ``clk`` 336.9 to 450.3 ps, ``pclk`` 160.9 to 205.0 ps pass
Clock tree, FF        ``clk`` 189.7 to 264.4 ps, ``pclk`` 94.0 to 119.1 ps  pass
Scan shift            16 chains of 1,522 and 1,523 flops                    pass
Four-state outputs    12 outputs known, RTL and netlist                     pass
SRAM enables, idle    no macro enabled at 4,000 edges                       pass
SRAM enables, quarter every rule held, key set 1 never enabled              pass
Cells counted         116,579 instances with Liberty                        pass
Idle power            2.349 of 22.547 mW standard-cell power, 10.42%        pass
Quarter-load power    8.477 of 22.547 mW standard-cell power, 37.60%        pass
===================== ===================================================== ======

The clock tree figures are the earliest and latest arrival at a register
clock pin in the functional mode, and the scan mode gives the same figures
for ``clk``. The first routed layout of the flow (``STREAMS`` = 32, before
the event wake terms) failed quarter load at 46.47%, because its root gates
stayed open for most of the window; the runs that followed are in the run
record.

The hold cell check was added after the release and was run with
``make hold-cells`` on the routed layout, parasitics and workload dump of
r10. The table gives its figures.

============================== ==============================================
Figure                         r10
============================== ==============================================
Hold cells                     12,117 in 9,516 chains
On scan-shift hops             10,994 cells in 8,820 chains
On functional paths            1,070 cells in 664 chains
Mixed or before logic          53 cells in 32 chains
Area                           733.5 um2, 4.02% of the standard cells
Power at full load             0.279 mW, 1.24% of standard-cell power
Needed at either corner        4,093 cells (3,959 by both modes)
Needed by no mode and corner   8,024 cells, 4,206 of them within 5 ps
============================== ==============================================

Of the 24,342 scan-shift hops between registers, 8,829 carry hold cells, and
8,823 of these join registers under different clock gates. Only 6 of the
4,014 hops within one gate carry any. The hops with hold cells see a median
of 19.1 ps from early launch to late capture clock after CRPR, against 7.8 ps
for the others, because the chains are stitched by location across gates
and the two clock paths share little. Nearly all scan-shift cells that are
still needed are needed in the functional mode as well, where the SI pins
are timed with the same tree.

5. Not checked
==============

The table lists what the checks leave out.

========================================== ====================================================
Left out                                   Reason
========================================== ====================================================
Addresses of enabled banks                 not visible at the macro pins
Glitch power                               the dumps are zero-delay
Power at corners other than SS             the targets are set at SS
Scan capture                               only the shift path is simulated
Hold with the unneeded chains removed      the need rule is an estimate, not timed without them
Hold buffers of other repairs              HB cells without a hold name are only counted
========================================== ====================================================
