.. ----------------------------------------------------------------------------
.. coverage-1.rst  First line and branch coverage of the RTL
.. ----------------------------------------------------------------------------

=======================================
coverage-1: line and branch coverage
=======================================

Run ``make coverage-report JOBS=2`` and ``make coverage JOBS=2`` at commit dcf9bbc. The report took 15.5 minutes and
the sign-off check 3.6 minutes.

1 Result
========

The report merges 58 count files, one per run: the ten runs of the top bench, ten parser runs (two benches, five
seeds), seven lane benches, 27 reply cases and four top benches. Every RTL file with a procedure or a branch is listed
below. Lines are statement lines, and branches are the arms of every if, case item and conditional expression. A
point counts once however many instances its module has.

===============================  ===================  ========  ===================  ========
Module file                      Lines                %         Branches             %
===============================  ===================  ========  ===================  ========
kvp_get_fanout                   317 of 332           95.5      135 of 141           95.7
kvp_response_assembler           274 of 283           96.8      121 of 123           98.4
kvp_token_align                  597 of 604           98.8      198 of 203           97.5
kvp_apb_regs                     107 of 109           98.2      48 of 49             98.0
21 other files                   961 of 961           100.0     428 of 428           100.0
all RTL                          2,256 of 2,289       98.6      930 of 944           98.5
===============================  ===================  ========  ===================  ========

The top bench alone gives 97.6% of lines and 97.5% of branches. The unit benches add the rest, most of it in
``kvp_token_align``. The package, the clock gate and SRAM wrappers and ``kvp_value_port`` hold no procedure or branch
and are not counted. No exclusion was applied.

Two runs of the top bench (workload and linerate) and five parser runs fail their rate checks, and their counts are
included, because the traffic they drive is checked byte for byte before the rate is judged.

2 Points not reached
====================

``build/coverage/uncovered.txt`` lists 47 points. Of these, 28 are in functions that only set parameters
(``digits_of``, ``flags_done`` and ``length_done`` of ``kvp_get_fanout`` and ``text`` of
``kvp_response_assembler``), which run at elaboration and never in simulation. The others are listed below.

* The wrap arm of ``key_next`` and the second arm of ``key_span`` in ``kvp_get_fanout`` show no count, although the key
  pointers wrap many times in the reply cases. Both arms end in ``return``. A small module that calls a copy of
  ``key_next`` on every clock gave the same result in Verilator 5.046: over 200 calls the pointer wrapped four times,
  the wrap arm counted 0 and the other arm 196. The count of an arm that leaves its function by ``return`` is lost, so
  no test can reach these four points in this report.
* Five arms of the storage-command length scan of ``kvp_token_align`` (lines 685 to 734 and 976). The arm of line
  693 takes a length token of more than 16 bytes. The other four were not analyzed.
* The ``default`` arm of the fence-clear state machine of ``kvp_apb_regs``, which only the two unused state codes
  reach.

3 Sign-off check
================

The sign-off command's coverage check counts only the top bench's runs, and only when every run passes. It stopped at
the workload run's byte-rate miss and gave no figure::

  OPEN  coverage     1 of 2 items passed, 211 s
          error run: run test=workload of kvp_tb does not pass: BENCH FAIL cycle 3544: slice 0 took 15.754 bytes per cycle, below 16

It stands in signoff/pending with the report's figure until the workload and line-rate runs pass.
