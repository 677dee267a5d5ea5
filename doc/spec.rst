==============================
IDE slice design specification
==============================

1. Design
=========

``ide_slice`` is the inbound IDE integrity and access checker of one slice of
the accelerator's PCIe host port. Four slices serve a Gen5 x16 port, and each
carries one 128-bit beat per cycle at 1.06 GHz (16.96 GB/s). Posted writes and
read completions arrive encrypted from the PCIe controller. The slice checks
each TLP against its stream and the owner's address windows, has the AES-CTR
engine next door decrypt it, authenticates it with GHASH, holds the plaintext
until its MAC and ownership are confirmed, restores request order for
completions, and writes the data into the fabric over AXI4. It is built flat
in ASAP7 with eleven SRAM macros.

The ports, formats, rules and registers are given in the interface reference
(the IDE slice interface and register reference). This document gives the
implementation that meets them: units, pipeline, memories, clocks, resets,
power, test and floorplan, with the sizes and margins that they rest on.

2. Targets
==========

The table lists the targets. Every timing and power target is taken at SS,
0.63 V and 100 C with 5% OCV, and hold also at FF. Since release 1.4 one
layout also serves a faster speed grade with the core clock at 1.2 GHz, whose
own limits are given in section 2.1.

========================== ====================================================
Target                     Value
========================== ====================================================
Core clock ``clk``         1.06 GHz (943 ps), uncertainty 28 ps setup, 8 ps hold
APB clock ``pclk``         100 MHz, asynchronous to ``clk``
Scan shift                 100 MHz on the core tree
Port budgets               PCIe and AES 380 ps, fabric 510 ps, APB 4.5 ns
Vt mix                     SLVT at most 25% of cells, LVT unrestricted
Outline                    3:2 rectangle at 47% starting utilization
Routing                    signals on M1 to M7, M8 and M9 power only
Static IR drop             3% per rail at 1.25 times full-load power
Idle power                 at most 12% of full-load standard-cell power
Quarter load power         at most 40% with one stream at a quarter of line rate
Clock gating               at least 95% of flops behind a clock gate
SRAM enables               none in idle, only the addressed banks at partial load
Throughput                 one ingress beat accepted in every cycle offered
========================== ====================================================

2.1 Speed grade of 1.2 GHz
--------------------------

The 1.2 GHz grade runs the same function, outline and pins with the core
clock at 833 ps. The neighbours run on the same clock, so each core-clock
port keeps the share of the period that it has at 943 ps. Every other
target is the specification's, and macro power scales with the access rate.
The table gives the limits that differ.

====================== ======================= ============================
Limit                   Specification           1.2 GHz grade
====================== ======================= ============================
Core clock ``clk``      943 ps                  833 ps
PCIe and AES ports      380 ps (40.3%)          336 ps
Fabric port             510 ps (54.1%)          451 ps
Scan ports, ``func``    380 ps                  336 ps
Crossing and reset      943 ps                  833 ps
bounds
256x128 and 64x256      4 mW                    4.53 mW
macro power
128x64 macro power      2 mW                    2.27 mW
====================== ======================= ============================

The time left inside the block follows from these budgets and the 28 ps of
setup uncertainty. The table derives it for each kind of path at both grades,
from the registers' mean clock arrival.

============================== ============= ============== ===============
Path                            943 ps        833 ps         Binding part
============================== ============= ============== ===============
PCIe or AES input to register   535 ps        469 ps         wire from the
                                                             west or north
                                                             edge
Fabric input to register        405 ps        354 ps         wire from the
                                                             east edge
Register to PCIe or AES output  535 ps        469 ps         clock-to-output
                                                             and port buffer
Register to fabric output       405 ps        354 ps         reset mask
                                                             from the
                                                             synchronizer
Register to register            915 ps        805 ps         window compare,
                                                             GHASH array
Window compare after the        675 ps        565 ps         19 or 20 gates
macro access (239.8 ps)                                      of compare
============================== ============= ============== ===============

Clock skew and the flops' setup times come off each register figure. The
window compare is the tightest register path at 833 ps (run record of
r15).

3. Units and pipeline
=====================

3.1 Units
---------

The RTL has one module per unit. The table lists them.

==================== ================================================================
Module               Function
==================== ================================================================
ide_ingress          header decode, beat counting, hold slot request, backpressure
ide_lookup           tracker read, set index, four-way window read, range and owner check, descriptor, key table read
ide_stream_table     per-stream state in flops, invocation counters with bypass
ide_rotation         key set rotation and retire per stream
ide_tracker          per-tag read records, cancels
ide_gf128_mul        GF(2^128) multiplier, two stages
ide_ghash            two interleaved accumulators, tag and MAC compare
ide_hold_buffer      64 slots of 16 beats in four banks, slot state, completion rotator
ide_release          per-stream completion queues, posted-write queue, burst selection
ide_egress           AXI4 AW, W and B, lane alignment, one burst per TLP or read
ide_apb_regs         APB slave, core registers, table access, interrupts, error log
ide_cdc_handshake    request and acknowledge handshake between ``pclk`` and ``clk``
==================== ================================================================

SRAMs, clock gates, the test clock mux and synchronizers are instantiated only
through wrappers (``ide_sram_256x128``, ``ide_sram_64x256``,
``ide_regfile_128x64``, ``ide_clock_gate``, ``ide_clock_mux``, ``ide_sync``,
``ide_reset_sync``).

3.2 Lookup pipeline
-------------------

The lookup takes six cycles from header accept to the descriptor beat when
the AES engine is ready. The stages are the header register, the tracker read
(completions read their record by tag), the window read of all four banks,
the range compare on the macro outputs, the way select with the owner and
permission check, and the descriptor register. The key slot in the descriptor
comes from the stream state, so every TLP of an enabled stream is
authenticated whatever its window result. Payload beats follow the header
through a delay line of the same depth to the AES engine, and one stage more
to GHASH, which needs the subkeys registered after the key table read.

3.3 Stream state
----------------

Each stream holds about 180 bits in flops: enable and failed flags, key slot,
current key set, rotation state and the per-class switch bits, requester ID,
context, and the 64-bit invocation counters of posted writes and of
completions. The completion queue's head, tail and count are held with the
release logic. Each field has one writer, so no update is lost to another
writer's stale copy.

========================== =============================== ==================
Field                      Writer                          When
========================== =============================== ==================
invocation counters        header stage                    authenticated header
failed flag (set)          MAC check                       MAC or key-set failure
enable, key slot, context  register write                  start or stop
rotation state             rotation unit                   request, retire, drain end
queue head, tail, count    read record (append), release   record, release or drop
========================== =============================== ==================

The header stage reads a stream's counters at the header register and writes
them back three cycles later. A header of the same stream within those three
cycles takes the value in flight through a bypass. Release reads the failed
flag again, so a TLP verified before its stream failed is still dropped if the
failure comes first.

3.4 GHASH
---------

GHASH multiplies in GF(2^128) with the field polynomial
x^128 + x^7 + x^2 + x + 1, bit-parallel, in two pipeline stages. The product
is built as two levels of Karatsuba over nine 32-bit schoolbook products and
is then reduced. The reduction follows the reduction-matrix architecture of
"On Low Complexity Bit Parallel Polynomial Basis Multipliers" (Reyhani-Masoleh
and Hasan), in its sections on the new architecture based on the reduction
matrix and on the pentanomial special case. The subquadratic split follows
the approach summarized in "Efficient Bit-parallel Multiplication with
Subquadratic Space Complexity in Binary Extension Field". The Karatsuba split
keeps each operand bit's fan-out near 32 instead of 128.

Block ``i`` of a TLP goes to accumulator ``i mod 2``, so each accumulator
loop has two cycles, the depth of the multiplier. Both accumulators multiply
by H squared, except that the last block of the TLP is multiplied by H. The
hash is the XOR of the two accumulators. With ``n`` blocks this gives
X1 H^n + ... + Xn H, which is GHASH. A TLP has as many blocks as ingress beats
(header, ciphertext, and the length block in the trailer's slot), so the
multiplier takes one block in every cycle. The subkeys travel with each block,
so two TLPs can follow with no bubble.

3.5 Hold slot state
-------------------

Each hold slot keeps its stream, destination, length, tag, remaining DWs and
completions in flight in flops, with the flags that decide its release. A
failure of the slot's stream or a start sets its failed flag, and the release
then drops the slot and reports it once with cause 7 unless its dropped flag
is set. A failed verdict, an overrun or a revocation sets the dropped flag.
A start also sets the slot's started flag, and a cancel marks the slot
dropped only while that flag is clear, so a read still open at a start is
reported at its release even when a cancel follows. A revocation drops the
slot without a report, started or not. Every flag clears when the slot is
freed.

4. Memories
===========

The table lists the eleven SRAM instances.

================== =================== ================ ============================== =============================
Instances          Macro               Size (um)        Use                            Enable
================== =================== ================ ============================== =============================
u_win_bank0..3     fakeram_256x128     16.72 x 84.0     window ways, 256 sets          all four on a lookup or sweep,
                                                                                       the addressed way on a table
                                                                                       access
u_hold_bank0..3    fakeram_256x128     16.72 x 84.0     hold buffer, beat i of slot s  only the bank written or read
                                                        in bank (s + i) mod 4
u_key_set0, 1      fakeram7_64x256     33.25 x 46.8     H and H squared for 64 key     only the set read
                                                        slots
u_tracker          fakeregfile_128x64  8.36 x 33.6      one read record per tag        write on record, read on
                                                                                       completion
================== =================== ================ ============================== =============================

A tracker record holds the stream, the reserved slot, the host address's
low bits and the length. The destination address lives in the slot's state.
The hold banks have no write mask, so completions are written aligned to the
host address's 16-byte lanes through a rotator with a carry register. Because
the controller splits completions at 64-byte boundaries of the host address,
two completions never share a beat. Posted writes are written packed and
aligned to their address in the egress. A write to a hold bank has priority
over a read of the same bank, which then waits one cycle.

From release 1.1 each macro is clocked through a leaf clock gate of its own
(``u_clock_gate``, an ``ide_clock_gate``) inside its wrapper. The gate is
enabled exactly when its bank is read or written, and the tracker's when
either of its ports is. The gate sits behind the root gate of the branch
whose clock the wrapper receives. The tracker unit runs on the ungated
``clk``, so its macro gate is the only gate in front of that macro. The table
gives the clock and the gate enable of each wrapper.

================== ============== ==================== ===================================
Instances          Wrapper clock  Root gate            Gate enable
================== ============== ==================== ===================================
u_win_bank0..3     ``lookup_clk`` u_lookup_root_gate   ``bank_enable[i]``: sweep, lookup
                                                       read, or table access to way i
u_key_set0, 1      ``lookup_clk`` u_lookup_root_gate   ``enable[i]``: pipeline read or
                                                       table access of set i
u_hold_bank0..3    ``hold_clk``   u_hold_root_gate     ``bank_enable[i]``: write or granted
                                                       read of bank i
u_tracker          ``clk``        none                 ``write | read``
================== ============== ==================== ===================================

A macro's read data is defined in the cycle after a read. In release 1.0
every edge of the wrapper's clock reached the macro, and the simulation
models drive the read data unknown after an edge at which the macro is
deselected. With the gate a deselected macro sees no edge, so its output
holds the result of its last enabled edge. That is the word last read, or
after a write to a single-port bank the old word at the written address. An
edge with only the tracker's write port selected still leaves its read data
unknown, as in release 1.0.

No port or unit sees this change, because every unit uses a macro's read
data only in the cycle after a read of that macro, under a registered flag
of that read. The table gives the use and the flag in each unit.

=============== ================================ =========================================
Unit            Read data used by                Qualified by
=============== ================================ =========================================
ide_window      way hit and owner check          ``check_read``, which is ``lookup_read``
                                                 registered at the bank edge
ide_window      table read data                  ``table_done`` registered from a read
                                                 issue, with the register block's
                                                 ``table_read``
ide_key_table   GHASH subkey register and        ``block_first`` (``sent_header_3``), which
                multiplier operand               is ``key_read`` registered
ide_key_table   table read data                  ``table_done`` registered from
                                                 ``table_issue``, with ``table_read``
ide_hold_buffer egress read-ahead buffer         ``read_data_valid``, which is
                                                 ``read_grant`` registered
ide_tracker     stream check                     a well-formed completion header in stage
                                                 3 (``completion_3``, not ``malformed_3``),
                                                 which is ``tracker_lookup`` registered
ide_tracker     completion count, length, rule   ``counted_3``, the same header with a tag
                check, page and lane offset      hit and a matching stream
=============== ================================ =========================================

Two units register the read data with every header and apply the flag where
the registered value is used. The window registers the owner bits of all
four ways for every header, and the verdict reads them only for a TLP that
was read and hit (``result_read`` and ``result_match``). Lookup stage 3
registers the tracker record for every header. The window uses the record's
page only under ``check_read`` (``window_read`` registered), and the hold
buffer uses its lane offset only under ``context_write``. For a completion
both require ``counted_3``.

The macros have a single timing view, so they are timed with a 10% derate.
Figures that rest on them are estimates.

5. Sizes and margins
====================

5.1 Slot budget
---------------

A posted write's slot lives from its header until its data has moved to the
egress, which is no later than the last W beat of its burst.
For a one-beat write accepted at cycle 0 the steps are as follows: the
descriptor at cycle 6, the trailer at cycle 2, the counter block back from the
AES engine by cycle 38, the last plaintext beat written by cycle 39, the
verdict by cycle 41, and the burst after at most one 16-beat burst already
under way, with the last W beat by cycle 61 when the fabric is ready. The
interface states 72 cycles, which leaves 11 cycles of margin. One-beat writes,
the shortest TLPs, arrive at one header every three cycles, so
61 / 3 = 21 slots are in use and 24 are kept for posted writes. Reads may
reserve at most 40 of the 64 slots.

5.2 AES latency
---------------

The AES engine returns each beat within 32 cycles of the beat it answers.
The slice never stalls the return path, because every TLP sent to the engine
has its slot assigned at the header, and a TLP without a slot (an unexpected
completion) has its plaintext discarded. Counter blocks and hashes meet in
GHASH's queues of 16 TLPs. At most 38 cycles pass between a header and its
counter block, and TLPs arrive at most one every three cycles, so at most 13
TLPs wait.

5.3 Reset lengths
-----------------

Each reset is asserted asynchronously at its port, synchronized by two flops
and distributed through a registered fan-out tree of at most three stages.
The other domain sees it through a two-flop synchronizer. ``rst_n`` must
therefore stay low for two ``clk`` cycles of synchronizer and three of tree
plus one in which every flop is reset, and for three ``pclk`` cycles so that
the APB half of the handshake sees it. The interface gives 40 ns and 8
``clk`` cycles. ``presetn`` must stay low for the APB side's synchronizer
and tree (five ``pclk`` edges at most, counted from the first edge after
assertion, which is 40 ns at 10 ns per cycle with the assertion itself
asynchronous) and for two ``clk`` cycles on the core side. The interface
gives 40 ns.

5.4 Cell count
--------------

The requirements set no cell count. The first estimate of about 50,000
cells was replaced by the first synthesis at full size (run r01): the
planned size is about 92,000 cells at ``STREAMS`` = 32, the smallest stream
count accepted. Most of the cells hold state. Every ASAP7 flop gives only
QN, so a register bit costs the flop and an inverter, and the hold buffer's
104 bits a slot alone come to 6,656 flops. Clock gates in place of enable
multiplexers remove a third cell from most register bits (run r03). The sign-off
configuration's ceiling of 100,000 synthesized cells holds (91,856 at the
frozen RTL, run r09). Neither function nor margins were cut to reach a
count.

6. Clocks, resets and modes
===========================

6.1 Clock structure
-------------------

``clk`` enters on the south edge and feeds three levels of clock gates. Root
gates near the clock entry stop the GHASH, lookup, stream table, hold and
egress branches when they have no work. Their enables are registered one
cycle early, because a gate near the root sees its enable with far less
slack than a leaf gate, so each wake term must be high in the cycle before
any flop of its branch changes. The terms are events, not occupancy: each
unit reports when one of its flops changes at the coming edge, and the root
also wakes a cycle ahead of every arrival from outside the branch. The table
gives the wake events of each root.

======== ==============================================================
Root     Wakes on
======== ==============================================================
lookup   its own units' activity, an accepted beat, an AES return, a read
         record, a GHASH result, an APB access, a drop at release, a write
         response error
table    an APB access, a header in lookup stage 1, a MAC failure a cycle
         ahead, a start, a draining rotation
GHASH    a beat in lookup stage 2, an AES return, its own activity
hold     its own activity, a posted header, a read record, a completion at
         lookup stage 3, an AES return, a verdict, a revocation, a start or
         failure, release activity, an egress read
egress   release and egress activity, a read record, a verdict, a hold slot
         event, a revocation, an APB access, a failure, a write response
======== ==============================================================

Activity assertions in the RTL fail when a branch is stopped with work. The
AES return and the fabric's write response are captured on the ungated
clock, so that their valid can wake the branch that uses them. Branch and
leaf gates cover each stream's register group, each slot's state and the
accumulators. Only these capture registers, those of the read record port
and the core half of the APB handshake, the wake logic, the synchronizers
and the APB slave run ungated. Every gate in front of flops that have a
reset has its enable forced on while its domain is in reset, so the
synchronous reset reaches them. The macro gates have no such term (section
6.4).

The eleven macro gates form part of the leaf level (section 4). The window,
key table and hold macros take theirs below the lookup and hold root gates,
and the tracker's sits on the ungated ``clk``. A gate's latch is transparent
while its input clock is low, which includes the whole time that the root
gate of its branch is stopped. A select made in the first cycle after an idle
stretch therefore still opens the macro gate at the root gate's first edge.
The gate's enable is the same select that the macro takes (``ce_in``, or
``wen_in | ren_in`` for the register file), so the gate passes exactly
the edges at which the release 1.0 macro wrote or read. The edges that it
removes are those at which the macro was deselected. The select path ends at
the gate's enable pin as well as at the macro, and its setup is checked at
both. The gate also adds its own delay in front of the macro clock pin. The
tree must take that delay out above the gate, because the read path from a
window bank is the worst setup path of run r10, and a later macro clock also
takes hold margin from the macro inputs. The select then has that much less
time to reach the gate than to reach the macro.

``pclk`` clocks the APB slave and its half of the handshake. In the ``scan``
mode a clock mux behind a wrapper clocks the APB domain from ``clk``, so
every scan flop shifts on the core tree and no chain crosses a clock.

6.2 Modes
---------

The table gives the two modes.

======= ======= ======= ======== =====================================
Mode    Clock   Port    Period   Settings
======= ======= ======= ======== =====================================
func    clk     clk     0.943 ns ``test_mode`` = 0, ``scan_en`` = 0
func    pclk    pclk    10 ns    asynchronous to ``clk``
scan    clk     clk     10 ns    ``test_mode`` = 1, ``scan_en`` = 1
======= ======= ======= ======== =====================================

At the 1.2 GHz grade the ``func`` mode clocks ``clk`` at 0.833 ns, and the
other rows stand.

6.3 Crossings
-------------

Register accesses cross from ``pclk`` to ``clk`` and back through a
four-phase request and acknowledge handshake. The request and its payload
are held stable while the request toggles through a two-flop synchronizer,
and the response is returned the same way. ``STATUS.READY`` and the
interrupt level cross through two-flop synchronizers. A reset of either
domain resets both halves of the handshake through a synchronized copy.

The READY synchronizer in the register block takes the synchronized copy of
the core reset on the ``pclk`` side as its asynchronous reset. It therefore
holds 0 from the assertion of ``rst_n``, whether or not ``pclk`` runs, and
passes READY again only at ``pclk`` edges after the copy is released, so a
value from before the reset is never seen. Core registers are reached only
while this copy is released and the synchronized READY is 1. An APB reset
leaves the READY synchronizer alone, so it is valid in the first cycle after
one. The interrupt synchronizer takes the APB reset.

6.4 Macro gates in reset
------------------------

The macro gates have no reset, and their enables carry no reset term. A gate
holds no state but its latch, which follows the select at every low phase of
its input clock, so it needs no reset to start or to recover. A core reset,
alone or in mid-traffic, reaches the macro gates only through the selects.
At the first edge at which a unit's flops see the reset, a select that the
unit formed before can still clock its macro, as in release 1.0. From the
next edge on the reset holds the selects low. The tracker's are cleared with
its own ``captured`` and the ingress's ``beat_valid``, the key table's with
the lookup's ``valid_2`` and its own ``table_pending``, and the hold banks'
with ``write_q`` and the egress's ``read_active``. These gates stay closed
through the reset and until the first access after it, which opens its gate
at its own edge.

The window banks are the exception. The reset sets ``sweeping`` at its
first edge, so from the second edge on their four gates open at every edge of
the reset, at which the sweep writes zeros to set 0, and at the 256 edges of
the clearing sweep after it. The lookup root
gate is forced on during the reset and woken by the sweep, so these edges
reach the window gates.

6.5 Port handshakes in reset
----------------------------

The core reset is asserted at the synchronizer's output as soon as ``rst_n``
falls, but it reaches a unit's flops only through the registered tree, one
to three ``clk`` edges later. The top level therefore masks the six
handshake outputs of the core's ports with the synchronizer's output, and
``fab_bready`` also with the core's ready level during the clearing. Every
unit takes the same mask into its own side of the handshake, so that a unit
takes only what its port accepted. The table gives where each mask acts.

=================== ========= ==============================================
Port handshake      Unit      Accept in the unit
=================== ========= ==============================================
``pcie_tready``     ingress   ``pcie_tvalid``, its ready register and the
                              mask
``pcie_rreq_ready`` tracker   ``pcie_rreq_valid``, its ready register and
                              the mask
``fab_bready``      egress    ``fab_bvalid``, its ready register, the mask
                              and ``core_ready``
``aes_tx_valid``    AES port  its valid register and ``aes_tx_ready`` with
                              the mask
``fab_awvalid``     egress    its valid register and ``fab_awready`` with
                              the mask
``fab_wvalid``      egress    its valid register and ``fab_wready`` with the
                              mask
=================== ========= ==============================================

Releases 1.0 and 1.1 let each unit accept on its own handshake alone, so in
the cycles between ``rst_n`` falling and the reset reaching the unit a beat,
read record or response that the port never accepted could enter, and an
output beat that the port never showed counted as sent. The reset then
cleared it, but a macro access could start at the first edge. Release 1.2
added the masks to the units as an ECO on the routed 1.1 layout, and release
1.3 has them in the RTL (IDE slice releases, section 2).

The masks of ``aes_tx_ready`` and ``fab_awready`` change nothing that a port
or a macro shows, because a descriptor or address that the unit counts as
sent in the reset is cleared with the unit before it reaches either (design
review, finding H7). They are kept, so that each unit's accept equals the
handshake that its port shows, as for the other four, and the setup target
of release 1.3 is met with them in place (run r13).

7. Power
========

Idle means the link is up with no sessions active. The root gates then stop
every branch but the capture registers, the wake logic and the APB slave, and
no SRAM is enabled. Full load is the testbench's sustained workload with
every stream active, and quarter load is one stream at a quarter of line
rate.

The macro Liberty models charge a fixed energy at every edge of the clock pin
and nothing for a read or write (IDE slice integration notes, section 7). In
release 1.0 a macro therefore drew its clock power at every edge of its
wrapper's clock, selected or not. Release 1.1 gates each macro clock with its
select (section 4), so a macro draws that power only at the edges at which it
is read or written. The table gives the power targets, those of release 1.1
with the idle macro target of release 1.2, beside the release 1.0 figures of
run r10. Sign-off measures the workload power, and the power check (IDE slice
own checks, section 3.7) measures the rest.

================================= ================ =============== ===========
Target                            Limit            Release 1.0,    Measured
                                                   run r10         by
================================= ================ =============== ===========
Power on the workload             at most 80 mW    100.7 mW        sign-off
Macro Liberty power, idle         leakage of the   7.12 mW         power check
                                  views alone
Macro Liberty power, quarter load at most 6 mW     33.9 mW         power check
Idle standard-cell power          at most 12% of   10.42%          power check
                                  full load
Quarter-load standard-cell power  at most 40% of   37.60%          power check
                                  full load
================================= ================ =============== ===========

In idle the macros must draw no internal or switching power, so that their
Liberty power equals the sum of the ``cell_leakage_power`` of their views
(128.9 uW for each macro, 1.418 mW for the eleven). Release 1.1 limited it to
0.5 mW instead. That limit was withdrawn in release 1.2 because it lies below
the views' leakage, which no clock or enable can lower. The kit has no power
switch cell and the macros have no sleep pin. It also lies below the 1.1 mW
that the eleven macros draw at the deselected figure of 0.1 mW each, which
the power check uses for its figure by enables (IDE slice integration notes,
section 7).

Between blocks at partial load the GHASH multiplier's input would change
twice for each block, once with the input register and once with the
accumulator a cycle later. A copy of the accumulator, clocked with the input
register, feeds the multiplier instead, so its first stage switches once a
block.

8. Test
=======

Every flop except the reset and signal synchronizers is a scan flop. Sixteen
chains are stitched by placement, balanced within 10%, and no chain ends on a
synchronizer's first stage. Within a chain the flops of one clock net follow
each other, because a shift hop between flops under different clock gates
sees their skew and would need hold buffers. The clock gates in front of flops pass the clock
while ``scan_en`` is high. The macro gates do not, because their test input
is tied low. In shift a macro therefore sees an edge only where the select
decoded from the shifting flops is high. In release 1.0 it saw every shift
edge with that select at ``ce_in``, so it is written at the same edges in
both releases. The SRAMs are not scanned.

9. Floorplan and power grid
===========================

The floorplan, macro placement, pin placement and power grid are derived in
the floorplan document (IDE slice floorplan). The outline is a 3:2 rectangle
whose core area is the macro area plus the standard-cell area at first
placement divided by 0.47. Signals route on M1 to M7, and M8 and M9 carry a
dense power mesh fed from a bump array at a 48 um pitch.
