====================
Design review record
====================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. The table keeps each fault that was shown with a failing case,
its severity, the fix in the plan or the reason for none, and the testbench
run (``+test=NAME``) or flow run that covers it. R and M rows come from the
first review, S rows from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A header reads stream 5's entry, a read record of stream 5 lands a
       cycle later, and the header's write-back restores the old count. A MAC
       failure set in one cycle is overwritten by a header that read the
       entry a cycle before, and later TLPs pass.
     - serious
     - One writer per field. The outstanding count is the queue length. The
       failed flag is cleared only by a start and checked again at release.
     - pipeline model; ``errors`` (MAC failure then back-to-back TLPs),
       ``ordering`` (record and retirement in one cycle)
   * - R2
     - A stream moves to key set 1 while completions drain, its next posted
       write is hashed with set 0, fails, and the stream fails.
     - serious
     - Each TLP uses the key set that its header names, carried in the
       descriptor. Rotation retires the old set only after a retire command
       and the drain.
     - message model; ``rotation``
   * - R3
     - Stream, slot, sequence, destination and length need 71 bits at 96
       streams, and a 5-bit sequence aliases requests 0 and 32.
     - serious
     - Order is a per-stream queue of reserved slots. The destination lives
       in the slot state.
     - ``ordering`` (40 reads of one stream completing in reverse order)
   * - R4
     - A 256-byte read at 0x1004 returns 60, 64, 64, 64 and 4 bytes. Packed,
       the second completion overwrites the first. Aligned, it needs 17 beats.
     - serious
     - Reads span at most 16 aligned beats and keep their page offset at the
       destination. Completions are written aligned through a rotator.
     - ``ordering`` (unaligned reads split at 64 bytes), ``errors`` (a record
       spanning 17 beats), ``workload`` (unaligned posted writes)
   * - R5
     - With 56 reads reserved and one-beat posted writes every three cycles,
       14 slots are needed and eight exist, so throughput falls to 59%.
     - serious
     - Reads reserve at most 40 slots (S6), leaving 24 for posted writes.
     - ``posted_priority``, throughput_pct at 100
   * - R6
     - The unit estimates gave 67,500 cells at 64 streams and 58,500 at 32.
     - serious
     - Two-level Karatsuba multiplier. ``STREAMS`` is set from the first
       synthesis.
     - first synthesis, cells by unit (runs table)
   * - R7
     - In a 145 um core two banks cannot stack, and the banks with their tap
       rows needed 294 um of width.
     - serious
     - The outline comes from a drawn packing. Banks go in MY and R0 pairs
       around a shared pin channel, and short row segments are blocked.
     - floorplan run with the project's floorplan check
   * - R8
     - At 1.25 times full load the macros give 1.66 W/mm2, and one feed point
       per bump gives about 5% drop.
     - serious
     - The bump array is centred. Each pad feeds every M9 strap under it, and
       each 4 mW bank sits next to a bump of each rail.
     - static drop on the first placed floorplan; sign-off ir check
   * - R9
     - From idle, a read record or window write reaches a stopped branch and
       is lost. The sweep after reset runs with the gates off.
     - serious
     - The root gates wake on the read record, the synchronized APB request,
       pending returns, the sweep and rotation. The record port and the
       handshake have ungated capture registers.
     - ``idle`` (a window write and a read record from idle),
       ``reset_core`` (traffic right after the sweep)
   * - R10
     - With 5 of 16 W beats sent the core resets, and the next burst
       completes the old one at another owner's address.
     - serious
     - ``rst_n`` is shared with the core-domain neighbours. ``presetn``
       resets the APB domain alone. Core accesses during a core reset end
       with ``apb_pslverr``.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - M1
     - The subkey square was usable only a cycle after the first block
       reached GHASH.
     - minor
     - GHASH takes the payload one stage deeper than the AES path.
     - ``workload`` (back-to-back three-beat TLPs)
   * - M2
     - Hold-bank conflicts leave the egress little slack with 256-byte
       writes.
     - minor
     - The workload run counts egress stalls. A read-ahead register is added
       if they exceed the slack.
     - ``workload`` stall count
   * - M3
     - A completion burst could cross a 4 KB boundary at the destination.
     - minor
     - The destination keeps the host's page offset. A record that breaks
       the rule is invalid.
     - ``errors`` (a record crossing 4 KB at the destination)
   * - M4
     - The requirements' macro power is added on top of each macro's Liberty
       power, which overstates the drop.
     - minor
     - Kept, as the conservative side.
     - sign-off ir check
   * - S1
     - A stream with only posted writes has an empty completion queue, so a
       rotation retires set 0 at once while set 0 writes are still on the
       link. The next one fails and the stream fails.
     - serious
     - Software retires the old set with a retire command once the sender
       has switched. The old set is retired after that command and the
       drain.
     - message model; ``rotation``
   * - S2
     - The invocation counters had no start value and only advanced, so the
       first write under a new key or a new session failed its MAC.
     - serious
     - Counters start at 1 when a stream starts, and each class restarts at
       1 with its first TLP under the new key set. A failed stream is started
       again with fresh keys.
     - ``rotation``, ``errors``
   * - S3
     - A flipped upper address bit makes a posted write miss every window.
       Without a key slot it is dropped unauthenticated while the counter has
       advanced, so the write is deleted and the stream stays trusted.
     - serious
     - The key slot comes from the stream state and every TLP of an enabled
       stream is authenticated. Window, owner and tag errors drop a TLP alone
       only after its MAC passes. A TLP dropped before authentication does
       not advance the counter.
     - ``errors`` (tampered address, unrecorded tag)
   * - S4
     - A completion held behind an earlier read is written after its window
       was revoked and given to another context.
     - serious
     - Each slot records its matched window. A window write drops matching
       unreleased slots and completes only after matching bursts already
       released have their responses.
     - ``cancel_revoke``
   * - S5
     - A read answered by an error completion or a timeout never completes,
       blocks its stream's queue and, during a rotation, every read record.
     - serious
     - A per-tag cancel input retires the read as dropped after its accepted
       completions have drained.
     - ``cancel_revoke``
   * - S6
     - With 48 reads reserved, a posted write that waits behind a 16-beat
       burst lives 57 cycles, so 19 slots are needed and 16 exist.
     - serious
     - Posted writes take priority at each burst boundary, and reads reserve
       at most 40 slots.
     - ``posted_priority``
   * - S7
     - With 63 hold slots held by posted writes, the last free slot can sit
       in the posted writes' held slot. A read record was then accepted by
       the slot count but allocated the empty read candidate, so it took a
       slot in use and later reads of its stream overtook earlier ones.
       Found by the testbench, not by the review.
     - serious
     - A read record takes the posted writes' held slot when its own is
       empty, as a posted write already took the read's.
     - ``posted_fill``

2. Status
=========

The runs named above are the testbench's. All twelve pass on the frozen RTL
in the sign-off command's bench check of run r09, so every finding in the
table is covered by a passing run or by the check named in its row.

3. Closure findings
===================

A reading of the signed-off state (commit ``4156834``, layout r09) against
the hand-off gave nine findings. The table keeps each with its failing
case, severity, fix or the reason for none, and the run or test that covers
it. The RTL stayed frozen for all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The die was 280.638 x 187.920 um (1.493:1). The core had been set to
       3:2, but the top receives the die.
     - moderate
     - The die height stays on the macro grid (core 183.60 um) and the die
       width is 1.5 times the die height on the site grid: 281.880 x 187.920
       um, core 277.560 x 183.600 um, 46.7% planned utilization. The next
       core height on the macro grid down (181.44 um) would give 47.9%,
       further from 47%. The floorplan check holds the die width to 1.5
       times its height within one site, and the bump feed points were
       regenerated.
     - floorplan check ``outline.aspect`` (seen failing at a ratio of
       1.499); r10
   * - C2
     - The sign-off result rested on one layout, r09, built before later
       flow commits.
     - moderate
     - The whole flow and sign-off were run from a clean checkout with an
       empty build folder, and the figures were recorded.
     - r10
   * - C3
     - The power check gave 22.69 mW of standard-cell power at full load and
       sign-off 100.8 mW in all, with 42 mW of specified macro power, and
       the difference was not explained.
     - minor
     - The power check now splits each workload into clock network,
       sequential and combinational cells, the macros' Liberty power and the
       specified macro power, counts every standard cell with the clock tree,
       and fails on a cell without a Liberty model. The missing part was the
       macros' Liberty power (36.4 mW in r09), which sign-off adds to the
       specified figure. The totals agree within 0.05% on r09.
     - power check; integration notes, power by workload; r10
   * - C4
     - Mutant survivors of r09 had named stimuli but no test: 1, 29, 91, 99
       and 101, with 94 possibly redundant and 18 and 20 needing timing or
       scan.
     - minor
     - ``errors`` adds a start while 63 verified posted writes fill every
       hold slot (29). Every hold-slot walk read in ``posted_priority`` takes
       a completion that does not complete it after the next record (101).
       Survivors 1, 91 and 99 were reasoned equivalent at the ports (99 for
       resets of at least the specified minimum), not proved, so no test was
       built for them. A proof in ``tb/proofs`` shows that a cancel error
       always finds the tracker busy, so 94's term is not needed. 18 would
       show in a scan-shift simulation of the mutated netlist or in its
       static timing, and 20 only in a timed scan-mode simulation. Neither
       was run.
     - ``errors``, ``posted_priority``; mutant check (27 of 30 and 17 of 20
       in the testbench's function checks; r10)
   * - C5
     - A start in the cycle of a passing verdict of a TLP accepted before
       the failure (model case F4) had no bench run.
     - minor
     - ``errors`` sweeps the start over 18 cycles across that verdict, from
       6 cycles before to 11 after, by the APB write's offset, with the AES
       latency set by the test. The sweep checks the outcome but does not
       catch any one of the start's drop mechanisms removed alone, since the
       failure itself marks the TLP's hold slot.
     - ``errors``
   * - C6
     - The design logs one cause-7 entry for each verified TLP or read that a
       start drops, but the bench accepted either outcome, and the check was
       a directed test outside the bench.
     - minor
     - The interface specification states the rule (sections on stream
       control and on where requests meet), and the scoreboard counts the
       entries exactly. A read that is still open at the start is logged at
       its release by the specification, but the scoreboard expects no
       entry for it. No run reaches that case, so the gap is listed in the
       testbench plan.
     - ``errors`` (start with every hold slot held, start across a
       verdict), ``rotation``
   * - C7
     - The run table gave "see r06" for the global routing overflow of later
       runs.
     - minor
     - The table gives the overflow and the sign-off DRC count of every
       routed run. The logs of r06 to r08 were gone, so each was rebuilt from
       its commit and matched its record's cell count and slacks exactly
       before the figure was read.
     - run table
   * - C8
     - The README gave a planned size of 50,000 cells, an estimate that the
       specification does not set.
     - minor
     - The design specification gives the planned size as corrected by the
       first synthesis, about 92,000 cells at ``STREAMS`` = 32, with its
       reason. Function and margins are unchanged.
     - r01, design specification (sizes and margins)
   * - C9
     - Sign-off read a clock latency of 0.38 ns at SS, 40% of the period,
       which the top must balance, with no breakdown.
     - moderate
     - The floorplan document's clock section splits the latency at SS and
       FF into port entry, test clock mux, root gate, lower gates, buffers
       and wire. No stage was found that the structure does not need, so
       the tree is unchanged; a trial with fuller leaf clusters raised the
       latency and was not kept.
     - routed timing reports (r09, r10)

4. Release 1.1 macro clock gates
================================

Release 1.1 puts a leaf clock gate in front of each of the eleven macros,
enabled by the macro's select with its test input tied low (commits
``576c530`` and ``bb75dd9``). The change was reviewed by working the cases
below cycle by cycle through the specification, the SRAM wrappers, the units
that use them and the gate cell's model. The table keeps each case with its
severity, the fix or the reason for none, and the run that covers it. G rows
are faults, K rows are checked cases that were found sound. Unless a row
says otherwise, no port and no register that the design uses differs from
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - No.
     - Failing or checked case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The placement's scan swap step connects the test pin of every clock
       gate that is not on ``scan_en`` to ``scan_en``. In r10 it moved the
       1,282 gates that synthesis had tied low (``Gates on scan_en 1282`` in
       its report). The step makes no exception for the macro gates, whose
       test input the RTL ties low, so in the layout every macro would see
       every shift edge, against the test section of the specification and
       the wrapper comments. The equivalence proof
       holds ``scan_en`` low and does not see it.
     - minor
     - The swap step now leaves a gate whose output reaches only macro
       pins, found by query, with its test pin low as the RTL ties it, and
       its report counts such gates. Writes in shift are the same either
       way, because a macro is written only where its select and write are
       high.
     - scan swap report of r11 (``Gates on scan_en 1282``,
       ``Macro gates 11``). The macro gate check with the gate's test input
       held high failed its three hold cases.
   * - G2
     - The gate adds about 47 ps (ICGx5) to 77 ps (ICGx2) at SS in front of
       a macro clock pin of 25 fF alone, from the LVT Liberty tables at a
       10 ps input slew, and more at the register file's two pins. Left in
       the tree, it comes off the worst setup path
       of r10 (57.4 ps, ``u_win_bank3`` read data to ``select_hit[3]``) and
       off hold at the macro inputs (7.3 ps at FF, ``u_hold_bank0`` write
       data). Taken out above the gate, it comes off the select path at the
       gate, which had at least 192.3 ps at SS (``u_win_bank0`` ``ce_in``),
       with a setup of 43 to 65 ps at the r10 leaf gates against the
       macro's 50 ps. The specification named only the select side.
     - moderate
     - The clock section of the specification now says that the tree must
       take the delay out above the gate. The tree is unchanged. In r10 it
       already balanced registers behind two gates on average (mean
       419.4 ps at SS) with macros behind none or one (400.6 to 421.7 ps).
     - static timing of the r10 routed netlist at SS and FF, and the
       routed timing reports of r11, which give each macro's clock arrival
       against the register mean and the worst paths of each macro group
       at both corners (run record of r11).
   * - G3
     - The test section said that in shift each macro clock follows the
       select as in release 1.0. In release 1.0 the macro saw every shift
       edge with the select at ``ce_in``.
     - minor
     - Test section corrected. The macro is written at the same shift edges
       in both releases.
     - reading of the release 1.0 wrappers
   * - G4
     - The reset section said that the window gates open at every edge of a
       reset. At the first edge ``sweeping`` still holds its value from
       before the reset, so the gates follow the selects formed before it.
     - minor
     - Reset section corrected to the second edge on.
     - reading of the window RTL
   * - G5
     - Found while the specification was written, by reading the RTL, and
       present since release 1.0. The ingress and the tracker accept on
       their own ready signals, not on the port's ready, which the core
       reset masks. In the one or two cycles between ``rst_n`` asserting
       and the reset reaching them, a beat or read record that the port did
       not accept can enter, and the reset then clears it. With the macro
       gates it can cause one more macro access at the first reset edge.
     - minor
     - Fixed in release 1.2 by an ECO on the routed 1.1 layout: every unit
       behind a masked handshake takes the same mask into its accept
       (section 5). The egress response and the AES, address and data
       channels had the same fault and are fixed with it.
     - the reset window case of the ``reset_core`` run (testbench plan,
       section 4.2), which fails on the 1.1 RTL at the tracker's register
       file and passes on the patched RTL and the ECO's netlists in the
       sign-off of r12
   * - K1
     - A window read at the first lookup edge after the root gate was
       stopped. The root enable is registered from ``clk`` and the stopped
       root holds ``lookup_clk`` low, so the window gate's latch is
       transparent for the whole stop and follows ``bank_enable``. At the
       root's first edge the latch closes on the settled select and the
       macro sees exactly that edge. While stopped the gate output is the
       AND of a low clock and cannot pulse.
     - checked
     - none needed
     - macro gate check (996 reads at a first edge, 10 passed, and 6 of 10
       failed with the enable delayed by a cycle); ``idle``
   * - K2
     - Hold reads of bank 0, 1 and 0 at consecutive edges each open only
       their own gate, and ``read_bank_q`` picks the bank read at the edge
       before, so read data under ``read_data_valid`` is always fresh. A
       lookup opens all four window gates and a table access one, and the
       range check registers a result only after a lookup read. Unread ways
       now hold their last word where release 1.0 gave an unknown, and the
       registers that take them with every header (window owner bits, lookup
       stage 3 record) are not used then.
     - checked
     - none needed
     - macro gate check (33 returns to a bank at the third edge); port
       comparison (K6)
   * - K3
     - A hold bank written and another read in one cycle open both gates,
       and a read of the bank being written is not granted and retried.
       The tracker's two ports share one gate that either opens. A write and
       a read of one tag in one cycle return the old word, which the
       tracker's bypass replaces, and a read in the next cycle returns the
       new word. A write alone leaves the read data unknown, as in release
       1.0, and nothing uses it.
     - checked
     - none needed
     - macro gate check (4,261 split cycles, 3,472 same-cycle and 410
       next-cycle reads); ``ordering``, ``posted_fill``
   * - K4
     - A core reset alone and in mid-traffic. At a unit's first reset edge a
       select formed before can still clock its macro, as in release 1.0.
       From the next edge the selects are low except the window sweep, whose
       edges the forced lookup root passes. The first access after the sweep
       opens its own gate.
     - checked
     - none needed
     - ``reset_core``, ``reset_both``; four-state output check on the RTL
       (12 passed); port comparison (K6)
   * - K5
     - Scan shift and the return to functional mode, as the RTL has it. In
       shift a macro sees an edge only where its decoded select is high and
       is written at the same edges as in release 1.0. Its read data differs
       only after deselected edges, where it holds instead of going unknown,
       and scan capture is not checked by the project. Contents after shift
       are arbitrary in both releases, and the functional reset that must
       follow sweeps the window banks. The layout differs (G1).
     - checked
     - none needed
     - reasoning only. Scan-shift simulation of a release 1.1 netlist not
       run.
   * - K6
     - The twelve testbench tests run in the four-state simulator with the
       release 1.0 and release 1.1 wrappers. All 51 ports of the slice carry
       the same values, unknowns included, in every test. Inside the slice
       only the macro read data and values derived from it differ, in
       cycles where no flag uses them.
     - checked
     - none needed
     - port comparison of the twelve tests; testbench on the RTL, 12 of 12
       pass

Runs for this review were made on commit ``bb75dd9`` and, for timing, on the
routed netlist and parasitics of r10. They are the testbench, the four-state
output check on the RTL, the macro gate check with and without its mutant,
the port comparison, and static timing queries at SS and FF. Synthesis,
layout, equivalence, the scan-shift simulation, the power check and sign-off
of release 1.1 were not run, so no timing or power figure of release 1.1
exists yet.

5. Release 1.2 handshake ECO
============================

Release 1.2 fixes finding G5 by an ECO on the routed 1.1 layout. The RTL
change is a patch that gives the ingress, the tracker and the egress's
response register the top level's reset mask in their accepts, and gives the
AES port and the egress's address and data channels their readies masked as
their valids are (IDE slice design specification, section 6.5). The layout
change adds the same gates to the routed netlist by query. The patch, the ECO
script and the sign-off configuration's frozen table were reviewed by working
the reset cases of every port that the top level masks through them, cycle by
cycle. The table keeps the faults found (H rows) and the cases found sound
(L rows), in the same form as section 4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - No.
     - Failing or checked case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A cancel sampled at one of the first four ``clk`` edges after
       ``rst_n`` rises is dropped without a log entry, because the top level
       masks ``pcie_rreq_cancel`` with the reset tree's front stage, which
       rises at the fourth edge. A cancel of an unrecorded tag at edges 1 to
       4 left ``ERROR_COUNT`` at 0, and at edges 5 to 7 it counted 1. The
       interface said that a cancel is taken in every cycle outside reset.
       Release 1.1 behaves the same.
     - minor
     - Interface corrected: cancels are taken from the sixth edge after
       ``rst_n`` rises at the latest, and are ignored before, when the
       slice holds no record. The RTL is unchanged.
     - a simulation of the patched RTL with a cancel at each of the first
       seven edges, made for the review and not kept in the repository
   * - H2
     - A key table write whose APB transfer ``rst_n`` cuts ends with
       ``apb_pslverr`` but stays written. With the macro write made and
       ``rst_n`` falling 1, 5 or 10 cycles later, the entry read back the
       written word after the reset, because the key table is not cleared.
       The interface said that core accesses in reset have no effect and
       gave the outcome of a cut write only for ``presetn``.
     - minor
     - Interface: a core write cut by ``rst_n`` may or may not take effect,
       even where it ends with ``apb_pslverr``.
     - the same review simulation
   * - H3
     - The fabric section said that ``fab_bready`` is always high outside
       reset. It stays low through the clearing after ``rst_n`` rises (260
       edges in the review's simulation) and rises with the core's ready
       level, as the reset section says.
     - minor
     - Fabric section corrected.
     - the same review simulation
   * - H4
     - The first frozen table's reason said that the ECO only adds gates,
       but the script removes 30 filler cells to seat its nine cells, and
       the table had no goals on the ECO's figures.
     - minor
     - The reason names the filler sites, and goals bound cells added (9),
       removed (0), moved (0) and nets rerouted (24, for the plan's 21 and
       three neighbours). The frozen check counts no filler as a cell.
     - frozen and goals checks of the ECO's sign-off
   * - H5
     - The mask falls asynchronously with ``rst_n`` and now enters unit
       next-state logic and six clock gate enables. A flop or a gate's
       latch whose edge meets the fall can go metastable, and a unit and its
       port can disagree at that one edge, because the mask reaches them
       through different gates.
     - minor
     - None. Every flop and gate that the mask reaches is reset at most
       three edges later, and none writes state that outlives the reset.
       The same holds in 1.1 for the port outputs.
     - reasoning only; no simulation with delays was run
   * - H6
     - The gates lengthen the paths from ``fab_awready`` and
       ``fab_wready`` into the egress's clock gates, from 40.6 and 38.8 ps of
       setup at SS to 16.3 and 18.2 ps in the ECO's own timing, and the
       clock-to-output of the masked data ports rises by up to 35 ps at SS
       in the timing views.
     - minor
     - The three input gates are SLVT, and a buffer takes each mask that
       would run more than 30 um. The ports keep their budgets.
     - routed timing reports and sign-off timing of the ECO (run record of
       r12)
   * - H7
     - The reset window case cannot see the AES and address channels. A
       descriptor or address that the AES port or the egress counts as sent
       in the reset is cleared with its unit before it reaches a macro or a
       port, so a copy of the patched RTL without the mask of
       ``aes_tx_ready`` or ``fab_awready`` passes the whole bench.
     - minor
     - None in the bench, which sees only ports and macros. The two masks
       rest on the equivalence proof against the patched RTL and on reading
       (L2).
     - the patched RTL with either mask removed, run in the bench
   * - H8
     - Two more faults show only in part. Without the ingress's mask the
       lookup branch stays stopped, because its wake terms now take the
       port's accept, and only the RTL's branch activity assertion fails the
       run, which the netlists lack. Without ``core_sync_n`` in the egress's
       response mask a response taken while ``rst_n`` is low is cleared
       before it is logged, and the bench passes. ``fab_wready`` shows only
       with the hold from the first edge.
     - minor
     - None; as H7.
     - the patched RTL with each mask removed, run in the bench
   * - L1
     - ``rst_n`` falling 10, 470 and 930 ps after a ``clk`` edge with
       ``pcie_tvalid`` or ``pcie_rreq_valid`` and the unit's ready register
       high. The 1.1 RTL took a beat and a record at the first two edges
       (G5), and the patched RTL took none.
     - checked
     - none needed
     - the review simulation; the directed case of the testbench
   * - L2
     - The AES, address and data channels with a beat held (valid high,
       ready low) when ``rst_n`` falls, and the ready rising in the window.
       The unit's transfer is the valid register, the ready and the mask,
       the same function as the port's, so the beat is held by the unit and
       never shown by the port.
     - checked
     - none needed
     - reading of the patched RTL; the directed case of the testbench
   * - L3
     - The response channel through the reset and the clearing. The
       egress's ``b_taken`` and ``b_error`` use the same four terms as
       ``fab_bready``, are low through the clearing, and rise at the same
       edge as the port.
     - checked
     - none needed
     - the review simulation
   * - L4
     - The first cycles after ``rst_n`` rises, the end of the clearing, and
       a cancel taken as ``rst_n`` falls. Every ready and valid is low, the
       units stay in reset until the fourth edge, ``pcie_tready`` rises one
       edge after ``core_ready`` with the ingress's accept equal to the
       port's, and a cancel captured at the first or second falling edge is
       cleared at the third, before it is decided.
     - checked
     - none needed
     - the review simulation
   * - L5
     - Ports that are not handshakes. ``aes_rx_*`` has no handshake and no
       mask, which the interface allows. The data buses are masked with the
       same net as their valids. The APB port's ready and flops take the
       same synchronized ``presetn``, so they do not lag each other.
     - checked
     - none needed
     - reading of the patched RTL
   * - L6
     - Scan mode, the wake logic and loops. The patch adds only paths from
       ``rst_n`` to the accepts, and the ECO script leaves every scan input
       on its register, so the chains are unchanged. The wake terms now use
       the port nets, which equal the units' accepts. ``core_ready`` is a
       register, so no loop forms through it, and no assertion changes.
     - checked
     - none needed
     - reading of the patched RTL and the script
   * - L7
     - The script against the patch, on the 1.1 netlist and the ECO's: the
       loads moved, the mask copies and their polarity against
       ``core_sync_n`` for each of the six edits, no 1.1 cell moved or
       removed but fillers, and every new net routed. The script stops on a
       port gate that is not the expected AND, a ready register count other
       than one, an inverted load, loads on more than one net, a missing
       mask copy, branching input buffers, router violations, or a moved
       cell.
     - checked
     - none needed
     - reading of the script, its report and the ECO's DEF; frozen check

The review read the patch, the ECO script and its report, the sign-off
configuration and the units that the patch touches. It did not read the
lookup, hold buffer, release, verdict and window units in full, ran no
sign-off check and no equivalence proof, and simulated the AES and fabric
cases only by reading. Its simulations ran on the patched RTL and on the 1.1
RTL in a harness of their own, which the repository does not keep.

6. Release 1.3 clock tree and hold repair
=========================================

Release 1.3 builds the layout again from the merged RTL. Its tree makes the
eleven macro clock gates leaves of the tree, so that each gate drives its
macro's clock pins directly where it drove a root buffer of its own before,
and its flow repairs hold once, on extracted wires, keeps the buffer next to
each port and aims the tree stage's setup repair at 50 ps. The change to the
tree was reviewed by working the cases below through the clock plan, the
macro views and the routed trial layouts T6 and T8 (run record of r13,
section 3), with timing queries at SS, TT and FF in both modes. The r13
figures were added from the same queries on the r13 layout, and the N4 row
from the reports of r14. The table keeps
the faults found (J rows) and the cases found sound (N rows).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 29 18

   * - No.
     - Failing or checked case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The net from a macro gate to its macro is no tree net, so the slew
       aim of 60 ps at SS does not hold there. The repair sized all eleven
       gates to ICGx5 (SLVT), the largest gate that the flow allows, and
       the tracker's two clock pins (50 fF) still read 87.2 ps at SS and
       60.7 ps at TT in r13, the key sets 65.0 and 50.0 ps, the window banks
       up to 59.2 and 44.2 ps. Release 1.2 read 43.5 ps at SS at the tracker,
       behind two BUFx6f.
     - major
     - None in release 1.3, where it was listed as open. In release 1.4
       the ECO stage gives the key table and tracker gates the ICGx8DC
       SLVT cell on the routed design and keeps it from the repairs. The
       r23 and r24 layouts of release 1.5 read 60.00 ps (``rclk``) and
       60.04 ps (``wclk``) at the tracker at SS, the latter 0.04 ps over the
       aim, so J1 is not met at the tracker. The key sets read 48.6 and 51.3 ps,
       the window banks 55.2 to 58.5 ps and the hold banks 46.1 to
       49.2 ps. The r20 layout read 60.9 and 60.4 ps at the tracker and
       the r18 layout 58.0 and 58.1 ps. TT was not read.
     - timing queries of the review on r13 (not kept); timing session on
       the r18 layout (run record of r18); timing session at SS on the
       r20, r23 and r24 layouts with the 1.2 GHz constraints, from a script
       kept outside the repository
   * - J2
     - One leaf net (a BUFx6f) drives the four window bank gates, which lie
       85 um apart, so the clock pins of banks 0 and 1 read 89.7 ps at SS
       and 76.1 ps at TT in T8 (52.9 ps at TT in r12). The gates' own limit
       holds.
     - minor
     - None. The gates are no register pins, and their outputs meet the
       macros' limit (J1).
     - the same queries
   * - J3
     - The macros stay early against the registers, 7.8 to 28.8 ps at SS in
       r13's midpoints (1.7 to 30.9 ps in r12). Hold into the key sets and
       the tracker at FF fell from 23.6 and 21.7 ps (r12) to 11.2 and 7.0 ps
       (T6). Setup out of the window banks rose from 52.7 to 92.9 ps.
     - minor
     - The tree script's comment now says that the gate, not its macro, is
       balanced. Hold into the macros is held by the sign-off's hold check.
     - routed timing reports, macro groups; sign-off slack check of r13
   * - J4
     - The tree stage's report sets each macro's late arrival against the
       registers' midpoint mean, so a macro reads about 23 ps later than it
       is (window bank 0 at +14.4 ps in T6 against -9.0 ps midpoint to
       midpoint).
     - minor
     - None in the flow of release 1.3. The run record takes the macros'
       offsets from the routed clock report, which compares midpoints.
     - routed clock reports of r13
   * - J5
     - The tree stage still adds hold cells: the setup repair inserts them
       itself where a change would break hold (73 in r13), and global routing
       adds 542 more, against the flow's comment that hold is not repaired
       on the tree.
     - minor
     - The comment and the run record count these cells by stage.
     - cell account of r13 (run record, section 5); hold cell check
   * - J6
     - The ECO stage aims at 3 ps on its own session, and the reroute that
       follows can take some of it. Scan-mode input hold also differs
       between the stage's report and the routed reports (12.2 against
       3.5 ps in T6), because the written constraints of the two modes take
       different reference registers for the port budgets.
     - minor
     - None. The sign-off's hold check on its own extraction judges the
       result.
     - sign-off slack check of r13
   * - J7
     - With the port buffers kept, the hold repair put one or two delay
       cells in front of the kept buffer on eight inputs of T8, so that
       buffer no longer sits next to its port.
     - minor
     - None. A buffer still stands between every port and its logic, which
       is what the electrical check asks.
     - sign-off electrical check of r13
   * - N1
     - The clock gating check at the macro gates' enables. The leaf gate is
       clocked later, so setup at SS rose (window banks 139.8 to 204.5 ps,
       hold banks 105.1 to 223.6 ps) and hold at FF fell (window banks
       184.0 to 154.7 ps). Scan setup is above 9 ns.
     - checked
     - none needed
     - routed timing reports of T6
   * - N2
     - Idle gating. The enables and the tied test inputs are unchanged, so
       the gates still stop the macro clocks in idle. The buffers taken out
       behind the gates did not toggle in idle.
     - checked
     - none needed
     - idle power and SRAM enable checks of r13
   * - N3
     - Scan. The test inputs of the macro gates stay tied low, so in shift
       the macro clocks follow the functional enables. Shift hold at FF is
       4.7 ps (T6).
     - checked
     - none needed
     - scan-shift simulation and scan timing of r13
   * - N4
     - SLVT clock root buffer (r14). The ECO stage swaps the root buffer for
       its SLVT twin on the routed design. Every ``clk`` register and macro
       clock pin lies behind it, so the latency falls by 11.8 ps at SS and
       the macros' offsets from the register mean move by 0.5 to 1.4 ps.
       Skew is 49.1 ps against 49.3 ps, and no net or cell place changes.
     - checked
     - none needed
     - ECO stage and routed clock reports of r14; sign-off slack check of
       r14 (hold +3.5 ps at FF)

The review read the four flow commits, the tree and repair scripts, the SRAM
wrappers, the macro views and the trial reports. It ran no layout, power run
or sign-off check, and it found no timing path in the scan mode into ten of
the eleven macro gates' enables in its own session, whose cause it did not
trace.
