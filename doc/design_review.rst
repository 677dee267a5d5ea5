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
       failed flag is set-dominant and checked again at release.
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
