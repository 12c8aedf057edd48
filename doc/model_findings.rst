.. ----------------------------------------------------------------------------
.. model_findings.rst  Ordering models, their findings and bench cases
.. ----------------------------------------------------------------------------

==========================================
Ballast-KVP ordering models and findings
==========================================

1 Models
========

Reply order, the fence and the path from the pending entries through the
reorder ring to the egress lane are checked in two Murphi models under
``model/murphi``. Both are explicit-state models at the smallest size at which
requests collide, and both treat a message or table access that the receiving
state does not expect as an error.

``kvp_messages.m`` holds one slice and its partners as message-passing
processes: the parser with two client connections, the pending entries, the
hash engine, the fabric with the slice's read ID, the value gather and reorder
ring, the response assembler, the punt path with its fences, the host, the
APB register block on ``pclk`` and the core side of the fence clear crossing.
Core reset and APB reset may each occur once at any point.

``kvp_pipeline.m`` holds the reply path of one slice cycle by cycle. Every
register and table is a field of one state record, and each clock computes the
next record from the previous one, so that no stage sees a value that another
stage writes in the same cycle. Its tables are the reply queue, the pending
entry FIFO, the key FIFO of flops, the key store ring, the reorder ring, the
registered outputs of both SRAMs, the assembler chunk register, the egress
gearbox beat and the egress lane register. Fields of idle entries are
undefined, so that an empty table has one representation.

The sizes of both models are listed below.

============================  ================  ================
Size                          kvp_messages.m    kvp_pipeline.m
============================  ================  ================
connections                   2                 2
pending entries               2                 2
reorder ring rows             2                 2
key store ring rows           not modelled      3
reply queue items             3                 3
keys per get line             1                 up to 3
value length in ring rows     1                 1 or 3
commands in a run             3                 3 keys, 2 lines per connection
core resets, APB resets       1 each            none
connection reopenings         1                 none
============================  ================  ================

2 Running the models
====================

``make -C model/murphi model`` generates each verifier with rumur
(``--threads 4 --pack-state off --deadlock-detection stuttering``), compiles it
with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. A run passes only
when the verifier prints ``No error found``. ``make -C model/murphi faults``
builds one variant per planted fault by replacing the ``FAULT`` constant with
sed, and passes only when every variant reports an error. The outputs go to
``build/model``.

A run that ends with no enabled rule, or with only rules that leave the state
unchanged, is reported as a deadlock. Both models end a run with a rule that is
enabled only when every command has been answered, so that the end of the
traffic is not taken for a deadlock.

3 Properties
============

The properties are checked as errors inside the rules and as invariants. The
groups are listed below.

===========  ========================================================================================
Group        Checked
===========  ========================================================================================
ownership    A pending entry, key store row or reorder ring row is written only when free and read
             only by the key that owns it. Each SRAM takes one access per cycle.
data         A lookup response, value beat, key store read or ring row belongs to the key that the
             receiving state expects.
order        Replies of one connection leave in sequence order and are not interleaved. Value
             headers follow key order, value rows follow row order, and an egress beat holds the
             bytes of one reply only. Punts of one connection reach the host in sequence order.
punt order   A punted command leaves the slice only after every key emitted before it has its miss
             response or the last beat of its value (review case 4).
fence        A get is answered in the slice only when every earlier punted command of its
             connection has reached the host, and a connection with punts in flight stays fenced.
crossing     Every accepted FENCE_CLEAR write reaches the slice at most once, no clear reaches it
             that was not written, a completed clear reports the result of its own write, and a
             clear is reported dropped only when a core reset came after the write.
deadlock     Every command is answered and every accepted clear completes. A client may stop in
             mid-line until its other connections are answered (review case 1).
===========  ========================================================================================

4 Assumptions
=============

The crossing is modelled with three timing assumptions, which hold because a
``pclk`` period (10 ns) spans about ten core cycles and the synchronizers take
two or three.

1. The APB side changes the request level or the tag only after the core's
   synchronized copy shows its previous change.
2. The core lowers its acknowledge, and raises it after an answer, before the
   APB side takes its next step.
3. The APB side's synchronized copy of the acknowledge is refreshed between
   two accepted writes. It may otherwise lag by any number of core steps.

The core sets the acknowledge's tag and result one cycle before it raises the
acknowledge level, so a sampled acknowledge never pairs with an old tag.

The environment follows three rules. After a core reset the host writes no
clear for a command punted before the reset. The host writes a clear again when
an APB reset has lost it, unless a core reset came in between. A client that
stops in mid-line resumes once its other connections are answered.

5 Findings and decisions
========================

5.1 Keys completed must be counted in key order
-----------------------------------------------

A slice-wide count of completed keys lets a punt overtake an earlier get when a
later key's miss response is counted before an earlier key's value has arrived.
For ``get a`` (hit), ``set``, ``get b`` (miss), the miss of ``b`` raises the
count to the punt's wait value while the value of ``a`` is still in the fabric.
``keys_done`` therefore advances only over the oldest incomplete key. It equals
the index of the oldest key still awaiting its response or value, or the number
of keys emitted when none awaits.

5.2 A core reset captures the request tag
-----------------------------------------

A clear written just before a core reset can reach the core after the release
while its request level is still low, because the level rises one ``pclk``
after the tag. Answering as dropped only the requests seen high during the
reset then lets that clear act on the reset slice, where a new command of the
same connection may already hold a fence with the same sequence number. The
core side therefore captures the synchronized tag while it is in reset, and
after the release answers a request carrying that tag as dropped.

5.3 The captured tag expires at the next tag
--------------------------------------------

With a one-bit tag, a write after the reset returns the tag to the captured
value after two writes (a write, an APB reset that abandons it, and a second
write). The second write was then answered as dropped although it came after
the reset. The core drops the capture as soon as its synchronized tag differs
from the captured one.

5.4 Field registers survive the APB reset
-----------------------------------------

The connection and sequence fields of FENCE_CLEAR stay valid while the core may
still read them. An APB reset that cleared them while the core still saw the
old request would send a clear that was never written. The fields are data
registers and are not reset. The core latches them when it takes a request.

5.5 A reopened connection waits for its clears
----------------------------------------------

A clear written for the previous user of a connection index can lift a fence
of the new user when both have the same sequence number, because the open flag
restarts the sequence at 0. An index is therefore reopened only after its
replies and punts have left and no clear of that index is in flight. The host
keeps this rule, because FENCE_STATUS does not name the connection of the clear
that it reports busy.

5.6 Key store port
------------------

The key store is written once per key and read once per hit header. When both
fall in one cycle, the header read takes the port and the parser's get stream
waits that cycle (``get_ready`` low). The read is not delayed because it sits
on the drain path of the reorder ring, which the value lane waits on.

5.7 Reorder ring port
---------------------

A value row from the value lane is written ahead of a drain read in the same
cycle. The drain reads only in a cycle without a write, which cannot starve it,
because a full ring takes no write.

5.8 Sequence wrap and open lines
--------------------------------

Reply order is checked by comparing sequence numbers without wrap, which the
bounded runs never reach. A get line left open by a waiting client does not
hold up another connection's replies in the design. Holding value blocks until
their line's END is queued deadlocks as soon as the waiting line is first in
the reply queue.

6 Results
=========

The runs below were made with ``make -C model/murphi model`` on 4 threads with
rumur v2025.02.02. The whole target, generation and compilation included, took
3 min 5 s.

===============  ============  ===============  ==========  ==============
Model            States        Rules fired      Time (s)    Result
===============  ============  ===============  ==========  ==============
kvp_messages.m   35,549,216    161,920,636      147         No error found
kvp_pipeline.m   175,790       8,752,320        24          No error found
===============  ============  ===============  ==========  ==============

7 Planted faults
================

Each property was seen to fail on at least one planted fault, run with
``make -C model/murphi faults``, which runs every fault listed below except the
two that survive. The faults and the errors that the verifiers
reported are listed below.

===========  ======  ==============================================================  =============================================
Model        Fault   Change                                                          Error reported
===========  ======  ==============================================================  =============================================
messages     1       value gather writes while the ring is full                      none, see below
messages     2       fabric may return a later hit's value first                     value beat matched to another key
messages     3       a line end may overtake the keys ahead of it                    reply out of sequence order on its connection
messages     4       ``keys_done`` counts completions out of key order               punt released before an earlier key's value arrived
messages     5       a clear lifts the fence whatever its sequence number            connection with punts in flight stays fenced (invariant)
messages     6       the APB side takes an acknowledge of any tag                    clear completed without reaching the slice
messages     7       core reset drops only requests whose level it saw high          connection with punts in flight stays fenced (invariant)
messages     8       APB reset clears the sequence field of FENCE_CLEAR              core took a clear that was never written
messages     9       value blocks wait until their line's END is queued              deadlock
messages     10      a connection is reopened while a clear of it is in flight       connection with punts in flight stays fenced (invariant)
messages     11      the reset capture of the tag is kept past the next tag          clear reported dropped without a core reset
pipeline     1       a key is written in the cycle of a header read                  key store read and written in one cycle
pipeline     2       a key store row is freed as soon as it is written               key store row freed twice
pipeline     3       the get stream ignores the pending entry count                  pending entries within the limit (invariant)
pipeline     4       the ring is read in the cycle of a value write                  reorder ring read and written in one cycle
pipeline     5       the egress gearbox does not flush on a change of connection     egress beat holds bytes of two replies
pipeline     6       the egress gearbox does not flush on a change of sequence       none, see below
pipeline     7       a lookup response frees the youngest pending entry              lookup response matched to another key
pipeline     8       a value is read only when all its rows are in the ring          deadlock
pipeline     9       value gather writes while the ring is full                      reorder ring row written while still owned
===========  ======  ==============================================================  =============================================

Message fault 1 survives. At one key per line the reply queue of three items
holds at most two keys, so the two-row ring of the message model cannot
overflow. Ring ownership is therefore shown by pipeline fault 9, where values
of three rows meet a ring of two. Pipeline fault 6 survives as well. Every reply ends with an END or error line, which
sets the beat's last flag and flushes it, so a change of sequence number on one
connection always falls on a beat boundary. The flush on a sequence change is
kept in the design as a guard, and the property that it serves fails on fault
5. Pipeline fault 3 first survived with a key store of two rows, because the
key store then also held the keys in flight to two. The key store was widened
to three rows, which is closer to the design, where keys stay in it until
their header has been read.

8 Bench cases
=============

Every counterexample above is a test case that the testbench must carry. The
cases and their expected outcomes are listed below.

=====  ==================================================================  ===============================================================
Case   Stimulus                                                            Expected outcome
=====  ==================================================================  ===============================================================
B1     Three gets on two connections, each one hit of one beat, egress     Every value is sent once under its own header, none is lost
       held off until all values have arrived                              or overwritten, and the value lane resumes when egress does
B2     ``get a b`` and ``get c`` on two connections, all hits, with the    Values leave in lookup order and each under its own key
       fabric returning in read-ID order
B3     ``get a b`` with both hits and a slow value for ``a``               ``END`` follows the value of ``b``
B4     ``get a`` (hit, long value), ``set``, ``get b`` (miss), one         The punt of ``set`` leaves after the last beat of ``a``'s value
       connection                                                          has arrived, although the miss of ``b`` arrives first
B5     ``set`` (10), ``set`` (11), clear of 10 written while 11 is in      The clear of 10 changes nothing, the get is punted, and only a
       the punt path, then ``get k`` (12)                                  clear of 11 lifts the fence (status bit 1)
B6     A clear written, ``presetn`` pulsed before its acknowledge, a new   The new clear completes with its own result, and the late
       clear written at once                                               acknowledge of the first is ignored
B7     A clear written, ``rst_n`` pulsed before the request level rises    The clear completes as dropped (status bit 2), and a ``set``
       (within one ``pclk`` of the write), then ``set`` (0) and ``get``    (0) punted after the release keeps its fence
       on the same connection
B8     ``presetn`` pulsed during a clear                                   No clear with other fields reaches the slice, and FENCE_STATUS
                                                                           returns to its defaults
B9     Connection 0 sends ``get a`` without the line end and stops,        Connection 1's reply is complete while connection 0's line
       connection 1 sends ``get b\r\n``                                    stays open
B10    A connection is opened again while a clear of its previous user     The classifier holds the open flag until FENCE_STATUS busy is
       is in flight                                                        low, and no clear of the previous user lifts a new fence
B11    After ``rst_n``, a clear written, ``presetn`` before its request    The second clear completes normally (not dropped)
       rises, a second clear written
B12    A key arrives in the cycle of a header read                         The header read takes the key store and ``get_ready`` is low
                                                                           for that cycle, with no access lost
B13    Replies of two connections alternating on one slice                 Every egress beat holds bytes of one reply only
B14    A value of more than 4,096 bytes (longer than the reorder ring)     The value streams through the ring and the reply ends with END
=====  ==================================================================  ===============================================================

9 What the models leave out
===========================

The models were cut to finish within five minutes on four threads, so they
leave out the following.

- Parsing, tokens split across packets, data blocks, the line carry and the
  credits. The parser is a source of keys, line ends and punted commands.
- Values longer than one beat in ``kvp_messages.m``, and more than one key per
  line there. ``kvp_pipeline.m`` covers both inside the reply path.
- Value beats with ``rresp`` set, ``CLIENT_ERROR`` ends and the wrap of the
  16-bit sequence number.
- The lanes between slices, the top's port registers and the punt merge. The
  egress lane is one register with a ready that varies each cycle.
- Resets in ``kvp_pipeline.m``, and the completed-clear count of
  FENCE_STATUS.
- Fence set and clear in the same cycle. The messages are atomic, so a set and
  a clear never coincide in the model, and the rule that the set wins is left
  to the bench.
