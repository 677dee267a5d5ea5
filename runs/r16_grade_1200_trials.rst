=====================================================
r16: trials of the flow at 1.2 GHz (T15 to T25)
=====================================================

Run r16 gathers the layout trials that took the flow from release 1.3's
settings to the layout of release 1.4 at 833 ps. Every trial built the
layout from synthesis or from a saved stage in the main build folder or a
scratch folder, at eight threads, with ``constraints/ide_slice_1200_func.sdc``
as the layout's constraints. Each was judged at the tree stage or at global
routing, and routed only where the failing paths were few. The figures are
setup at SS in the ``func`` mode from the stage reports, and from
``make timing-reports GRADE=1200`` where a trial was routed. The plan that
the trials follow is in the run record of r15.

1. From synthesis at 833 ps (T15)
=================================

Synthesis at 833 ps gave 92,314 cells against r14's 91,501, with 7.2% SLVT
against 2.3%. Placement met the clock with ideal clocks. After the tree the
stage read -32.7 ps, and global routing ended at -22.5 ps with 5 failing
endpoints.

=========================================== =============
Endpoint at global routing (T15)             Slack (ps)
=========================================== =============
``u_egress.u_port_gate`` enable (ICGx3 RVT)  -21.8
``u_egress.u_address_gate`` enable           -20.3
``u_egress.u_skid_gate`` enable (ICGx5 LVT)  -17.4
``fab_bready``                               -9.2
``u_ingress.u_beat_gate`` enable             -4.3
=========================================== =============

The window compare met the clock (``select_hit[3]`` at +9.4 ps) once the
repairs had sized its chain at 833 ps, although the banks were clocked 36 to
60 ps after the register mean. The write data into bank 2 read +6.6 ps, so an
earlier bank clock had no room left on the paths into the banks. The root
gates of the egress see their clock at about 254 ps, 180 ps before the
reference register, and an RVT gate takes 60 ps of setup against 37 ps for
its SLVT twin. The input from ``fab_wready`` to the port gate's enable then
has 110 ps for 132 ps of logic.

2. Trials that were not taken
=============================

The table gives the trials whose change did not go into the flow, with what
each showed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T16
     - The tree builder's own useful skew, 83 ps
     - Same tree and slack as T15. The builder spends useful skew only within
       the skew bound of 30 ps, which the tree already fills.
   * - T17
     - Window bank gates moved up the tree to a net 60 ps before the mean
     - Banks at -11.1 to -25.7 ps against the mean instead of the predicted
       -33 to -84 ps, because the long wires from the upper nets cost the
       rest. TNS after the tree -308.3 ps against -237.4 ps.
   * - T19
     - Core reset synchronizer's clock taken from an earlier net of the
       ungated tree
     - One level up arrives 82 ps before the mean, out of the 41.7 ps that
       sign-off allows a port register. The nearest other net lies 116 um
       away and moved the synchronizer from +29.6 to +9.3 ps.
   * - T20
     - Core reset synchronizer in a region at the east edge, midway along
       the fabric pins
     - Fabric outputs at global routing from -14.3 to +4.7 ps, but the
       egress gate enables fell to -25.3 ps with the new placement.
   * - T21
     - SLVT gates, then the tree built again in the same session
     - The second tree's latency was 417 to 453 ps, 56 ps later than the
       first.
   * - T23
     - Key table and tracker gates in ICGx8DC SLVT at the tree stage
     - Routed at -40.1 ps (``pcie_rreq_ready`` in the tracker, -25.9 ps on
       ``fab_awaddr``). The repairs took another course, so the swap moved
       to the ECO stage.

3. Clock gate thresholds (T18 and T22)
======================================

T18 gave every clock gate whose enable missed the 50 ps repair margin its
SLVT cell right after the tree: 163 gates, of which 79 had negative slack.
Global routing then read -14.3 ps, and all 80 endpoints below zero were
fabric outputs behind the core reset synchronizer, which detailed routing
cleared. Routed, T18 met 833 ps by +3.8 ps and 943 ps by +59.7 ps, with hold
at +4.8 ps at FF and a register latency of 354.4 ps. Its register skew was
66.7 ps, because the faster gates moved their registers early on a tree that
had been balanced for the slower ones.

T22 builds a trial tree in a session of its own, lists the late gates, and
builds the real tree in a second session with those gates already in SLVT
(``flow/cts.tcl`` with ``CTS_TRIAL=1``). The tree then balances them:
latency 360.8 to 400.5 ps and 39.7 ps of skew at the tree stage, and a routed
register skew of 52.5 ps. The repairs took another course, and the routed
layout missed by 6.6 ps on one input to the skid gate's enable, which the
repairs had sized back to an LVT cell, and on three register paths of -3.8
to -0.1 ps.

4. ECO stage (T24 and T25)
==========================

The repair on routed wires gained little on the last paths of T22. The ECO
stage now gives the cells of every path under its 3 ps margin their SLVT
twins, which keep footprint and pins (47 cells on this layout), and then
repairs as before. T24 also set the key table and tracker gates to ICGx8DC
SLVT on the routed design (finding J1) and gave the leaf buffers of the
latest registers their SLVT twins. It met 833 ps by +3.1 ps, but the skew
stayed at 52.7 ps: the repairs had sized the leaf buffers back, and the
latest six registers hang on one SLVT gate.

T25 keeps the changed clock cells from the repairs, steps a cell up in size
where it is SLVT already, and follows the chain of single-load cells above a
late register. Each gate that drives a register earlier than the aim before
the latest one takes a slower threshold where its enable keeps the margin.
On this layout 13 cells came faster and 10 gates slower in the first round,
and the skew fell from 52.7 to 47.6 ps.

The table compares the routed trials at 833 ps.

================================ ========== ========== ========== ==========
Figure at SS                      T18        T22        T24        T25
================================ ========== ========== ========== ==========
Setup (ps)                        +3.8       -6.6       +3.1       +3.7
Hold (ps)                         +11.6      +12.0      +12.7      +12.7
Register latency (ps)             354.4      355.1      355.1      355.1
Register skew (ps)                66.7       52.5       52.7       47.6
Tracker clock pin slew (ps)       --         --         58.0       58.0
================================ ========== ========== ========== ==========

T25 is the flow of release 1.4, whose release run has its own record. Cell
counts and power were not compared for T18 to T24, and no sign-off ran on
any trial.
