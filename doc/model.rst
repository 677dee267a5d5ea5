==========================================
IDE slice stream order and rotation models
==========================================

1. Design
=========

The order, release and key rotation rules of the slice are checked with two
Murphi models in ``model/``, run by ``make model`` with the rumur model checker
(Debian package ``rumur``, 2025.02.02). The verifiers are compiled with
``gcc -O2 -mcx16`` and run on two threads. The target runs outside CI and fails
on any assertion, invariant, liveness or deadlock error, on a verifier that
runs past 300 s, and on a log without a result line.

The message model (``ide_messages.m``) holds the host sender, the PCIe
controller, software and the slice's rules, one message at a time. A message
that a state does not expect is an error. The pipeline model
(``ide_pipeline.m``) holds the per-stream state, the counter pipeline between
the header read and its write-back, the MAC verdict queue and the release
queue, one clock cycle per step.

The rules checked are those of "IDE slice interface and register reference",
section 5 (processing) and section 7 (key rotation). The decisions of
section 6 of this record are the rules that the models needed and that the
reference did not state.

2. Message model
================

2.1 Contents
------------

The table lists the agents of the message model and their actions.

============== ================================================================
Agent          Actions
============== ================================================================
Host sender    Posted writes and completions, each naming its key set and
               carrying the class's invocation counter and key. Each read is
               answered with two completions in address order. Each class
               moves to the new set with counter 1 once a rotation is
               requested.
Attacker       Replays a TLP on the link behind the original.
Controller     One read record at a time on the record port. A cancel
               (completion timeout) of a read whose completions have not all
               been sent, after which the host sends nothing more for it.
Software       Rotation request with a new key loaded at both ends, retire,
               disable, start with a new key, window write.
Slice          Header checks, key set acceptance, counter restart, MAC,
               failed state, tag lookup, window check, per-stream completion
               queues, release with the failed flag checked again, drain and
               retire, cancel, window revocation.
Fabric         At most two bursts outstanding, answered in any order.
============== ================================================================

2.2 Size
--------

The model has two streams (a scalarset), two tags (a scalarset), two read
slots and one write slot, one key slot with two sets, and a link that holds
one TLP. The budgets of a run bound the traffic. Each run of the table keeps
the verifier under five minutes. The table gives the runs of ``make model``
on the development machine, two threads.

========= ====== ===== ======= ======== ====== ==== ========== ======
Run       Writes Reads Attacks Controls Window Keys States     Time
========= ====== ===== ======= ======== ====== ==== ========== ======
reads     1      3     0       0        0      2    1,864,840  37 s
failure   1      2     1       1        0      3    4,270,376  81 s
window    1      2     0       0        1      2    700,658    15 s
========= ====== ===== ======= ======== ====== ==== ========== ======

Controls are disables or starts, and keys count the loads including the one
at reset. The reads run covers tag reuse, cancels and a rotation with reads in
flight. The failure run covers a replay, the failed state and a start. The
window run covers a window write with reads and a write in flight.

2.3 Properties
--------------

The table gives the properties and where they are checked.

=========== ===================================================================
Class       Property
=========== ===================================================================
Ownership   No TLP or read is released after a window write that revoked its
            entry. No TLP or read held when its stream failed is released.
Data        Every released TLP was sent by the host, and released once. A
            released read holds only its own completions.
Order       Reads of a stream are released in record order. Posted writes are
            released in sequence order.
Deadlock    Every read is eventually released or dropped (liveness). No
            rotation drains forever (liveness). No state other than the end
            of traffic is without a next state.
Progress    A stream fails only after an attacker TLP of that stream, so a
            genuine TLP across a rotation is accepted when software keeps to
            its rules. A genuine completion always finds its record.
Tables      The queue length of each stream equals its reserved read slots.
=========== ===================================================================

2.4 Not covered
---------------

The model leaves out the following.

* Each TLP is accepted, authenticated and written in one step. The pipeline
  between header and verdict is in the pipeline model.
* The three runs are separate. No run holds a replay, a start and a window
  write together, or two posted writes (posted order is checked only against
  a replay).
* Malformed headers, framing errors, invalid record lengths, requester ID and
  window range arithmetic, and hold slot limits above two.
* A second rotation. With one key slot shared by two streams only one stream
  can rotate.
* Error completions. The sender is assumed not to count a completion that the
  controller turns into a cancel (section 6, decision 9).

3. Pipeline model
=================

3.1 Contents
------------

Each step is one clock cycle with these inputs, any of which can be absent:
a header of either stream, the MAC verdict of the oldest waiting TLP (pass or
fail), a read record, a software start of a failed stream, the release of the
oldest verified posted write, and a read leaving its queue. The table gives
the per-stream fields and their writers.

=================== ===========================================================
Field               Writers
=================== ===========================================================
Invocation counter  Header stage, written back three cycles after the read,
                    with a bypass from the youngest header of the same stream
                    in the three stages. Software start sets it to 1.
Failed flag         MAC verdict sets it. Start clears it unless a verdict of the
                    stream fails in the same cycle.
Queue length        Read record adds one, read release removes one, both in the
                    same cycle leave it unchanged.
=================== ===========================================================

3.2 Size and properties
-----------------------

The model has two streams, a three-stage counter pipeline, two TLPs waiting
for their verdict, two verified TLPs waiting for release, a queue of one read
per stream, counters up to 5 and two starts. Headers may come in every cycle,
which covers the spacing of three cycles or more that the ingress allows.
The ``make model`` run explored 841,080 states in 130 s on two threads with
no error.

It checks that a header's counter is always one more than the last one used
for the stream since its start (never repeated or skipped), that a failure is
never overwritten by a start in the same cycle, that a TLP held when its
stream failed is never released, and that the queue length equals the count
of outstanding reads.

3.3 Not covered
---------------

The model has one counter class, and verdicts come in header order without
latency bounds. It has no window, tag or key set state, which the message
model covers.

4. Seeded faults
================

Each check was seen to fail on a scratch copy with a fault put in. The table
gives the faults and what the verifier reported.

==== ========= ==================================================================
No.  Model     Fault and report
==== ========= ==================================================================
S1   pipeline  Start clears the failed flag in the cycle of a MAC failure.
               Invariant "a failure is never overwritten" failed after 2,072
               states.
S2   pipeline  Counter bypass removed. Assertion "counter repeated or skipped"
               failed after 9 states.
S3   message   Old set never retired after the drain (reads run). Deadlock
               reported after 6,032 states.
==== ========= ==================================================================

The first fault was also run through the ``make`` recipe, which stopped with
``model: model/ide_pipeline.m failed``.

5. Findings
===========

The first versions of the models followed the rules as then written. The
table gives each counterexample, the rule that it led to, and the bench case
that repeats it. The same cases are handed to the testbench.

=== ============================================= =================================================
No. Counterexample                                Bench case
=== ============================================= =================================================
F1  A read of stream 1 with tag 1 gets both       Record tag 5 for stream 1 with ``fab_awready`` low
    completions and waits for release. The        and an earlier read of stream 1 outstanding, send
    controller records tag 1 again for stream 0.  all completions of tag 5, then record tag 5 again
    The slice still holds the tag, refuses the    for stream 2. The record must be accepted, its
    record, and the new read is lost.             completions written, and both reads released.
    (message model, tag freed at release)
F2  Stream 1 rotates while its completion class   Rotate a stream that has one read outstanding
    has seen no TLP under the new set, after a    under the old set, cancel it, let the sender move
    completion under the old set advanced its     both classes, retire, then record a read and send
    counter. After the retire the first           its completion under the new set with counter 1.
    completion under the new set carries counter  The completion must pass and the stream must not
    1 and fails, failing the stream.              fail.
    (message model, counter kept at retire)
F3  A posted write of stream 1 is verified and    With ``fab_awready`` low, verify a posted write of
    waits for release. A replayed completion      a stream, fail the stream with a replayed TLP,
    fails the stream, software starts it, and     start the stream, then raise ``fab_awready``. The
    the write is released into the new session.   write must be dropped, and no burst may leave.
    (message model, start keeps held slots)
F4  A TLP accepted before its stream failed gets  Fail a stream while a TLP of it waits for its AES
    its passing verdict in the cycle of the       return, and start the stream in the cycle of that
    start and is released after it.               return. The TLP must be dropped.
    (pipeline model, start does not kill)
F5  With a one-bit start generation, two starts   Not reachable through APB timing. Covered by the
    within three cycles make an old header's      pipeline model only.
    write-back match again, and the counter
    skips. (pipeline model, generation bit)
=== ============================================= =================================================

6. Decisions
============

The models needed the following rules. Each is to be stated in the
specification.

1. A tag is recorded from its record until the header of the completion that
   completes its read's length is accepted, or until its cancel. The read's
   slot stays reserved until it leaves its queue. A record check sees every
   completion header accepted in an earlier cycle. (F1)
2. The controller records a tag again only after every completion of the
   previous read of that tag has been transferred on the ingress, or after
   its cancel. It cancels a read only while none of its completions waits to
   be transferred.
3. When the old set is retired, each class that has not yet received a TLP
   naming the new set restarts its counter at 1. The sender restarts each
   class at 1 when it moves to the new set. (F2)
4. A start drops every TLP and read that its stream still holds, in flight or
   waiting for release. Their counter write-backs and verdicts no longer
   reach the stream, and a MAC failure set in the cycle of the start is
   cleared by it. (F3, F4)
5. The start's drop uses the stream number of each held entry, not a
   generation bit, which can alias. (F5)
6. Software starts a stream only after the sender has stopped it and the
   stream's TLPs have arrived, because a TLP of the old keys that arrives
   after the start fails the new session.
7. A dropped completion, whatever the cause, still counts its DWs toward its
   read, so the read completes and leaves its queue in order.
8. Software retires the old set only when the sender has moved both classes
   and none of the stream's TLPs under the old set is still on the link. A
   key set is loaded only when no stream accepts it, which for a key slot
   shared by streams means only one of them can rotate at a time.
9. An error completion is not modelled. If the sender counts it in the
   completion class and the controller turns it into a cancel, the slice's
   counter falls behind and the next completion fails. The controller must
   then pass such completions to the slice to be authenticated, or the
   sender must not count them. This is left open for the specification.
