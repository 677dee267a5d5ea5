====================
IDE slice floorplan
====================

1. Design
=========

The slice is one flat block with eleven SRAM macros placed around a central
field of standard cells. The window banks sit in the north-west corner next
to the PCIe pins and the lookup, the hold banks in the south-east corner next
to the fabric pins, and the key table above the hold banks under the AES
pins. The tracker sits on the west side next to the read request pins, and
the GHASH array fills the centre. The APB and test logic lies along the south
edge. Power comes from a bump array over the whole block into an M8 and M9
mesh, and signals use M1 to M7 only.

The layout is built by one script per stage in ``flow/``, each reading the
database of the stage before. All settings are in ``flow/settings.tcl``,
grouped by stage. The figures in this document come from the first placement
of the full netlist (111,779 cells at ``STREAMS`` = 64), unless stated
otherwise.

2. Outline
==========

2.1 Core area
-------------

The core is the macro area plus the standard-cell area at first placement
divided by 0.47, so the starting utilization is measured over the core less
the macros. The cell area at first placement is the synthesized area with
every flop at the size of its scan twin, raised by the growth that placement
adds in buffers and larger cells. That growth was 2.5% from the scan netlist
to the placed design in the run above, and the setting follows it.

The die, which the top receives, is a 3:2 rectangle. The core height is
taken from the core area for a 3:2 core and rounded to the macro grid of
section 3.1, so that macros on the top edge stay on it. The die height adds
the margins, and the die width is 1.5 times the die height on the site grid,
so the core width follows from the die. The table gives the derivation for
the frozen netlist.

============================== =============== =====================================
Quantity                       Value           Source
============================== =============== =====================================
Macro area                     14,628.9 um2    8 x 16.72 x 84.0, 2 x 33.25 x 46.8,
                                               8.36 x 33.6
Cell area, scan twins          16,554.1 um2    synthesized netlist, 24,360 flops
Placement growth               2.5 %           measured, scan netlist to placed
Cell area at first placement   16,967.9 um2
Core area aimed at             50,732.0 um2    14,628.9 + 16,967.9 / 0.47
Core height                    183.600 um      sqrt(area / 1.5) on the 2.16 um grid
Core margin                    2.16 um         each side, 8 rows
Die height                     187.920 um      core height and two margins
Die width                      281.880 um      1.5 x die height on the 0.054 um
                                               site grid
Core width                     277.560 um      die width less two margins
Core                           50,960.0 um2    planned utilization 46.7 %
Die                            52,970.9 um2    aspect ratio 1.5000
============================== =============== =====================================

The next core height on the macro grid below, 181.44 um, gives a 3:2 die of
278.64 x 185.76 um and 47.9% planned utilization, so 187.92 um is the die
height nearest 47%. The floorplan check holds the die width to 1.5 times the
die height within one site. Until run r09 the core was the 3:2 rectangle and
the die was 280.638 x 187.920 um (1.493:1). The plan expected about 10,000
um2 of cells and a core of 232 x 155 um. The first full synthesis has about
twice that, and the outline followed the netlist at each run until RTL
freeze.

2.2 Utilization
---------------

Utilization is the area of all standard cells but taps over the core less
the macros. On the 3:2 outline it read 47.24% on the placed design, which
includes the repair buffers and the scan enable tree (run r10). The
floorplan check holds it to 47% within 2 points on the placed design.

3. Macros
=========

3.1 Grid and halos
------------------

Macro origins lie on a grid of 0.432 um in x and 2.16 um in y. In y, 2.16 um
is the least common multiple of the 0.27 um row and the 0.048 um M4 pitch,
so that every macro pin, which sits on M4 at the macro's left edge, lands on
an M4 track. In x, 0.432 um is a whole number of sites and of M5 tracks. Only
R0 and MY are used, which keep the pins on M4 tracks.

Rows are cut 2.16 um around every macro, and row pieces shorter than 14 um
are removed, because they would get no tap. The channels between the pin
edges of a pair therefore carry routing only.

3.2 Pairs
---------

The eight 256x128 banks and the two key sets are placed in pairs: an MY macro
on the left and an R0 macro on the right, so that both pin edges face a
shared channel of 6.0 um (6.0 to 6.43 um after snapping). Neighbouring pairs
abut with their backs, so two pairs take 78.9 um of width. The tracker stands
alone in R0 with its pins towards the west edge.

3.3 Places
----------

Each group is placed from its corner of the core. The table gives the rule
and the place in run r10 (lower left corner of each macro).

============== ================ ===================================== ======== =================
Group          Instances        Rule                                  Orient   Place (um)
============== ================ ===================================== ======== =================
Window banks   u_win_bank0..3   top edge on the core's, 20 um from    MY R0    x 22.464 to 85.104,
                                the west edge, eastwards                       y 101.520
Hold banks     u_hold_bank0..3  bottom edge on the core's, 20 um      MY R0    x 180.144 to
                                from the east edge, westwards                  242.784, y 2.160
Key sets       u_key_set0, 1    top edge on the core's, from the      MY R0    x 180.144, 219.456,
                                west edge of the hold banks                    y 138.240
Tracker        u_tracker        20 um from the west edge, centred     R0       22.464, 34.560
                                between the bottom edge and the
                                window banks
============== ================ ===================================== ======== =================

The 20 um columns on the west and east keep rows of at least 14 um between
the core edge and the macros, for the PCIe and fabric port registers. The
plan needs a core of about 215 um or wider (two columns, four pairs and a
centre column of cells), and the macro stage stops with an error on a
smaller outline.

4. Pins
=======

Each side carries its interfaces in a fixed order. Within a group, buses keep
the order of the port list and bits rise with x on the north and south sides
and with y on the west and east sides. Pins alternate between two layers
from one pin to the next. The table gives each side.

====== ============ ======== ============================================ =====
Side   Span         Layers   Groups, in order of rising x or y            Pins
====== ============ ======== ============================================ =====
West   2% to 98%    M4, M6   ``pcie_rreq_*``, ``pcie_t*``                 274
North  40% to 98%   M5, M7   ``aes_tx_*``, ``aes_rx_*``                   262
East   2% to 70%    M4, M6   ``fab_aw*``, ``fab_w*``, ``fab_b*``          209
South  2% to 98%    M5, M7   ``pclk``, ``presetn``, APB inputs, ``clk``,  128
                             ``rst_n``, ``test_mode``, ``scan_en``,
                             APB outputs, scan pairs
====== ============ ======== ============================================ =====

The north span starts past the window banks, so that the AES pins sit over
the centre and the key table. The east span stays over the hold banks and the
egress logic. On the south side, ``scan_in[i]`` and ``scan_out[i]`` take the
two slots nearest the middle of the i-th sixteenth of the side, and the other
pins fill the remaining slots in order, so that each chain starts and ends
below its own stripe of flops (section 6).

5. Power grid
=============

5.1 Straps
----------

Cells are fed by M1 and M2 rails on every row, and the mesh rises through
straps on M5 to M9. M8 and M9 carry power only and are as dense as the
spacing rules allow for the strap width that passed the kit's deck. The
table gives each layer.

====== ======= ========= ======= ======== ============================================
Layer  Width   Spacing   Pitch   Offset   Purpose
====== ======= ========= ======= ======== ============================================
M1     0.018   rail                       cell rails
M2     0.018   rail                       cell rails
M5     0.216   0.072     5.4     0.30     rails to the mesh, wider than the platform
M6     0.288   0.096     5.4     0.513    as the platform grid
M7     0.544   0.128     10.8    1.0      joins M6 to M8
M8     1.6     1.0       5.2     0.8      mesh, least pitch for 1.6 um straps
M9     1.6     1.0       5.2     0.8      mesh, fed by the bumps
====== ======= ========= ======= ======== ============================================

All values are in um. Vias between M6 and M7 and between M7 and M8 use a
cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because
the generator's default arrays break the spacing of V6 and V8. Over each
macro, M5 straps of 0.12 um at a 1.08 um pitch join the macro's M4 supply
pins to the M6 straps above. The core straps run on to the macro edges, so
that the rails at the ends of cut rows still get their vias. M8 and M9 are
given 8.4 and 8.9 ohm/um at minimum width for the drop analysis, because the
platform's RC settings leave them without resistance.

5.2 Bumps
---------

The bump array has a 48 um pitch with VDD and VSS in a checkerboard and is
centred on the core. Along each axis it has either a bump line on the centre
or two lines half a pitch either side of it, whichever puts more 16 um pads
wholly inside the core. In run r10 this gives six columns and four rows,
12 bumps of each net, with the bumps at x = 20.940 + 48 i and
y = 21.960 + 48 j.

Each pad feeds every M9 strap of its net that lies under it. The strap pieces
under each pad are the block's supply pins, one pin for each bump, and the
sign-off sources are the points where those straps cross the pad's centre
line (36 points for each net in run r10). The grid stage writes them as
``power_sources.toml`` beside its database. ``make power-sources`` copies
them into ``signoff/ide_slice.power.toml``, the generated ``[power]`` table
of the sign-off configuration, and ``make signoff`` stops while the committed
copy differs from the grid's.

Every 256x128 bank lies within half a bump pitch (24 um) of a VDD and of a
VSS pad, which the floorplan check verifies.

5.3 Static drop
---------------

The static drop is computed by ``scripts/ir_static.tcl`` on the placed
design with the same feed points. Cell power is the timer's estimate at SS
with every data input toggling in half the cycles (random payload) and every
clock running ungated, and placement parasitics. The clock tree is not built
yet, and sign-off repeats the analysis with the power of the workload on the
routed design. Each 256x128 and 64x256 macro takes 4 mW and the 128x64
macro 2 mW on top of its Liberty power. The limit is 2.4% at full load,
which is the specification's 3% at 1.25 times full load.

The table gives the result of the run of section 1.

====== ============= ========== ======== ============
Net    Feed points   Drop       Drop     Limit
====== ============= ========== ======== ============
VDD    38            14.53 mV   2.31 %   2.4 %
VSS    36            12.38 mV   1.97 %   2.4 %
====== ============= ========== ======== ============

The cells drew 79.4 mW and the macros 57.5 mW. The margin on VDD is small.
The worst drops lie on the bottom rows of the core, far from the bump rows,
and next to the tracker, whose Liberty power is the highest of the macros.
On the same netlist with a core 2% larger the drop read 2.52% on VDD, so
the result moves with the bump positions. Widening M6 to 0.576 um lowered the
drop by about 0.5 mV in that case, at the cost of a fifth of M6's tracks.

6. Scan
=======

6.1 Scan flops
--------------

After the floorplan, every flop with a scan twin is replaced by it in the
database, keeping its name and connections. The twins have only QN and no
reset, and the synthesized flops have QN too, so the function is unchanged
with ``scan_en`` low. A Q-type flop, which synthesis is told not to use, would
get an inverter on D. The table gives the pairs.

================== ================
Synthesized flop   Scan twin
================== ================
DFFHQNx1, x2, x3   SDFHx1, x2, x3
DFFHQx4            SDFHx4
DFFLQNx1, x2, x3   SDFLx1, x2, x3
DFFLQx4            SDFLx4
================== ================

The flops of ``ide_sync`` and ``ide_reset_sync`` are not scanned. They are
found by their register names (``stage1`` and ``stage2`` in a flat netlist)
whatever their cell, because a synchronizer whose reset is tied off is built
from a plain flop. In the run of section 1, 29,804 flops were swapped and 16
synchronizer flops were left out.

6.2 Chains
----------

After global placement, the scan flops are cut into sixteen vertical stripes
of equal count from west to east, one chain each. A chain runs up the west
half of its stripe and down the east half, so that it starts and ends near
its pins on the south edge. Falling-edge flops, if any, go last in their
chain, so no lockup latch is needed. Within a stripe the flops of one clock
net follow each other, the groups in the order of their mean place along the
stripe, because a shift hop between flops under different clock gates sees
their skew and needs hold buffers. Kept together, the chains of r11 carry
1,514 hold cells on their hops against 10,994 in r10, whose chains ran by
place alone. The chains differ by at most one flop (1,522 to 1,523 in r11). Each flop's QN drives the next flop's SI, so the
shifted data inverts at every flop, and the last QN drives ``scan_out[i]``
through a buffer that replaces the tie-off of the RTL.

The stitch stage writes ``scan_chains.txt``. After comment lines starting
with ``#``, each chain is a line ``chain I SCAN_IN SCAN_OUT LENGTH``
followed by one line ``POSITION INSTANCE`` per flop in shift order from
``scan_in``, with instance names as in the DEF.

6.3 Scan enable
---------------

``scan_en`` drives every flop's SE and the clock gates' test enables. Its
loads are split by halves along the longer side of their box until each group
has at most 40, and each group gets a ``BUFx4`` at its centre. The buffers are
grouped in the same way in twelves until the port drives twelve or fewer. In
the run this gave four levels and 1,170 buffers. The net is kept from the
placer's own buffering until the tree is built.

7. Placement
============

Global placement is timing driven at a target density of 0.6 with the
functional constraints. Detailed placement follows a design repair for slew
and capacitance. The table gives the stages and their databases.

=================== ===================== ==============================================
Script              Writes                Work
=================== ===================== ==============================================
floorplan.tcl       1_floorplan.odb       outline, rows and tracks, routing layers
macros.tcl          2_macros.odb          macro places
pins.tcl            3_pins.odb            port pins
grid.tcl            4_grid.odb            taps, power grid, bump pins and feed points
scan_swap.tcl       5_scan_swap.odb       scan twins
global_place.tcl    6_global_place.odb    timing-driven global placement
scan_stitch.tcl     7_scan_stitch.odb     chains and the scan enable tree
detail_place.tcl    8_detail_place.odb    repair, legal placement, gates, placed DEF
=================== ===================== ==============================================

The last stage stops the flow on an illegal cell or macro, on a supply net
that is not joined, and on any timing endpoint without a constraint, and
every stage that reads the constraints stops on a query that matches nothing.
In the run of section 1 the placed design had a worst slack of -142.8 ps and
a total negative slack of -1,556 ps at SS, with ideal clocks and placement
parasitics. The worst paths were in the egress unit.

8. Floorplan check
==================

``scripts/check_floorplan.tcl`` reads the placed DEF, the chain file and the
settings and holds them to the targets below. It fails on any setting that is
missing or not of its kind, on any line of the chain file that it does not
understand, and on a layout that it cannot read. The table lists its items.

======================== ==========================================================
Item                     Requirement
======================== ==========================================================
outline.aspect           die width 1.5 times the die height within one site
                         (0.054 um)
outline.utilization      47% within 2 points, cells but taps over core less macros
macros.count             4 window banks, 4 hold banks, 2 key sets, 1 tracker
macros.legal             R0 or MY, on the macro grid, inside the core, fixed,
                         no overlap
macros.window_pairs      MY left and R0 right at one height, channel 6.0 um to one
                         grid step more
macros.hold_pairs        as the window pairs
macros.key_pair          as the window pairs
macros.places            windows at the top edge west of the centre, holds at the
                         bottom edge east of it, key sets above the holds at the
                         top edge, tracker on the west column in the south half
keepouts.halo            no cell within 2.16 um of a macro
keepouts.short_rows      no row piece shorter than 14 um
pins.layers              every signal pin on M7 or below
pins.sides               every signal pin on its side and its side's layers
pins.order               groups in order and bits rising along the side
scan.balance             16 chains within 10% of the shortest
scan.connections         scan_in to the first SI, each SI from the QN before it,
                         the last QN to scan_out, through buffers or inverter
                         pairs only
scan.ends                no chain holds or ends on a synchronizer's first stage
scan.coverage            every flop but the synchronizers' is a scan flop in
                         exactly one chain
grid.bumps               every 256x128 bank within 24 um of a VDD and a VSS pad
routing.layers           signal and clock ranges within M7, M8 and M9 carry supply
                         wires, no signal wire above M7
======================== ==========================================================

The check was seen to fail on bad inputs: a copy of the placed DEF with the
tracker turned to R180 failed ``macros.orientation``, a copy of the settings
with a utilization target that is not a number failed ``settings``, and copies
of the chain file with a line removed or a stray line added failed
``scan.file``, and a copy of the settings with an aspect ratio of 1.499 failed
``outline.aspect`` on the 3:2 die.

9. Clock
========

9.1 Tree
--------

``clk`` enters on the south edge and drives one root buffer near the centre.
That buffer feeds the five root gates, the ungated registers and the macros
through their own subtrees. Each root gate drives a tree of its unit, whose
leaves are the leaf gates and the registers gated at the root alone, and each
leaf gate drives a tree of its own registers. A register behind both levels
therefore sits at the end of three nets in series, each with its own root
buffer and distribution. Since release 1.1 each macro has a leaf gate of its
own in its wrapper, behind its branch's root gate (the tracker's behind
none). Since release 1.3 these eleven gates are leaves of the tree, found by
query as the gates whose output reaches only macro clock pins. Each is
balanced like a register and drives its macro directly, where it had a root
buffer of its own and had to be reached a buffer and a gate delay ahead of
the registers, which made the lookup branch the deepest (run record of
r13, section 2).

``pclk`` passes the test clock mux (``u_apb_clock_mux``, an AO22) and one
small tree to the 128 APB registers. In the ``scan`` mode the mux selects
``clk``, so the APB registers shift on the core tree. ``clk`` itself passes
no mux.

The tree is built by ``flow/cts.tcl`` from the settings below. Leaves aim at
60 ps of slew at SS, so that the typical-corner limit of sign-off holds with
room, and skew is bounded at 30 ps before routing. The r13 tree has 3,062
buffers, 2,355 of them driving registers, and paths of 5 to 10 cells from the
root buffer (the tree step's own report in the r13 log). The tree is built
with an LVT root buffer, and the ECO stage swaps it for its SLVT twin on the
routed design. Every register's clock passes it, so the swap takes the same
delay off each latency and leaves skew alone (run record of r14). Since
release 1.5 the stage moves the root buffer, once the tree is built, to the
centroid of the cells that it drives. The tree builder leaves it at the
centre of the sinks, which in r21 stood 24 um north of those cells and
94 um from the ``clk`` port on the south edge, and the latency missed its
bound by 13.1 ps there. The move took it to 359.1 ps (run record of r21).

Since release 1.4 the stage builds a trial tree first, in a session of its
own, and lists the clock gates whose enables miss the setup margin against
it. Gates near the root see their clock long before the registers that
launch their enables, and an SLVT gate needs about 23 ps less setup at SS
than an RVT one. The listed gates (123 in r23, 163 in r18) take their SLVT
cells before the real tree is built, so the tree balances their faster
delay. The ECO stage then gives the gates of the key tables and the tracker
the ICGx8DC SLVT cell, which brings their macros' clock pins near the slew
aim (finding J1), and trims the register skew on the routed design. Each
buffer or gate that makes one of the latest registers late takes a faster
cell, and each gate that makes one of the earliest early takes a slower
threshold where its enable keeps the margin (run record of r16, trial T25).
In r23 the trim took the skew from 54.7 to 47.5 ps at SS in the stage's own
session, and the routed timing report reads 47.5 ps. In r18 it went from
52.7 to 47.6 ps. The tracker's clock pins read 60.00 ps (``rclk``) and
60.04 ps (``wclk``) at SS in r23 and in r24, the release run, the latter
0.04 ps over the aim.

================== ======================================
Setting            Value
================== ======================================
Buffers            BUFx4, BUFx6f, BUFx8, BUFx12 (LVT)
Root buffer        BUFx12 at its loads' centroid, SLVT after
                   the ECO stage
Slew aim           60 ps at SS
Skew bound         30 ps
Sinks per leaf     24 at most
Wire estimate      M5 resistance and capacitance
Macro gates        leaves of the tree; key table and tracker
                   gates ICGx8DC SLVT after the ECO stage
Late enables       SLVT gates picked on a trial tree
Skew trim          aim 48 ps at SS, three rounds
================== ======================================

9.2 Insertion delay
-------------------

The clock path of every register was traced from the port at each corner,
in a session of that corner alone with its own SPEF, and split into the port
entry, the test clock mux, the root gate, the gates below the root, the
buffers and the wires between cells. The port entry runs from the pin to the
root buffer and contains the driving cell of the constraints (BUFx4), which
stands for the driver at the top level. The figures are late arrivals of the
rising edge with the 5% late derate, from the routed timing reports of the
r23 layout in the ``func`` mode (``make timing-reports``), which are the
same at both grades.

The table gives the breakdown at SS. The mean is over the 24,321 ``clk``
registers, each macro row is the latest macro of its group, and the last
column counts the buffers and gates on the path.

=================== ======= ====== ===== ====== ====== ======= ====== =====
Sink (SS)           Total   Port   Mux   Root   Lower  Buffers Wire   Cells
=================== ======= ====== ===== ====== ====== ======= ====== =====
Mean of registers   385.1   31.5   0.0   27.5   40.8   252.2   33.1   7 + 2
Latest register     404.6   31.5   0.0   29.9   44.8   268.8   29.6   7 + 2
Median register     384.4   31.5   0.0   39.7   33.8   253.1   26.3   6 + 2
Window bank 1       370.6   31.5   0.0   39.7   48.5   195.5   55.5   4 + 2
Hold bank 2         369.0   31.5   0.0   19.5   42.9   239.0   36.1   7 + 2
Key set 1           371.6   31.5   0.0   39.7   24.6   232.1   43.6   5 + 2
Tracker (``rclk``)  357.9   31.5   0.0   0.0    39.8   239.6   46.9   6 + 1
``pclk`` registers  212.5   3.1    27.7  0.0    0.0    158.3   23.5   4 + 0
=================== ======= ====== ===== ====== ====== ======= ====== =====

The table gives the same at FF.

=================== ======= ====== ===== ====== ====== ======= ====== =====
Sink (FF)           Total   Port   Mux   Root   Lower  Buffers Wire   Cells
=================== ======= ====== ===== ====== ====== ======= ====== =====
Mean of registers   221.9   16.6   0.0   14.9   21.7   135.5   33.3   7 + 2
Latest register     242.7   16.6   0.0   11.6   32.2   127.3   55.1   6 + 3
Median register     222.1   16.6   0.0   11.6   37.0   122.6   34.4   6 + 3
Window bank 1       218.9   16.6   0.0   20.5   24.9   102.0   54.9   4 + 2
Hold bank 2         218.6   16.6   0.0   11.6   21.7   133.1   35.6   7 + 2
Key set 1           214.2   16.6   0.0   20.5   11.4   122.9   42.8   5 + 2
Tracker (``rclk``)  211.9   16.6   0.0   0.0    17.8   131.0   46.6   6 + 1
``pclk`` registers  126.7   1.7    16.3  0.0    0.0    85.7    23.0   4 + 0
=================== ======= ====== ===== ====== ====== ======= ====== =====

Buffers carry 65.5% of the mean at SS, the gates 17.7%, the port entry 8.2%
and the wires 8.6%. The port entry, 31.5 ps against 38.9 ps in r21 and
40.1 ps in r18, holds the constraints' BUFx4 driver and the input's wire to
the root buffer. The macro rows include the macro gate, which drives the
macro pin directly. The tracker, behind its ICGx8DC SLVT gate, is the
earliest macro at SS, and window bank 3 at FF. The r09 layout's breakdown, which the plan was first derived from,
had 405.0 ps at the mean at SS with 6 buffers and 2 gates (run record of
r13, section 2).

9.3 Stages against the structure
--------------------------------

Each stage was checked for whether the clock structure needs it.

- The test clock mux is not on the ``clk`` path, so it adds nothing to the
  latency of the core registers. It costs ``pclk`` 47.7 ps at SS, and it is
  needed for scan shift on one tree.
- The root gates stop whole branches at idle, which the idle power limit of
  the specification depends on, and their enables are timed for a gate near
  the root. The gates below them hold the gated share of flops. Both levels
  are RTL structure, and together they cost 72 ps at SS on average.
- The buffers follow from the three nets in series. The core net needs a
  root buffer to reach the five root gates, the ungated registers and the
  macros across the die. Each gated net needs its own root buffer, because a
  gate cell cannot drive a unit's distribution. The hold root gate (ICGx5)
  drives two BUFx12 directly and already reaches 58 ps of slew there (r09,
  SS). The
  levels below that carry the fanout and the distance to the registers. Only
  127 of the 3,112 buffers drive a single load, and these pad the shorter
  branches to the longest for skew.
- The port entry belongs to the pin position on the south edge and to the
  top-level driver, which the constraints model.

No stage was found that the structure does not need, so the tree and its
settings are unchanged. Removing the padding buffers would shorten only the
branches that are already early and would raise skew past its bound. A lower
latency would need fewer nets in series (no leaf gate directly below a root
gate) or fuller leaf clusters below the leaf gates, where the r09 tree
averages 10 registers a leaf against the 24 allowed.

Fuller clusters were tried once. The tree stage was run again on the r09
placement with leaf clusters allowed up to 100 um across, with everything
else as in ``flow/cts.tcl``. The table compares its report with the same
stage run unchanged, which repeated the r09 tree exactly. Both read
placement parasitics.

=============================== ============ ============
Figure after the tree stage     Unchanged    100 um
=============================== ============ ============
Register clock mean, SS         390.0 ps     413.3 ps
Tree latency, SS                376 to 410   393 to 433
Tree skew                       33.8 ps      39.8 ps
Leaf buffers                    2,410        2,513
Hold buffers                    7,048        8,598
Setup WNS, SS                   +14.9 ps     +32.9 ps
Hold WNS, FF                    +5.6 ps      +6.5 ps
=============================== ============ ============

The latency rose, and the tree added leaf buffers instead of filling them, so
the setting was not kept.

9.4 Latency and skew at the hand-off
------------------------------------

Port budgets and the top-level tree use the register latency midway between
early and late arrival, and skew here is the spread of those midpoints. The
table gives both from the routed timing reports of the r09 layout, of the
r10 layout, which is the same netlist and flow on the 3:2 die, of the r11
and r12 layouts of releases 1.1 and 1.2, of the r13 and r14 layouts of
release 1.3, of the r18 layout of release 1.4, and of the r20, r21, r23
and r24 layouts of release 1.5. The clock figures of each are the same at both
grades.
Releases 1.3 to 1.5 bound the ``clk`` latency at SS to 360 ps and its skew
to 51.6 ps (``make check-clock-budget``).

======= ======== ======== ======== ======== ======== ======== ========
Run     ``clk``  ``clk``  ``clk``  ``clk``  ``clk``  ``pclk`` ``pclk``
        latency  latency  skew     skew     latest   latency  skew
        SS       FF       SS       FF       SS       SS       SS
======= ======== ======== ======== ======== ======== ======== ========
r09     378.1    215.4    39.4     34.0     419.8    165.1    10.7
r10     391.8    221.9    63.0     45.6     450.3    187.7    19.1
r11     423.3    245.1    51.6     40.5     472.9    229.6    18.0
r12     423.4    245.1    51.6     40.5     473.0    229.6    18.0
r13     363.6    206.9    49.3     49.2     411.8    201.2    13.9
r14     351.8    203.3    49.1     49.2     399.4    201.2    13.9
r18     355.1    206.4    47.6     35.1     396.7    184.9    8.8
r20     353.7    205.7    49.8     39.2     400.6    193.0    12.4
r21     373.1    216.7    48.1     45.9     420.7    200.0    14.6
r23     359.1    207.4    47.5     41.0     404.6    198.4    14.6
r24     359.1    207.4    47.5     41.0     404.6    198.4    14.6
======= ======== ======== ======== ======== ======== ======== ========

The r13 tree has five buffers and two gates on the mean register path
against eight and two in r12 and six and two in r09. The three levels that
r10, r11 and r12 added had three causes, traced in the run record of r13
(section 2): the table root gate placed away from its registers in r10, the
root buffer placed at the port in r11 and r12, and the macro gates of
release 1.1, which made the lookup branch the deepest. The r13 placement
puts the root buffer at the centre again, and the macro gates are now
leaves of the tree. The r13 latency missed the bound of 360 ps by 3.6 ps
after the trials of its run record. r14 is r13's layout with the root
buffer swapped for its SLVT twin in the ECO stage, which took 11.8 ps off
the latency at SS and 3.6 ps at FF and left skew unchanged, so the bound is
met with 8.2 ps to spare. The figures below this paragraph describe the
earlier trees.

The r11 tree is one buffer level deeper again on the mean register path
(eight against seven), with 51 ps more buffer delay at SS and 27 ps less
from the port to the root buffer. Its settings are those of r10, and the
cause was not traced. The r11 macros arrive 31 to 2 ps before the register
mean at SS, as the run record of r11 tabulates.

The r10 tree came out one buffer level deeper on average than r09's (seven
against six on the mean register path), with the same settings, so its mean
late arrival at SS rose from 405.0 to 419.4 ps. Its latest register,
``fab_awaddr[4]`` of the egress, sits behind three gates with 73 ps of wire
at SS, and sets the larger skew. No setting was changed for r10, so the
cause was not traced further than these reports.

The sign-off run of r09 read 379.6 ps at SS and 217.5 ps at FF for the
``clk`` latency and 41.6 ps for skew, with its own extraction. The timer's
own skew report also pairs each root gate with the registers that drive its
enable, and reads 315.5 ps at SS for ``clk`` because the root gates are
clocked about 300 ps ahead of the registers. That is the intended early
clock of the root gates, not register skew.
