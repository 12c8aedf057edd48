.. ----------------------------------------------------------------------------
.. mutants-5.rst  Slice survivors caught by new edge and fabric lines
.. ----------------------------------------------------------------------------

=====================================================================
mutants-5: two slice survivors caught by new lines of edge and fabric
=====================================================================

Run at 4 jobs, each sign-off run with its own folder under ``build/signoff/``:

* ``signoff run signoff/kvp_slice.toml --only lock,design,bench,mutants --out build/signoff/m.slice -j 4`` at commit
  f72a2a4;
* ``signoff run signoff/ballast_kvp.toml --only lock,design,bench,mutants --out build/signoff/m.top -j 4`` at commit
  19b00c5;
* the slice's run again at 19b00c5 (``build/signoff/m.slice2``).

The draws use the sign-off command's fixed seed with no mutant kept or excluded. The slice's draw is that of
mutants-4. The top's differs from the 16th mutant on, because the punt merge's RTL changed after aa68e88 (commits
f215e3e and ca13c46, the round-robin copies and the row multiplexers by group), and this branch holds that RTL.

1 Survivors taken up
====================

The slice's draw of mutants-4 left five survivors, all in slice 0, the instance through which the top bench tests the
slice. Two of them change outputs that the specification fixes, and each gained a line of traffic in an existing case.
Both cases are written by ``model/gen_cases.py``, so the number of bench runs stays at twelve.

* Number 4, ``kvp_line_carry.sv:699``, bit 3 of the byte count inverted in the lane mask of lane 11 of the second
  word of a pair. It differs from the RTL for a short last word of 4 to 7 or 12 to 15 bytes that passes in a pair.
  Before this change slice 0 paired such a word once, in the fabric run, with 15 bytes and text in lane 11. The third
  fabric line of slice 0 is now 60 bytes long, so its last word holds 12 bytes with the LF in lane 11, and the word
  still passes in a pair. A copy of the RTL with the mutant written in by hand, in slice 0 only, loses that line end,
  and the run stops with no progress for 5,000 cycles. The same copy passes the earlier fabric case, and the RTL
  passes the new one.
* Number 29, ``kvp_get_fanout.sv:792``, bit 2 of the one-hot slot select of the completion errors stuck at 1. Every
  completion then also writes its error flag into the third slot, which matters only while four completions wait for
  the reply walk and two of them differ in the flag. Before this change no completion of slice 0 had another waiting
  ahead of it. The edge run now sends slice 0 ten gets of one key each, behind a 6,000-byte value that fills the
  reorder buffer while egress is blocked. Once egress opens, the short values complete one every two cycles while the
  walk passes a miss and an END for each, and the fourth, a value with an error, completes four deep. The sign-off
  command's own model of m.slice with ``+signoff_mutant=29`` fails on the clean reply before it, and passes with no
  mutant on::

    BENCH FAIL cycle 8393: egress slice 0 connection 46 seq 6: error flag 1, expected 0

The first form of the edge lines (commit c086891) had an empty value in the fourth place. It was written against a
hand copy that set the third slot only when a completion landed in it, and the sign-off draw's mutant, which writes
the third slot on every completion, passed it in m.slice. Commit 19b00c5 puts the value with an error there.

2 Results
=========

The sign-off reports read::

  m.slice   FAIL  mutants    all: 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20
                  pending/all: nothing fails under the pending row kvp_slice:mutants:all: remove the row
  m.top     OPEN  mutants    all: 80 % (at least 85), 24 of 30 caught; control 80 %, 16 of 20
  m.slice2  FAIL  mutants    all: 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20
                  pending/all: nothing fails under the pending row kvp_slice:mutants:all: remove the row

The bench passed in every run (15 of 15 items in 136 s and 130.6 s at the slice, 16 of 16 in 112 s at the top). The
slice's draw took 541.5 s and 499.1 s, the top's 789.9 s. The slice's runs fail only on their pending row, which is
removed from signoff/pending with this record. The figures of mutants-4 (its runs slice.mutants and top.mutants) and
of these runs are given below.

==============  =======  =================  ==================
Run             Commit   All, of 30 caught  Control, of 20
==============  =======  =================  ==================
slice.mutants   aa68e88  25                 19
m.slice         f72a2a4  26                 19
m.slice2        19b00c5  27                 19
top.mutants     aa68e88  25                 16
m.top           19b00c5  24                 16
==============  =======  =================  ==================

3 Survivors left
================

The slice's survivors after 19b00c5 are listed below.

* ``kvp_lane_stage.sv:249`` (number 9), the punt stage's wait count reset to 2, so the slice's own punt beat takes
  the first contended slot after reset from a through beat. The interface specification, section 4, orders the
  stage's slots, but the top bench sees only the punt port, where the order of different slices' beats is free, so a
  check would have to watch slice 0's lane ports inside the top. Not worked on.
* ``kvp_clock_gate.sv:11`` (number 14), the clock of one end-row clock gate of the reply walk inverted. Not analyzed.
* The word-last memory of the response assembler (number 23), bit 0 of a write's constant inverted. Not analyzed.

The top's draw catches 24 of 30 against 26, and so the top's miss grows by one over mutants-4. Its six survivors are
these.

* ``kvp_get_fanout.sv:380`` (number 2), ``kvp_scanner.sv:36`` (number 17), ``kvp_clock_gate.sv:11`` (number 15) and
  ``kvp_sync.sv:17`` (number 23) are those of mutants-4 (the record of bench-7, section 4): two are argued to change no
  output, one needs scan mode, and one changes only the latency of a fence clear.
* ``kvp_punt_merge.sv:96`` (number 16), bit 53 of an 81-bit row multiplexer of the punt merge's head inverted. It is new
  in this draw. In the model that the sign-off command writes (``mutants/mutated.v``), only bit 80 of that
  multiplexer's output is read, and the grant head's other bits come from other multiplexers, so the inverted bit
  drives no net. The sign-off command did not try survivors for such differences, because the design is too large.
  This was read in the written model, not proved.
* ``kvp_line_carry.sv:378`` (number 6) stops a short last word from passing in a pair in slice 6. It changes no reply
  or punt, only the cycle in which the word enters the token walk. A rate check was tried on a copy of the bench and
  not kept. A phase of get lines of 127 bytes, one line a packet, offers each slice 127 / 8 = 15.875 bytes per cycle.
  With the mutant in slice 6, that slice still took 10,160 bytes in 640 cycles, 15.875 bytes per cycle, as did five
  other slices, so the lost pair does not slow it on that traffic. Slices 0 and 3, in the other row and without the
  mutant, took 15.850 bytes per cycle (641 cycles), so the check as written would also fail on the RTL.

No test can catch number 16 in that model, and the rate trial showed no effect of number 6, so the top's bar is not
reached with this draw.

4 What was not run
==================

Only the lock, design, bench and mutant checks ran. Coverage and the gate-level runs were not repeated on the new
cases. The survivors 9, 14 and 23 of the slice's draw were not worked on.
