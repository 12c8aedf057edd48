.. ----------------------------------------------------------------------------
.. bench-7.rst  Workload at 7 hits in 16, virus and value bound
.. ----------------------------------------------------------------------------

=======================================================================
bench-7: the workload off the value channels' bound, and the new virus
=======================================================================

Run at 4 jobs, each sign-off run with its own folder under ``build/signoff/``:

* ``signoff run signoff/ballast_kvp.toml --only lock,design,bench --out build/signoff/top.bench -j 4`` and the same
  for ``signoff/kvp_slice.toml`` (``slice.bench``), the row bench-7;
* ``--only lock,design,coverage`` at both levels (``top.coverage``, ``slice.coverage``), the row coverage-2;
* ``--only lock,design,mutants`` at both levels (``top.mutants``, ``slice.mutants``), the row mutants-4;
* ``--only lock,design,gatesim`` at both levels (``top.gatesim``, ``slice.gatesim``) on the netlists of the
  snapshots under ``build/`` (the synthesized and final netlists of top-route-12 and slice-route-3), the row gatesim-2;
* ``scripts/rtl_targets.sh`` and ``scripts/rtl_targets.sh --cases``, whose binary also ran the failing cases below.

The bench, coverage and mutant runs are at commit aa68e88. The slice's gate-level runs are at d74bd3d, whose edge
run lacks the error value on connection 13 and the errors behind blocked egress, and the top's ran at both commits.
The RTL is the frozen RTL of 82bec24.

1 Cause
=======

The plan set the workload at one hit in two lookups. A row's value channel carries one beat per cycle, and four
slices at 0.5 keys per cycle with one hit in two ask it for exactly one beat per cycle, so 16 bytes per cycle and 0.5
keys per cycle per slice meet only at the channel's bound (design review, R11). At 31 bytes of line a key the slowest
slice took 15.714 to 15.761 of 16 bytes per cycle (bench-6). That one miss also stopped the sign-off command's
coverage (it counts only passing runs), its mutants (no draw while a run fails with no mutant on) and the workload's
gate-level runs, at both levels.

2 Fix
=====

The workload and the power virus use 7 hits in 16 lookups, the largest fraction in sixteenths below
1 / (4 x 0.516) = 0.484. Each value channel is then asked for 4 x 0.516 x 7/16 = 0.90 beats per cycle
(specification, section 8.3). Both runs keep both checks: 16 bytes per cycle into every slice and at least 0.5 keys
per cycle.

One hit in two stays in test=value_bound, the old workload traffic, which checks what the specification states for
it: each value channel carries a beat in at least 97% of the steady cycles, and every slice issues at least 0.5 keys
per cycle and no more than 2% above the 0.5 that the channel allows. Each check was seen to fail once on a wrong bound
given as a plusarg that replaces the case file's setting::

  +test=value_bound +S_value_busy_min_permille=1010
  BENCH FAIL cycle 3545: value channel 0 carried 1.0000 beats per cycle, below 1.010, so it is not the bound
  +test=value_bound +S_bound_keys_permille=450
  BENCH FAIL cycle 3545: slice 0 issued 0.5049 keys per cycle, above the 0.450 that the value channel allows
  +test=value_bound +S_keys_min_permille=510
  BENCH FAIL cycle 3545: slice 0 issued 0.5049 keys per cycle, below 0.510

The virus has traffic of its own: packets of two beats that end inside a key or inside the next line's ``get``, 8
connections per slice in turn, lines of 48 keys of 6 to 16 bytes and values of 11 to 26 bytes. Each packet writes its
connection's parse state and carried row at its end and reads them back at the next packet. Packets of one beat were
tried first and kept 15.68 to 15.94 bytes per cycle, because the token walk has one spare step in a packet's four
cycles. Values of 13 to 28 bytes and of 17 to 32 bytes left 15.72 and 14.32 bytes per cycle. The SRAM access assertion
now judges the virus alone, and prints the workload's shares.

The sign-off draws that the passing bench made possible left survivors, and the edge and fence runs gained tests for
them: the largest key, one byte more and a 15,000-byte value on every slice, an error value followed by clean replies
on connection 13 of every slice, values with errors piled up behind blocked egress, a last phase in which every slice
punts 12,000 bytes of storage commands and each row must take at least 40% of the punt port's beats (the interface
specification's fair alternation), and a core reset of three cycles between a FENCE_CLEAR write and its request, which
must be answered as dropped. The punt share check fails on a wrong bound::

  +test=edge +S_punt_share_min_permille=600
  BENCH FAIL cycle 9638: punt port: row 0 took 1570 of 3141 beats while both rows punted, below 0.60

3 Results
=========

The sign-off reports read::

  top.bench       PASS  bench      16 of 16 items passed, 90 s
  slice.bench     PASS  bench      15 of 15 items passed, 82 s
  top.coverage    PASS  lines 98.708 % (2369 of 2400), branches 98.3 % (983 of 1000)
  slice.coverage  PASS  lines 98.685 % (2176 of 2205), branches 98.375 % (908 of 923)
  top.gatesim     PASS  gatesim    24 of 24 items passed, 248 s (d74bd3d)
  top.gatesim3    PASS  gatesim    24 of 24 items passed, 282 s (aa68e88)
  slice.gatesim   PASS  gatesim    24 of 24 items passed, 1169 s (d74bd3d)
  top.mutants     OPEN  all: 83.333 %, 25 of 30 caught; control 80 %, 16 of 20
  slice.mutants   OPEN  all: 83.333 %, 25 of 30 caught; control 95 %, 19 of 20

Every gate-level run passes from three random starts and from all ones. The coverage runs of d74bd3d gave 98.542% of
the top's lines and 98.2% of its branches, and failed only on their pending rows, which named a miss that no longer
exists. The figures of the bench runs are given below.

=================  ==================================================  ==================================================
Run                Before (bench-6)                                    After (bench-7)
=================  ==================================================  ==================================================
test=workload      FAIL, 0.5043 keys and 15.714 bytes per cycle        PASS, 0.5156 keys and 16.000 bytes per cycle,
                                                                       3,402 cycles
test=virus         PASS with the byte rate reported, 0.5043 keys and   PASS, 0.5152 keys and 16.000 bytes per cycle,
                   15.714 bytes per cycle, 3,495 cycles, steady state  2,899 cycles, steady state 2,301 cycles (174.0 to
                   2,336 cycles                                        2,343.8 ns)
test=value_bound   none                                                PASS, channels 1.0000 beats per cycle, 0.5043 to
                                                                       0.5049 keys and 15.714 to 15.761 bytes per cycle
test=edge          PASS, 3,917 cycles                                  PASS, 9,610 cycles, punt row share 0.500
=================  ==================================================  ==================================================

The twelve runs took 23.6 s one after another in the top's sign-off bench, within the 40 s that the sign-off command
allows.

The shares of steady cycles in which each SRAM is accessed are given below for slice 0 (every slice within the
ranges of the specification, section 8.3).

==============  ================  ================
SRAM            bench-6 virus     bench-7 virus
==============  ================  ================
parse state     2.1%              25.0%
line carry 0    1.2%              25.0%
line carry 1    0.9%              12.5%
key store       75.6%             74.1%
reorder buffer  50.0%             73.7%
==============  ================  ================

The key store loses 1.5 points, because a tenth of the lookups no longer hits. Every other macro gains.

4 Mutants left
==============

The top's draw catches 25 of 30 against 26. Before the new tests it caught 22: the readback in slice 3, the punt
merge's round robin and the reset mark of the fence clear are caught now. The five left are these.

* ``kvp_get_fanout.sv:380``, bit 1 of a hundreds digit plus three stuck at 0, in stage 6 of the length's conversion.
  At that stage the length has shifted in bits 19 to 10 at most, 511 or less, so the hundreds digit is at most 5, and
  5 + 3 = 8 has bit 1 clear. The mutant changes no output. It is argued, not proved.
* ``kvp_scanner.sv:36``, lane 15 taken as valid for a line feed. The scanner's first line end is read by no other
  unit, and every later user masks the line-feed lanes by the word's byte count. Argued, not proved.
* ``kvp_clock_gate.sv:11``, a clock gate's test enable stuck at 0. The bench holds ``scan_en`` low, so it cannot show;
  the sign-off command sets such mutants aside when its analysis finishes, which it does not on this design.
* ``kvp_sync.sv:17``, the fence clear's synchronized request stuck at 1. The request's tag toggles with every write
  and the core side starts a clear on a changed tag too, so every clear still completes once; only its latency
  changes.
* ``kvp_line_carry.sv:378``, a short last word no longer passes in a pair. This costs a cycle only after a stall and
  only at a packet end with a short word, where no run measures the rate.

The slice's draw catches 25 of 30. Before the error value on connection 13 it caught 24; that value catches the
mutant that leaves the connection's reply error flag set after its END. The survivors change the punt stage's first
arbitration after reset, a clock gate's clock polarity, the lanes of a short last word in a pair, a write of the
response assembler's word-last memory, and a slot of the completion errors, which the values with errors piled up
behind blocked egress did not reach.

Mutants-5 catches the lanes of a short last word in a pair and the slot of the completion errors with new lines of
the fabric and edge runs, and gives the survivors of both levels after them.

5 What was not run
==================

The power and IR checks were not run on the new virus, so the power and drop figures of the specification, section
11, still rest on the virus of bench-6. The mutants are not in CI: the top's draw took 743 s and the slice's 497 s at
4 jobs, 20.7 minutes together, more than CI's 20 minutes on their own.

The RTL targets (``scripts/rtl_targets.sh``) pass on workload, value_bound, linerate, fabric, misses and fence and fail
on virus (SRAM access only) and on core_reset, apb_reset, edge and both random runs (lookup latency only, up to 18
cycles), the listed miss rtl-targets. The failing case of the key-store assertion still fails as expected, and the
reference model's 47 tests pass. The whole of ``make ci`` was not run, because its two groups take 8 threads; its
steps that read the bench or the cases were run one by one as above.
