==========================================
IDE slice interface and register reference
==========================================

1. Function
===========

The IDE slice ``ide_slice`` receives encrypted posted writes and read
completions from the PCIe controller, checks every TLP against its stream
state and the address windows, has the AES engine decrypt it, authenticates
it with GHASH, holds the plaintext until the MAC and the window check have
passed, and writes verified data into the fabric as AXI4 write bursts. Read
completions leave in the order of their read requests within each stream.

The slice is parameterized by the stream count ``STREAMS`` (32 to 96, 32 as
built). Everything visible at the ports is defined below. Where two requests
meet on one address or resource the outcome is stated, or it is stated that
the order is free.

2. Ports
========

Outputs are registered. While an output interface's valid signal is low,
its data, address, strobe, first and last signals are 0, and ``apb_prdata``
and ``apb_pslverr`` are 0 outside the cycle in which ``apb_pready`` ends a
transfer. Bytes of ``fab_wdata`` whose strobe is 0 are 0.

2.1 Clocks, resets and test
---------------------------

The table lists the clock, reset and test ports. All are on the south edge.

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
clk            in    1     Core clock, 1.06 GHz, or 1.2 GHz at the faster grade
rst_n          in    1     Core reset, active low, asynchronous assertion
pclk           in    1     APB clock, 100 MHz, asynchronous to ``clk``
presetn        in    1     APB reset, active low, asynchronous assertion
test_mode      in    1     Scan test mode, 0 in operation
scan_en        in    1     Scan shift enable, 0 in operation
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs
============== ===== ===== ===================================================

2.2 PCIe ingress
----------------

The ingress is an AXI4-Stream slave on ``clk`` (west edge). A beat is
transferred when ``pcie_tvalid`` and ``pcie_tready`` are both high.

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
pcie_tdata     in    128   Beat data, byte ``j`` in bits ``[8j+7:8j]``
pcie_tvalid    in    1     Beat valid
pcie_tlast     in    1     Last beat of a TLP (the trailer)
pcie_tready    out   1     Beat accepted
============== ===== ===== ===================================================

2.3 Read records and cancels
----------------------------

The PCIe controller records every read that the accelerator sends to the host
before the read's first completion can arrive, and cancels a read that ends
without data (an error completion or a completion timeout). A record is
transferred when ``pcie_rreq_valid`` and ``pcie_rreq_ready`` are both high.
A cancel has no handshake and is taken in every cycle in which
``pcie_rreq_cancel`` is high, from the sixth ``clk`` edge after ``rst_n``
rises at the latest until ``rst_n`` is next asserted. Cancels in the cycles
between are ignored, because the slice then holds no read record. The
sender's completion invocation counter must count only completions with
data, which are the completions that reach the slice. A read is cancelled
only while none of its completions is waiting to be transferred on the
ingress.

===================== ===== ===== ============================================
Port                  Dir   Width Description
===================== ===== ===== ============================================
pcie_rreq_valid       in    1     Record valid
pcie_rreq_ready       out   1     Record accepted
pcie_rreq_tag         in    7     Tag of the read
pcie_rreq_stream      in    7     Stream of the read
pcie_rreq_haddr       in    64    Host address of the first byte, DW aligned
pcie_rreq_daddr       in    48    Fabric destination address of the first byte
pcie_rreq_dwords      in    7     Length in DW, 1 to 64
pcie_rreq_cancel      in    1     Cancel the read of ``pcie_rreq_cancel_tag``
pcie_rreq_cancel_tag  in    7     Tag to cancel
===================== ===== ===== ============================================

2.4 AES engine
--------------

The slice sends the AES engine one descriptor beat and then the ciphertext
beats of each authenticated TLP. A beat to the engine is transferred when
``aes_tx_valid`` and ``aes_tx_ready`` are both high. The engine returns, for
each TLP and in the same order, one counter beat and then the plaintext beats.
Its return path has no backpressure. Each returned beat comes at most 32
``clk`` cycles after the transmitted beat that it answers (the counter beat
answers the descriptor beat, plaintext beat ``i`` answers ciphertext beat
``i``). Both interfaces are on the north edge.

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
aes_tx_data    out   128   Descriptor or ciphertext beat
aes_tx_valid   out   1     Beat valid
aes_tx_first   out   1     Descriptor beat
aes_tx_last    out   1     Last ciphertext beat of the TLP
aes_tx_ready   in    1     Beat accepted
aes_rx_data    in    128   Counter or plaintext beat
aes_rx_valid   in    1     Beat valid
aes_rx_last    in    1     Last plaintext beat of the TLP
============== ===== ===== ===================================================

2.5 Fabric write port
---------------------

The fabric port is an AXI4 write master on ``clk`` (east edge) with a 128-bit
data bus. The optional AXI4 signals are left out, so every burst has the
default size of 16 bytes, the INCR type and ID 0. ``fab_bready`` is high
from the end of the clearing after a core reset (section 3.2) until the next
reset.

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
fab_awvalid    out   1     Address valid
fab_awready    in    1     Address accepted
fab_awaddr     out   48    Burst address, 16-byte aligned
fab_awlen      out   8     Beats in the burst less one, 0 to 16
fab_wvalid     out   1     Data valid
fab_wready     in    1     Data accepted
fab_wdata      out   128   Write data, byte ``j`` in bits ``[8j+7:8j]``
fab_wstrb      out   16    Byte strobes
fab_wlast      out   1     Last beat of the burst
fab_bvalid     in    1     Response valid
fab_bready     out   1     Response accepted
fab_bresp      in    2     Response, OKAY (0) or an error
============== ===== ===== ===================================================

2.6 Registers
-------------

Registers are reached over an APB4 slave on ``pclk`` (south edge). Every
transfer is 32 bits wide. ``apb_pstrb`` must be all ones on writes, and a
write with other strobes completes with ``apb_pslverr`` and has no effect.

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
apb_psel       in    1     Select
apb_penable    in    1     Enable, second cycle of a transfer
apb_pwrite     in    1     Write
apb_paddr      in    16    Byte address, bits ``[1:0]`` ignored
apb_pwdata     in    32    Write data
apb_pstrb      in    4     Write strobes
apb_prdata     out   32    Read data
apb_pready     out   1     Transfer complete
apb_pslverr    out   1     Transfer error, valid with ``apb_pready``
apb_irq        out   1     Interrupt, level, high while an enabled cause is set
============== ===== ===== ===================================================

3. Clocks, resets and modes
===========================

3.1 Clocks and modes
--------------------

In the functional mode ``clk`` runs at up to 1.06 GHz, or 1.2 GHz at the
faster speed grade, and ``pclk`` at up to 100 MHz, with no phase relation
between them. Every cycle count of this document holds at both grades.
``pclk`` may stop while no APB transfer is in progress and ``presetn`` is
high. In the scan mode (``test_mode`` = 1) every flop is clocked from ``clk``
at up to 100 MHz and shifts while ``scan_en`` is high. The scan mode also
bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` then act on
their domains directly. ``test_mode`` and ``scan_en`` must be 0 in operation.

3.2 Core reset
--------------

``rst_n`` resets the core domain: every stream, window valid bit, hold slot,
read record, pipeline and the fabric and AES interfaces. It is shared with
the slice's neighbours on the PCIe controller, the AES engine and the fabric,
so no burst or TLP stays open across it. Its minimum low time is 40 ns and at
least 8 ``clk`` cycles.

From the second ``clk`` edge after ``rst_n`` falls until it rises (outputs
may also fall earlier, without a clock edge, once the reset is asserted),
``pcie_tready``, ``pcie_rreq_ready``, ``aes_tx_valid``, ``fab_awvalid``,
``fab_wvalid`` and ``fab_bready`` are low. ``fab_bready`` rises when the
clearing below ends and stays high until the next reset. The slice takes a
transfer only in a cycle in which its port shows both valid and ready high,
so nothing that a port did not accept enters the slice once ``rst_n`` has
fallen, and an output beat counts as sent only where the port showed it
(release 1.2).
Cancels are ignored. APB registers of the core (all but ``ID`` and
``STATUS``) answer with ``apb_pslverr`` and have no effect. A core register
write whose transfer is cut by ``rst_n`` may or may not take effect, even
where it ends with ``apb_pslverr``. A key table write can survive such a cut,
because the key table is not cleared. A core register read whose transfer is
cut by ``rst_n`` ends with ``apb_pslverr`` or returns the value from before
the reset.

After ``rst_n`` rises the core clears the valid bit of every window entry.
Until this has ended ``pcie_tready`` and ``pcie_rreq_ready`` stay low,
``STATUS.READY`` reads 0, and core register accesses answer with
``apb_pslverr``. The clearing ends at most 300 ``clk`` cycles after ``rst_n``
rises. Once four ``pclk`` edges have passed after the clearing has ended,
``STATUS.READY`` reads 1 and core registers answer normally. This holds
whether ``pclk`` ran, ran slowly or was stopped across the reset. Key table
contents are not cleared and are unknown after power-up.
After ``rst_n`` every core register reads 0 except ``CONFIG``, and reserved
bits read 0 everywhere.

3.3 APB reset
-------------

``presetn`` resets the APB domain alone (the APB slave and its half of the
register handshake). Traffic goes on through it, and no core register
changes. Its minimum low time is 40 ns. While the APB domain is in reset,
including the two ``pclk`` cycles after ``presetn`` rises, ``apb_pready`` is
low, so an access that starts then waits and completes normally afterwards.
A write whose transfer is cut by ``presetn`` may or may not take effect.
``apb_irq`` is low from the second ``pclk`` edge after ``presetn`` falls
until it rises. ``apb_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again
within 8 ``pclk`` cycles after ``presetn`` rises.

4. TLP formats
==============

4.1 Ingress TLP
---------------

A TLP on the ingress is one header beat, one to sixteen payload beats and one
trailer beat, which carries ``pcie_tlast``. The payload is packed from lane 0
(DW ``k`` of the payload is in beat ``k / 4``, bits ``[32(k mod 4)+31:32(k mod 4)]``).
Lanes after the last DW of the last payload beat are ignored. The table
gives the header beat.

=========== =============== ===================================================
Bits        Field           Description
=========== =============== ===================================================
[7:0]       type            ``8'h60`` posted write, ``8'h4A`` completion
[15:8]      reserved        ignored
[25:16]     length          Payload length in DW, 1 to 64
[31:26]     reserved        ignored
[47:32]     requester       Requester ID
[54:48]     tag             Completion: tag of the read
[55]        reserved        ignored
[62:56]     stream          Stream index
[63]        key_set         Key set that the TLP was encrypted with
[127:64]    address         Posted write: byte address, DW aligned. Completion: ignored
=========== =============== ===================================================

The trailer beat carries the 96-bit MAC in bits ``[95:0]``. Bits
``[127:96]`` are ignored.

The whole header beat is the additional authenticated data. The MAC is the
GCM tag truncated to its first 12 bytes. GHASH runs over the header beat
(16 bytes), the ciphertext payload padded with zeros to whole 16-byte blocks,
and the length block, which holds the bit length of the header (128) and of
the ciphertext (32 times the length in DW) as two 64-bit big-endian numbers.
All blocks are byte strings in lane order (byte ``j`` in bits ``[8j+7:8j]``),
as in "The Galois/Counter Mode of Operation (GCM)", section 2.

4.2 Descriptor and ciphertext beats to the AES engine
-----------------------------------------------------

The descriptor beat (``aes_tx_first`` = 1) is laid out as the table gives.
It is followed by the TLP's payload beats exactly as received, the last with
``aes_tx_last``.

=========== =============== ===================================================
Bits        Field           Description
=========== =============== ===================================================
[95:0]      iv              96-bit IV, byte ``j`` in bits ``[8j+7:8j]``
[101:96]    key_slot        Key slot of the stream
[102]       key_set         Key set named by the TLP header
[103]       class           0 posted write, 1 completion
[127:104]   reserved        0
=========== =============== ===================================================

The IV is formed from the stream and the invocation counter of the TLP's
class. Byte 0 is ``{class, stream[6:0]}``, bytes 1 to 3 are 0, and bytes 4 to
11 hold the 64-bit invocation counter, most significant byte first.

4.3 Beats from the AES engine
-----------------------------

The engine's first beat of a TLP is the encrypted counter block
E(K, J0), with J0 = IV followed by the 32-bit value 1. Then come the
plaintext beats in the order of the ciphertext beats, the last with
``aes_rx_last``. A plaintext beat's lanes after the TLP's last DW are
ignored.

5. Processing
=============

5.1 Streams
-----------

Each stream has its own state: enable and failed flags, key slot, current
key set and rotation state, requester ID, context, an invocation counter for
posted writes and one for completions, and the queue of its outstanding
reads. The registers in section 8 set them.

A TLP is checked in this order.

1. The header is malformed if its type is neither posted write nor
   completion, its length is 0 or above 64, or its stream is ``STREAMS`` or
   more. A malformed TLP is dropped and logged (cause 6), and the beats up
   to and including the next beat with ``pcie_tlast`` are discarded. A
   header beat that carries ``pcie_tlast`` is discarded alone.
2. A TLP of a stream that is disabled or failed is dropped and logged
   (cause 7).
3. Every other TLP is authenticated. The slice forms the IV from the
   invocation counter of the TLP's class and sends the descriptor and the
   ciphertext to the AES engine. The counter then advances by one. A TLP that
   names a key set that the stream does not accept (section 7) is not sent
   to the AES engine, does not advance the counter, and puts the stream into
   the failed state as a MAC failure does. Only cause 11 is logged.
4. A TLP whose MAC does not match puts its stream into the failed state and
   is dropped (cause 1). Every later TLP of the stream is dropped until
   software starts the stream again. A TLP of the stream accepted before the
   failure was known, and a verified TLP or read of the stream still waiting
   for release, is dropped and logged once with cause 7, at its header, at
   its MAC check or at its release. So is every TLP and read that a start
   drops (section 8.2), when it leaves the verdict queue or at its release.
   A TLP of a failed stream is logged with cause 7, even where its own MAC
   or key set also fails. Whether such a TLP reaches the AES engine is free.
   An item that a failed completion or a revocation has already dropped is
   not logged again, nor is a read cancelled before its release, unless the
   cancel followed a start (section 8.2). A read that is dropped because one
   of its completions was dropped is not logged again at its release.
5. A TLP whose MAC matches is then dropped alone, and logged, if its
   requester ID differs from the stream's (cause 3), if it is a completion whose tag
   is not recorded or is recorded for another stream (cause 4), or if it
   fails the window check (cause 2 or 3). Where several of these apply the
   first in this order is logged: requester, tag, window, framing.

A TLP that is dropped before it is authenticated does not advance the
invocation counter, so a TLP deleted by a corrupted header makes the next TLP
of that stream fail its MAC.

A well-formed header frames its TLP by its length. If ``pcie_tlast`` is not
high on exactly the trailer beat, the TLP is dropped with cause 6 after it is
authenticated, as in step 5. After a trailer beat without ``pcie_tlast`` the
beats up to and including the next beat with ``pcie_tlast`` are discarded.

5.2 Window check
----------------

The window table has 256 sets of four ways. The set of a TLP is
``{stream[5:0], address[33:32]}``, where the address is the write's address
for a posted write and the read's fabric destination address for a
completion. Streams ``s`` and ``s + 64`` share sets. The checked range is the
write's bytes, or the whole destination of the read. The lowest way whose
entry is valid and whose page range holds the checked range matches. The
TLP passes if a way matches, the entry's context and key slot equal the
stream's, and the entry allows the TLP's class. A TLP with no matching way
fails with cause 2, one whose matching entry belongs to another owner or
does not allow the class with cause 3. A posted write with address bits
``[63:48]`` not all zero, or whose bytes cross a 4 KB boundary, fails with
cause 2. TLPs and reads dropped because a window write revoked their entry
(section 8.4) are not logged.

The table gives the window entry.

=========== =============== ===================================================
Bits        Field           Description
=========== =============== ===================================================
[0]         valid           Entry valid
[1]         allow_write     Posted writes allowed
[2]         allow_read      Read completions allowed
[7:3]       reserved        0
[15:8]      context         Owning context
[21:16]     key_slot        Key slot bound to the window
[23:22]     reserved        0
[59:24]     base_page       First 4 KB page (address bits ``[47:12]``)
[95:60]     limit_page      Last 4 KB page, inclusive
[127:96]    reserved        0
=========== =============== ===================================================

5.3 Read records
----------------

A read record is accepted, and reserves one hold slot, when a slot is free
and fewer than 40 slots are reserved by reads. Otherwise
``pcie_rreq_ready`` stays low. It also stays low while the record's stream
drains a rotation (section 7), which holds records of every stream behind it.

A record is invalid, and is logged with cause 5 and reserves no slot, if its
stream is ``STREAMS`` or more or not enabled, its length is 0 or above 64, it
spans more than sixteen 16-byte beats at the host address, its destination
has a different offset within its 4 KB page than its host address, it
crosses a 4 KB boundary, or its tag is still recorded. An invalid record
leaves an earlier record of the same tag in place. A completion for an
invalid record's tag is handled as for an unrecorded tag.

A completion whose tag is recorded for its stream and that is dropped with
cause 7 (its stream is disabled or failed) or cause 11 still counts its DWs
toward the read. The read is then dropped as a whole, and the framing rule
below is not checked for that completion.

Completions of one read come in address order. Each must end on a 64-byte
boundary of the host address or at the end of the read, and must not exceed
the read's remaining length. A completion that breaks either rule fails the
read (cause 6). A completion that exceeds the read's remaining length
completes the read, so its tag is no longer recorded. Every completion of a
read is authenticated and checked. The read is complete when completions for
all its DWs have been received. If any of them was dropped, or the read was
cancelled, the read is dropped as a whole. A dropped read still leaves its
stream's queue in order.

A tag is recorded from its record until the header of the completion that
completes its read's length is accepted, or until its cancel. The controller
records a tag again only after that. The read's slot stays reserved until it
is freed (section 5.5), so a tag can be reused while its finished read still
waits for release.

A cancel of a recorded tag marks the read as cancelled. It takes effect after
every completion of that tag accepted on the ingress in or before the
cancel's cycle has been processed. Completions of the tag that arrive later
are unrecorded (cause 4). The tag may be recorded again from the fourth cycle
after the cancel. A cancel of an unrecorded tag is logged (cause 10) and does
nothing else.

5.4 Release and egress
----------------------

A verified posted write is released in verification order, which is its
arrival order, and never waits for completions. A read is released when it
is complete and all reads recorded earlier for its stream have been released
or dropped. At the release the stream's failed flag is checked again, and a
read or write of a failed stream is dropped.

Each released TLP or read is written as one AXI4 burst. The burst address is
the destination address rounded down to 16 bytes, and its length covers every
16-byte beat that holds a destination byte. ``fab_wstrb`` marks exactly the
destination bytes. Posted writes take priority over reads at each burst
boundary. ``fab_awvalid`` is raised no later than the first ``fab_wvalid`` of
the burst. An error response is logged with cause 9. A posted write of 64 DW
at an address that is not 16-byte aligned spans 17 beats (``fab_awlen`` =
16). A read spans at most 16.

5.5 Hold slots
--------------

Plaintext waits in one of 64 hold slots of 256 bytes. A posted write takes a
slot when its header is accepted. If no slot is free the header waits with
``pcie_tready`` low. Reads may reserve at most 40 slots, so at least 24 stay
for posted writes. With every slot in use the ingress stalls, and the slice
resumes when a slot is freed. A slot is freed when its data has moved to the
egress, no earlier than its burst's ``fab_awvalid`` and no later than its
last W beat, or when its TLP or read is dropped. Only a header waits for a
slot. The payload and trailer beats of a TLP whose header was accepted never
wait for one.

6. Throughput and latency
=========================

With ``aes_tx_ready``, ``fab_awready`` and ``fab_wready`` high, the slice
accepts one ingress beat in every cycle for any mix of posted writes and
completions, whatever their lengths. When no other posted write is waiting
for the fabric port, a one-beat posted write's W beat is transferred at most
72 cycles after its header is accepted, which includes waiting for one
16-beat burst already under way. The shortest TLPs, one-beat posted writes,
arrive at one header every three cycles, so 24 slots carry them at line
rate.
The descriptor beat of a TLP leaves at most six cycles after its header beat
is accepted when ``aes_tx_ready`` is high and has held back no beat of an
earlier TLP.

7. Key rotation
===============

Each stream accepts its current key set. Software loads the new subkeys into
the other set's entry of the key slot and writes ``STREAM_ROTATE.REQUEST``.
The stream then accepts both sets. Each class (posted writes, completions)
restarts its invocation counter at 1 with its first TLP that names the new
set, and from then on a TLP of that class that names the old set fails with
cause 11. Once the sender has switched and its TLPs under the old set have
arrived, software writes ``STREAM_ROTATE.RETIRE``. A class that sends no TLP
under the new set before the old set is retired restarts at 1 with its first
TLP after. Software retires a set only after both classes have moved and no
TLP of the stream under the old set is still on the link, and loads a key
set only while no stream accepts it, so streams that share a key slot rotate
one at a time. The stream then holds new
read records until every read recorded before the retire has been released
or dropped, retires the old set and makes the new set current. Until then a
class that has not moved still accepts the old set. A TLP that names a
retired set fails with cause 11.

A request while a rotation is in progress is refused. A retire is refused
unless STATE is 1, and a write with both REQUEST and RETIRE set is refused.
A refused command sets ``STREAM_ROTATE.REFUSED`` and is logged (cause 8). A
request to a disabled or failed stream is taken, and a start returns the
rotation to idle.

8. Registers
============

8.1 Map
-------

The table lists the registers. ``ID`` and ``STATUS`` are in the APB domain
and answer during a core reset. All others are core registers, reached
through a request and acknowledge handshake across the clock domains, so a
core access takes a few ``clk`` and ``pclk`` cycles. An access to an address
that the map does not list, including ``ERROR_COUNT`` of causes 0
and 12 to 15, completes with ``apb_pslverr``. Writes to read-only registers
are ignored. ``TABLE_CMD`` reads 0, and values other than 1 and 2 do nothing.

=============== ============= ====== =========================================
Offset          Name          Access Description
=============== ============= ====== =========================================
0x0000          ID            RO     ``32'h1DE5_0100``
0x0004          STATUS        RO     [0] READY: core out of reset and cleared
0x0008          IRQ_STATUS    W1C    Bits [11:1], bit ``c`` set by an error of cause ``c``, the others reserved
0x000C          IRQ_ENABLE    RW     Bits [11:1], bit ``c`` enables cause ``c`` onto ``apb_irq``, the others reserved
0x0010          LAST_ERROR    RO     [3:0] cause, [14:8] stream, [22:16] tag
0x0014          CONFIG        RO     [7:0] STREAMS
0x0040+4c       ERROR_COUNT   RO     Errors of cause ``c`` (1 to 11), 16 bits, saturating
0x0100          TABLE_ADDR    RW     [7:0] entry, [9:8] way, [12] table, [13] key set
0x0104          TABLE_CMD     WO     1 write entry, 2 read entry
0x0110+4w       TABLE_DATA    RW     Word ``w`` (0 to 7) of the entry, word 0 lowest
0x1000+16s      STREAM_CTRL   RW     Stream ``s``: see 8.2
0x1004+16s      STREAM_RID    RW     Stream ``s``: [15:0] requester ID
0x1008+16s      STREAM_ROTATE RW     Stream ``s``: see 8.3
0x100C+16s      STREAM_STATUS RO     Stream ``s``: [6:0] reads outstanding
=============== ============= ====== =========================================

Stream registers of a stream ``STREAMS`` or above answer with
``apb_pslverr``.

8.2 Stream control
------------------

The table gives ``STREAM_CTRL``. A write with ENABLE = 1 to a stream that is
disabled or failed starts it: FAILED clears, both invocation counters are set
to 1, the rotation returns to idle and KEY_SET becomes the current set. A start
drops every TLP and read that the stream still holds, so nothing verified
before the start is released after it, and the outcome of a TLP accepted
before the start never reaches the restarted stream. Each TLP or read that
passed its checks and waits for release when the start takes effect is logged
exactly once with cause 7 at its release, with its stream and tag in
``LAST_ERROR``, unless a revocation drops it before its release or a cancel
dropped it before the start. A read that is still open keeps its tag recorded
(section 5.3) until its last completion or its cancel, and is logged once at
its release. A completion of such a read accepted after the start is checked
as any other. If it is dropped, it is logged with its own cause and the read
is not logged again. Software starts a stream only after the sender has
stopped it and its TLPs have arrived. KEY_SLOT, CONTEXT and KEY_SET are
written only while the stream is disabled or failed. Software must load fresh keys before it
starts a stream again. Writing ENABLE = 0 disables the stream. Its outstanding
reads remain and are dropped as their completions arrive or as they are
cancelled.

=========== =========== ====== ================================================
Bits        Field       Access Description
=========== =========== ====== ================================================
[0]         ENABLE      RW     Stream enabled
[1]         FAILED      RO     A TLP of the stream failed authentication
[13:8]      KEY_SLOT    RW     Key slot of the stream
[23:16]     CONTEXT     RW     Owning context
[24]        KEY_SET     RW     Current key set
=========== =========== ====== ================================================

8.3 Stream rotation
-------------------

``STREAM_ROTATE`` reads the rotation state and takes the two commands of
section 7. REQUEST and RETIRE read 0.

=========== =========== ====== ================================================
Bits        Field       Access Description
=========== =========== ====== ================================================
[0]         REQUEST     WO     Write 1 to request a rotation
[1]         RETIRE      WO     Write 1 to retire the old set
[2]         REFUSED     W1C    A command was refused
[5:4]       STATE       RO     0 idle, 1 both sets accepted, 2 draining
=========== =========== ====== ================================================

8.4 Table access
----------------

The window table (TABLE = 0) and the key table (TABLE = 1) are reached
indirectly. A window entry is 128 bits in ``TABLE_DATA`` words 0 to 3. A key
table entry, selected by the key slot in TABLE_ADDR bits ``[5:0]`` and the key
set in bit 13, holds H in words 0 to 3 and H squared in words 4 to 7, each as
a GCM byte string in lane order. Writing ``TABLE_CMD`` performs the operation
and completes the APB transfer when it has ended, so the next access sees its
result.

A window write takes effect for every TLP whose window read comes after it.
It also drops every unreleased TLP or read that matched the old entry of that
set and way, and its APB transfer completes only after every burst already
released that matched the old entry has received its response. The cycle of
the window read is not bounded at the ports, so a TLP in flight during the
write may see either entry. One that matches the old entry and not the new
one is never released, whatever the cycle: it is dropped without a log entry
as revoked, or logged with the cause of its failed window check. Key table
entries in use must not be written; software writes the spare set.

8.5 Interrupts and error log
----------------------------

Each error sets ``IRQ_STATUS`` bit ``c`` of its cause, loads ``LAST_ERROR``,
and increments ``ERROR_COUNT`` of its cause. ``apb_irq`` follows within 8
``pclk`` cycles of the write that changes ``IRQ_STATUS`` or ``IRQ_ENABLE``.
For an error the 8 ``pclk`` cycles begin when its logging has ended, which is
a number of ``clk`` cycles after a port transfer. The table gives that
transfer and the most ``clk`` cycles that logging adds for each kind of
error.

================================== ============================== ==========
Error                              Counted from                   ``clk``
                                                                  cycles
================================== ============================== ==========
TLP sent to the AES engine         its last AES return            7
(causes 1 to 4, 6 and 7)
TLP not sent to the AES engine     its trailer                    7
(causes 6, 7 and 11)               its header beat                10
Invalid read record (cause 5)      the record                     3
Same, while a completion of the    the record                     5
tag is in lookup
Cancel of an unrecorded tag        the cancel                     6
(cause 10)
Write response error (cause 9)     the write response             4
Refused command (cause 8)          the end of the APB write       0
Drop at release (cause 7)          the release (section 5.4)      3
================================== ============================== ==========

For a TLP not sent to the AES engine the later of its two counts holds. TLPs
are logged in arrival order, each at least one ``clk`` cycle after the TLP
before it. A drop at release is not shown at the ports, and it waits one
``clk`` cycle more for each cause-7 TLP logged in the same cycles.

``LAST_ERROR`` holds the TLP's stream and header bits
``[54:48]`` for causes 1 to 4, 6, 7 and 11, the record's stream and tag for
cause 5, the cancel's tag for cause 10, and 0 in fields that an error does not
have. The table lists the causes.

===== ===========================================================
Cause Meaning
===== ===========================================================
1     MAC failure, stream failed
2     No window holds the range
3     Window owner, key slot or permission mismatch
4     Completion for an unrecorded tag or another stream's read
5     Invalid read record
6     Malformed TLP or completion
7     TLP of a disabled or failed stream
8     Rotation command refused
9     Fabric write response error
10    Cancel of an unrecorded tag
11    TLP names a key set that its stream does not accept
===== ===========================================================

9. Where requests meet
======================

The table gives the outcome wherever two requests can meet on one address or
resource.

====================================================== ==========================================
Case                                                   Outcome
====================================================== ==========================================
MAC failure and a start of the same stream             The start wins, and FAILED is clear after it
Start and a verified TLP or read of the stream that    The item is dropped and logged once with
waits for release                                      cause 7
Start and the verdict of a TLP of the stream accepted  The TLP is dropped and logged once with
before it, same cycle                                  cause 7
Two headers of one stream in consecutive cycles        Counters advance in arrival order
Read record and a release of one stream, same cycle    Both take effect, the count is the queue length
Read record and a completion of the same tag           The record is taken first; a completion is
                                                       never earlier than its record
Cancel and a completion of the same tag, same cycle    The completion is processed, then the cancel;
                                                       if that completion completes the read, the
                                                       cancel finds the tag unrecorded (cause 10)
                                                       and the read is written
Window write and a TLP in lookup on the same entry     A TLP whose window read comes after the
                                                       write sees the new entry; an earlier one is
                                                       dropped if it matched the old entry
Rotation request and a TLP naming the new set          Order is free; the TLP passes only if the
                                                       request is in effect when its header is checked
Retire and a TLP naming the old set                    Order is free. The drain starts with the
                                                       write, and the old set is retired when it
                                                       ends
Two APB writes to one register                         In APB order
Posted write and read ready at one burst boundary      The posted write goes first
====================================================== ==========================================
