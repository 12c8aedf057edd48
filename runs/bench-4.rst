.. ----------------------------------------------------------------------------
.. bench-4.rst  Key-store assertion on the RTL target runs
.. ----------------------------------------------------------------------------

==============================================
bench-4: the key store waits behind its writes
==============================================

Run ``scripts/rtl_targets.sh`` and ``scripts/rtl_targets.sh --cases`` at commit b8f3d42, 2 jobs.

1 Change since bench-3
======================

Each slice probe of the RTL targets now reads the reply path's ``key_store_wait``, which is high in the cycle after a
header read of the key store was due and did not get the port. A concurrent assertion fails the run on every such
cycle, and the run prints the total as ``FIGURE key_store_waits``. The design review's R2 asks for exactly this check.

The failing case holds slice 0's count of written rows at zero for 100 cycles of the fence run (``+key_store_hold=100
+key_store_hold_at=200``), so that header reads falling due in that window wait as they would behind a late write. The
fence run passes without it. With it the run ends in ``BENCH FAIL 77 errors``, and all 77 are the new assertion in
slice 0::

  key store of slice 0 held for 100 cycles from cycle 252
  BENCH FAIL cycle 276: slice 0 key store access waited for the port

2 Result
========

The assertion fails on six of the ten runs. The waits per run are given below, beside the lookup-latency result of
bench-3, which is unchanged.

=================  ======================  =================  ================
Run                Key-store waits         Latency worst      Result
=================  ======================  =================  ================
test=workload      14                      6                  FAIL
test=linerate      79                      7                  FAIL
test=fabric        0                       6                  PASS
test=misses        0                       6                  PASS
test=fence         0                       5                  PASS
test=core_reset    23                      9                  FAIL
test=apb_reset     4                       18                 FAIL
test=edge          0                       31                 FAIL (latency)
test=random 1      1                       19                 FAIL
test=random 2      2                       19                 FAIL
=================  ======================  =================  ================

The workload's first waits fall on slices 1, 5 and 2 within a few cycles of each other::

  BENCH FAIL cycle 1523: slice 1 key store access waited for the port
  BENCH FAIL cycle 1523: slice 5 key store access waited for the port
  BENCH FAIL cycle 1525: slice 2 key store access waited for the port

3 Cause
=======

A build of the bench with the wait's two causes printed beside each failure (not committed) gave the same counts on the
six failing runs, and every wait had the write buffer full. The key store gives a header read the port ahead of its
two-row write buffer, but a new key row that arrives at a full buffer forces the oldest row out, and the read waits a
cycle. No wait came from a read of a row still in the buffer. The unit bench of the reply path holds the same assertion
on its four line-rate workload cases and passes. Why the top's traffic fills the buffer where the unit bench does not
was not examined, and the reply path is unchanged by this run.

The failing case ran only on slice 0 and on the fence run. The key-rate figure of the workload was not measured again.
