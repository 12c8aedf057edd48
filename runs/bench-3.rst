.. ----------------------------------------------------------------------------
.. bench-3.rst  Bench with the corrected host and latency rule
.. ----------------------------------------------------------------------------

==================================================
bench-3: the corrected host model and latency rule
==================================================

Run ``signoff run signoff/ballast_kvp.toml --only design,bench``, ``scripts/rtl_targets.sh`` and ``make four-state``
at commit 1d2695c, 4 jobs.

1 Changes since bench-2
=======================

The bench's host now keeps the reopen rule of the specification: a connection is reopened only when no fence clear of
its earlier use is queued or in flight, and a clear is expected to lift a fence exactly when its number matches. The
lookup-latency assertion has a written contention rule (in ``tb/kvp_tb_targets.sv``), and the edge run gained a section
of isolated keys of 1 to 33 bytes at chosen positions, which must time at least 20 keys. The line carry now passes two
words to the token walk together after a stall, and the slice assertions are armed only once the reset is known.

2 Result
========

Eight of the ten runs pass, as in bench-2. The workload meets the key-rate goal (0.5041 keys per cycle) and misses its
byte-rate check (15.707 bytes per cycle, the value channel's bound of section 8.3 of the specification), and the
line-rate run takes 15.066 bytes per cycle against 16.

The RTL-only assertions pass on three runs. The scanner's line-end assertion raised no failure on any run. The
lookup-latency assertion times the uncontended keys below.

=================  ===========  ==============  ================
Run                Keys timed   Worst (cycles)  Result
=================  ===========  ==============  ================
test=workload      8            6               FAIL (byte rate)
test=linerate      26           7               FAIL (byte rate)
test=fabric        8            6               PASS
test=misses        2            6               PASS
test=fence         9            5               PASS
test=core_reset    27           9               FAIL
test=apb_reset     20           18              FAIL
test=edge          34           31              FAIL
test=random 1      25           19              FAIL
test=random 2      29           19              FAIL
=================  ===========  ==============  ================

The slow keys are keys over 32 bytes, which the parser reads back from the line carry row by row (a 128-byte key takes
31 cycles), keys of 17 and 32 bytes that end at lane 15 (9 cycles) and keys after a token carried from the previous
packet (11 to 12 cycles). The four-state start-up run passes: 3,419 core and 319 APB output samples showed no unknown
control output, and the first get and punt of every slice went through.
