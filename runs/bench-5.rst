.. ----------------------------------------------------------------------------
.. bench-5.rst  Key store without header-read waits
.. ----------------------------------------------------------------------------

===============================================
bench-5: no header read waits for the key store
===============================================

Run ``scripts/rtl_targets.sh``, ``scripts/rtl_targets.sh --cases`` and ``signoff run signoff/ballast_kvp.toml --only
lock,design,bench --out build/sb -j 2`` at commit 3eddd4a, 2 jobs. The same runs at e5ff36a, the commit before the
change, give the figures before. The slice was placed at both commits with ``make slice-place FLOW_THREADS=4`` and
reported with ``make build/kvp_slice/7_place.timing.rpt``.

1 Cause
=======

In bench-4 every wait had the key store's two-row write buffer full. A header read takes the port first, and a key
row that meets it waits in the buffer. A row that arrived at a full buffer forced the oldest row out, and the read due
in that cycle waited. One-row keys of the workload need 0.5 writes and 0.25 reads per cycle on average, so the buffer
filled only when header reads came close together. A key of two rows needs two writes and, for a hit, two reads, which
can exceed the port's one access per cycle.

2 Change
========

The write buffer holds six rows. Every key chunk reserves a row when the get stream accepts it and releases it when the
row is written, and ``get_ready`` drops before the rows in the s1 register and the buffer could fill the buffer. A row
therefore never meets a full buffer, and the forced write is gone. Where the port cannot keep up, the key stream waits
for the buffer instead of a header read waiting for the port. Rows reach the store in arrival order, so a counter of
written rows replaces the address held with each buffered row.

The buffer's depth was chosen on the line-rate run, whose keys of 6 to 32 bytes load the port most. Trial builds of the
top bench (linerate and workload runs only, not committed) gave the figures below.

==========  =====================  ================================  =======  ===============
Rows        Lowest slice B/cycle   Slices below their bytes before   Cycles   Key-store waits
==========  =====================  ================================  =======  ===============
2 (before)  15.066                 \-                                2,747    79
4           15.069                 7 of 8, by up to 0.047            2,754    0
5           15.057                 3 of 8, by up to 0.020            2,747    0
6           15.066                 none                              2,747    0
8           15.066                 none                              2,747    0
==========  =====================  ================================  =======  ===============

A header read of a row that is still in the buffer waits until the row is written, as before. The reply path's unit
bench now matches every header read that did not get the port against the rows of the buffer and the s1 register, and
fails on any other wait. Its new case of three-row keys, every key a hit and no lookup delay, has 523 such reads, and
every reply byte is right. With the row check removed (``filter_row`` without ``row_in_store``) the same case fails on
wrong key bytes::

  ERROR cycle 79: reply 2 byte 78: 0x00, expected 0x60 ('`')

The seeded faults of ``run_mutants.sh`` were all killed (11 of 11). Three of them concern the key store: a read that
yields to a new key row (killed by the new order check on the first random case), a read before its row is written
(killed by the saturated all-hits case and the three-row case) and a buffer reservation one row too loose (killed only
by the three-row case, on the buffer's room assertion).

3 Result
========

No key-store access waits on any of the ten runs, and every other figure of the runs is the same as before. The other
failures are the lookup-latency and byte-rate misses of bench-3, unchanged in number. The table gives the key-store
waits and the other failures of each run.

=================  ============  ===========  ========================  ================
Run                Waits before  Waits after  Other failures (both)     Result after
=================  ============  ===========  ========================  ================
test=workload      14            0            8 byte rate               FAIL (byte rate)
test=linerate      79            0            8 byte rate               FAIL (byte rate)
test=fabric        0             0            none                      PASS
test=misses        0             0            none                      PASS
test=fence         0             0            none                      PASS
test=core_reset    23            0            2 latency                 FAIL (latency)
test=apb_reset     4             0            11 latency                FAIL (latency)
test=edge          0             0            9 latency                 FAIL (latency)
test=random 1      1             0            12 latency                FAIL (latency)
test=random 2      2             0            13 latency                FAIL (latency)
=================  ============  ===========  ========================  ================

The throughput figures are given below. The line-rate run's eight slices take 15.090, 15.478, 15.445, 15.381, 15.321,
15.103, 15.295 and 15.066 bytes per cycle at both commits.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
slice_keys_per_cycle (workload)    0.5041      0.5041
slice_bytes_per_cycle (workload)   15.707      15.707
linerate_bytes_per_cycle           15.066      15.066
misses_half_keys_per_cycle         0.5137      0.5137
lookup_latency_max (workload)      6           6
cycles (linerate)                  2,747       2,747
=================================  ==========  ==========

The failing case of ``--cases`` still fails on 77 waits of slice 0 and nothing else. The sign-off bench passes 12 of
its 14 items at both commits, and the two open items are the byte rates above. The lock check did not apply in the
worktree, which has no lock to compare.

4 Two-row keys
==============

A key of r rows costs r (1 + h) accesses at a hit fraction h, so the single port bounds the key rate at
1 / (r (1 + h)). The unit bench's key store cases offer 32-byte keys with a 50-cycle lookup loop and measure that
bound exactly, with the key stream waiting for the buffer and no header read waiting.

==================================================  ======  ======  ======  ============  ===========
Case                                                Bound   Before  After   Waits before  Waits after
==================================================  ======  ======  ======  ============  ===========
two-row keys every cycle, one hit in two            0.333   0.333   0.333   3,003         0
two-row keys every cycle, all hits                  0.250   0.250   0.250   3,120         0
two-row keys at 16 bytes a cycle, one hit in two    0.333   0.323   0.323   277           0
==================================================  ======  ======  ======  ============  ===========

5 Placement
===========

The slice placed at SS with ideal clocks gives the figures below.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
cells                   83,750      84,192
cell area um2           15,715.5    15,935.6
utilization %           55.59       55.55
setup WNS ps            42.6        55.5
setup TNS ps            0.0         0.0
hold WNS ps             -8.1        -8.0
cells (synthesis)       76,671      77,385
registers (synthesis)   26,624      27,131
======================  ==========  ==========

The placed cell count grew by 0.53% and the synthesized count by 0.93%, most of it the four added rows of 128 flops.
The worst setup path is in the token aligner at both commits. A report of the same placements through the key store
gives a slack of 83.1 ps before and 122.9 ps after into the macro's pins, and 49.0 ps before and 83.5 ps after to any
register of the fan-out unit. The worst of these before ended at ``rows_readable``, whose read decision no longer waits
on a full buffer. Hold is not repaired at this
stage.

6 Other checks and what was not run
===================================

At 3eddd4a ``make four-state`` passes (3,419 core and 319 APB output samples), ``make slice-check`` reports its targets
met on the new placement (32 chains of 847 to 848 flops, 27,131 scan flops), and the slice bench through the sign-off
command (``make bench-slice JOBS=2``) passes 11 of its 13 items, the two open ones being the same byte rates.
``make slice-equivalence`` proves the placed netlist equal to the RTL. These four were not run at e5ff36a. The scan
shift simulation, the early sign-off check, coverage and the layout stages after placement were not run. The key store cases stand in ``tests/unit/reply/run_key_store.sh`` and
are not yet called by the unit bench's make target.
