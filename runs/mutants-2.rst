.. ----------------------------------------------------------------------------
.. mutants-2.rst  Parser mutants and the open flag's valid-bit clear
.. ----------------------------------------------------------------------------

==========================================================
mutants-2: parser mutants and the open flag's valid clear
==========================================================

Run ``bash tests/unit/parser/mutants.sh`` at commit 6a6b7b1, seeds 1 and 2, 2 threads per build. The run took 6
minutes and ended in ``10 passed, 1 failed``, as the script must with a survivor. The other runs below were made on an
earlier commit of the same RTL and tests, before the branch was moved onto the latest main, and a mutant run there
gave the same list. The parser bench at this commit has a new last case (section 3) and a check on context reads
(section 4).

1 Result
========

Each mutant is one edited line in a copy of the RTL, built and run with the unit bench named beside it. The results
are given below.

==================  ============================================================  ==================  ==========
File                Edit                                                          Bench               Result
==================  ============================================================  ==================  ==========
kvp_scanner         ``lane_sep`` without ``is_cr``                                tb_parser           killed
kvp_scanner         ``first_eol_cr`` without ``eol_cr``                           tb_parser           killed
kvp_scanner         ``carry_cr`` held at 0                                        tb_parser           killed
kvp_decimal_length  ``in_length`` of 8 in place of 7                              tb_decimal_length   killed
kvp_decimal_length  ``out_ok`` without the limit                                  tb_decimal_length   killed
kvp_decimal_length  ``out_block_bytes`` of value plus 1                           tb_parser           killed
kvp_parse_context   write-back leaves ``state_valid`` low                         tb_parser           killed
kvp_parse_context   open issue leaves ``state_valid`` unchanged                   tb_parser           survived
kvp_parse_context   ``stage1_seq`` without the ``issue_open`` term                tb_parser           killed
kvp_token_align     ``KIND_END`` in place of ``KIND_CLIENT_ERROR``                tb_parser           killed
kvp_line_carry      ``last_row`` one row late                                     tb_parser           killed
==================  ============================================================  ==================  ==========

The survivor is the mutant
``s/state_valid\[issue_conn\] <= 1'b0;/state_valid[issue_conn] <= state_valid[issue_conn];/``. It stays in the list
as a survivor, because section 2 shows that no input sequence after a reset tells it from the RTL. Its two logs match
the RTL's line for line, apart from the source path and the run time that Verilator prints at ``$finish``.

2 Why the clear cannot be observed
==================================

The argument below is written from ``kvp_parse_context`` at commit 6a6b7b1. It was not checked by a formal tool.

``state_valid`` is read in two places only, both in the issue cycle of a context that is not forwarded::

  stage1_zero   <= issue_open || !state_valid[issue_conn] || state_zero[issue_conn];
  stage1_seq    <= (issue_open || !state_valid[issue_conn]) ? 16'd0 : sequence_number[issue_conn];

A forwarded context takes its state and sequence number from the write-back, and no output depends on
``state_valid`` in any other way. The read of the opened packet's own issue is masked by ``issue_open``. Note that
this read sees the valid bit before the clear, because both happen at the same edge, so the clear was never a second
guard for the opened packet itself. The run record mutants-1, section 2, assumed otherwise, and the ``stage1_seq``
mutant above is killed by the random rounds for that reason.

Two facts about the connection flags carry the argument. They involve neither ``state_valid`` nor the mutated line,
so they hold in both designs.

**Fact A.** A context that is not forwarded issues only for a connection whose ``busy`` bit is low. For
``take_direct`` this is in its own term ``!busy[pkt_conn]``. For ``issue`` it follows from the invariant that a valid
header has ``header_blocked`` equal to ``busy[header_conn]``. Reset clears ``header_valid``, so the invariant holds
after reset. ``pkt_ready`` is registered from the same value as ``header_valid``, so a header is taken into the slot
only while the slot is empty, and then neither ``issue`` nor ``forward`` can fire in that cycle and ``take_direct`` is
false. ``header_blocked`` is then loaded with ``busy[pkt_conn]``, or 0 when a write-back of that connection falls in the
same cycle, which is exactly the next value of ``busy[pkt_conn]``. While the header waits in the slot, the only
change to either bit is a write-back of its connection, which clears both. The header leaves by ``issue``,
``forward`` or ``merge_take``, after which the invariant holds vacuously.

**Fact B.** ``busy[c]`` is cleared only by reset, which also clears both valid bits, or by a write-back of
connection ``c``.

Let ``V`` be the RTL's ``state_valid`` and ``V'`` the mutant's, and suppose every other register matches up to some
cycle. The next value of a bit ``c`` in each design is given below.

==========================================  ======================  ======================
Event at the edge for connection c          RTL                     mutant
==========================================  ======================  ======================
reset                                       0                       0
issue with the open flag                    0                       old ``V'[c]``
write-back, no open issue of c              1                       1
none of these                               old ``V[c]``            old ``V'[c]``
==========================================  ======================  ======================

A write-back and an open issue of the same connection in one cycle is the issue row, where the mutant keeps its old
bit in place of the write-back's 1. So the bits can come to differ only at an open issue of ``c``, which also sets
``busy[c]``. They stay apart at most until the next write-back of ``c``, which by Fact B is the first edge that can
clear ``busy[c]`` again. Hence ``V[c]`` and ``V'[c]`` differ only while ``busy[c]`` is high. By Fact A, no unmasked
read of ``state_valid[c]`` happens then, so every read returns the same value in both designs, and every other
register and every output stays equal in the next cycle too. By induction from reset, the mutant is equivalent to the
RTL at the module's ports for every input sequence that starts with a reset, whether or not every issued packet is
written back. The argument does not depend on the parser around the module.

3 The new bench case
====================

The parser bench now ends, after its reset test, with a case for the open flag behind a packet in flight. Twelve
connections first send four random commands each. Then each ends with an unfinished line (for example ``get fo`` or
``set key 0 0 5``) and sends at once a packet with the open flag, holding part of six random commands, and a third
packet with the rest. The interface specification, section 3.6, allows this order, because the unfinished line has
no reply or punted command that must leave first. The open header waits in the slot for the first packet's
write-back and takes its context by forwarding, and the third packet is merged behind it. In a scratch copy of the
bench that printed these events, all 24 open headers of the two seeds were forwarded, and 23 of the 24 third packets
were merged. The trace of seed 1 (``+trace``) shows the forward of connection 1::

  24150: context pkt 1/0 c1 slot 1 c1 b1 q0 issue 0 forward 1 direct 0 wb 1 c1 ctx 0 c1 ready 0 early 0

The case fails on the RTL with both seeds, and the mutant gives the same error lines. The RTL was also run with seeds
3 to 5 (``SEEDS="3 4 5" bash tests/unit/parser/run.sh tb_parser``). There, too, the warm-up before the open added no
error to the rate misses, the context-read check stayed silent and the case failed. It runs last, so the earlier
phases keep their random streams. The mutant script's reference signature thus holds the two rate misses, the first 18
error lines of this case and the FAIL line, because the bench prints at most 20 errors.

4 The context-read check
========================

Fact A is also checked in the parser bench on every cycle, through the hierarchy: a context that issues without
forwarding for a connection whose ``busy`` bit is high is an error. It raised no error on the RTL or the mutant with
seeds 1 and 2. It was seen to fail once on a scratch copy whose ``take_direct`` ignores ``busy``::

  ERROR at cycle 129: context read of a connection with a packet in flight

That copy was not committed.

5 Open flag ignored on a forwarded context
==========================================

The new case found an RTL fault. The ``forward`` branch of the issue stage loads ``stage1_zero``, ``stage1_state``
and ``stage1_seq`` from the write-back without looking at ``issue_open``. An opened packet that forwards therefore
continues the old connection, with its carried bytes and its sequence number. From seed 1::

  ERROR at cycle 24791: open behind an unfinished line: connection 1 G item 0
    expected G0:E3
    received G4:K:foget

The carried ``get fo`` is joined to the first line of the new connection, and the numbers go on from 4 where the
interface specification, section 3.6, asks for 0. All twelve connections failed in both seeds, as counted in the same
scratch copy with every error printed. The case stays in the bench as a listed miss and stands on the pending list
under unit-parser. The RTL is unchanged here. The random rounds open a connection only after the previous phase has
drained, never with a packet of it in flight, so the bench did not see this before.

6 Not done
==========

No formal proof of the equivalence in section 2 was run, by the equivalence checker or otherwise. The argument rests
on reading the module. The mutant was run with seeds 1 and 2 only, as the mutant script uses them. The fault of
section 5 is not mended, and the mutant lists of the other unit benches were not run again, as nothing they build
changed.

7 Fix of the forwarded open context
===================================

Commit 541208e mends the fault of section 5. The ``forward`` branch now honours ``issue_open`` as the branch that
reads the memory does::

  stage1_zero   <= issue_open || wb_zero;
  stage1_seq    <= issue_open ? 16'd0 : wb_seq;

No other path carries the old connection into an opened packet. The line carry chooses its carried rows, its row
reads and the row kept in flops from the context's mode and carried length, which are now zero. A merge needs a header
without the open flag. The early row read is made only for a context that is not already known, and a forwarded one
is.

The parser bench was run on the fix with seeds 1 to 5 (``bash tests/unit/parser/run.sh tb_parser``). The last case
now fails only on connections 4, 6, 13 and 17, where all twelve failed before. Their unfinished lines are
``set key 0 0 5`` and ``get abc def\r``, which send output before the packet ends, because the specification,
section 5 case 2, carries only the unfinished token. In seed 1 the first twelve bytes of the storage line on
connection 4 leave in five punt chunks with sequence number 4 in cycles 24291 to 24295, and the write-back that the
open header forwards follows in cycle 24296. The get line sends the keys ``abc`` and ``def`` with the old sequence
number in the same way. The specification, section 5 case 2, lets the classifier reuse an
index only after such replies and punted commands have left, so the case drives an order that the specification
excludes. The bench's model drops the unfinished line whole, so it reports the keys as extra items, the new
connection's first punted command as a first chunk inside a command and a punt wait that counts the old line. The
lookup latency of the specification, section 8.1, requires the keys to go out before the line ends, so no parser
state can hold them back. The case stays in the bench as a listed miss, and its stimulus or model is not changed here.

The lines of the case were counted in a scratch copy of the bench that prints every error and names the
connection of a misplaced first punt chunk. The counts are given below.

====  ======================================  ======================================
Seed  Before the fix (6a6b7b1)                After the fix (541208e)
====  ======================================  ======================================
1     33 lines, all twelve connections        6 lines, connections 4, 6, 13 and 17
2     33 lines, all twelve connections        5 lines, connections 4, 6, 13 and 17
3     31 lines, all twelve connections        6 lines, connections 4, 6, 13 and 17
4     28 lines, all twelve connections        5 lines, connections 4, 6, 13 and 17
5     27 lines, all twelve connections        6 lines, connections 4, 6, 13 and 17
====  ======================================  ======================================

A scratch copy of the bench that ends its unfinished lines with ``set`` and ``get abc`` in place of those two, so
that the old connection sends nothing before the open, passes the case with seeds 1 to 5 on the fix and fails it with
seeds 1 and 2 on commit 6a6b7b1. Its only error lines on the fix are the two rate misses of the pending list. That
copy was not committed.

The mutant script now holds two mutants of the new terms, each of which drops ``issue_open`` from one line (commit
9d9b3c6). Both were killed in the run of the script on the fix, which ended in ``12 passed, 1 failed`` after 9
minutes. The survivor of section 2 stays, because its argument reads ``state_valid`` only outside the ``forward``
branch, and that still holds.

The engine's RTL targets were run on the fix (``JOBS=2 bash scripts/rtl_targets.sh``). The ten runs gave the same
results as the pending list, with no new failure. The summary lines are given below::

  PASS +test=linerate (uncontended keys timed 72, latency max 5, key store waits 0)
  FAIL +test=core_reset (uncontended keys timed 27, latency max 9, key store waits 0)
  FAIL +test=edge (uncontended keys timed 35, latency max 18, key store waits 0)
  FAIL +test=random +seed=1 (uncontended keys timed 26, latency max 11, key store waits 0)
  4 passed, 6 failed

The workload run fails on its byte rate alone, at 15.714 bytes and 0.5043 keys per cycle in its slowest slice, and
apb_reset and the second random run reach latencies of 10 and 11. The four-state start-up simulation
(``make four-state``) passed, with 3419 core and 319 APB output samples.

The fence bypass of the token walk (``fence_hold`` and the stage's fence) was read and not changed. It holds a
fence set by the old connection for two cycles and could punt the first command of an opened packet if that set came
from the old connection's last step, but only a punted command still in the slice can cause that, which the
specification excludes as above. It was not simulated.

The slice was placed on the fix (``make slice-place FLOW_THREADS=4``) with setup WNS +40.1 ps and hold WNS +11.0 ps
at SS, TNS 0, and 90,195 cells, as the placed report gives them.

8 Stimulus of the open case
===========================

Two of the case's unfinished lines (``set key 0 0 5`` and ``get abc def\r``) had already sent punt chunks or keys
when the open flag followed, which the interface specification (section 3.6) excludes: the classifier opens a
connection only when nothing of it is outstanding. They were replaced by ``set`` and ``get abc``, which have sent
nothing. With the fix of 541208e every connection of the case then passes on seeds 1 to 5, and only the two listed
rate checks fail.
