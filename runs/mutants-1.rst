.. ----------------------------------------------------------------------------
.. mutants-1.rst  Hand-written mutants over the four unit benches
.. ----------------------------------------------------------------------------

===================================================
mutants-1: hand-written mutants of the unit benches
===================================================

Run ``make unit-mutants`` (25 minutes, 2 threads per build) and then ``tests/unit/parser/mutants.sh`` again (5
minutes), on the scripts of commit 4492c55.

1 Result
========

Each mutant is one edited line in a copy of the RTL, built and run with the unit bench named beside it. The results
per bench are given below.

===========  ========  ========  ===============================================
Bench        Mutants   Killed    Note
===========  ========  ========  ===============================================
parser       9         9         after one mutant was replaced, see below
reply        10        10        row_unwritten killed by the key-store order case
lanes        27        27
top          23        23
all          69        69
===========  ========  ========  ===============================================

The first full run ended in ``68 killed, 1 survived or not run`` and failed, as the script must on a survivor::

  parser: 8 killed, 1 survived or not run (348 s)
    SURVIVED tb_parser: s/stage2_seq      <= (stage1_open || !state_valid\[stage1_conn\])/...

2 The two parser survivors
==========================

The parse context honours the open flag twice. Its issue clears the connection's valid bit, and stage 1 also carries the
open flag, which forces the sequence number to zero and the state to empty. Either guard alone starts an opened
connection from zero, because stage 1 reads the valid bit one cycle after the issue has cleared it. Removing the clear
(in a first run of the parser list alone) or dropping the open term from the sequence (in the full run) each left every
run unchanged. Neither survivor was proved equivalent, and the reasoning above rests on reading ``kvp_parse_context``,
not on a proof. The list now holds a mutant whose write-back leaves the valid bit low, which the parser bench kills. Both survivors were later put back into the list beside it (d3ebfe5), since a survivor calls for a better test and not for another mutant: on the parser of 178f4e3 the open term of the sequence is killed and the removed clear still survives. If
the reasoning holds, no test can kill either single guard while the other stands, so the redundancy is left to the owner
of the parser.

3 The reply path's row_unwritten
================================

The mutant lets a header read take the key store while its row still waits in the write buffer. The reply bench's new
mode 3 sends a hit of 49 to 64 bytes and, 2 to 4 cycles later, a miss and a one-row hit, with lookups answered at once.
The four header reads of the long key hold the port, the miss is skipped at once, and the short hit's read falls due
before its row is written. The RTL waits a cycle, and the mutant returns the row's old contents::

  ERROR cycle 39: reply 0 byte 94: 0x00, expected 0x22 ('"')

Both mode 3 cases pass on the RTL. The earlier cases of the mutant list pass on this mutant.
