.. ----------------------------------------------------------------------------
.. bench-2.rst  Bench after the parser's rate work and the 31-byte virus
.. ----------------------------------------------------------------------------

=====================================================
bench-2: the parser's rate work and the 31-byte virus
=====================================================

Run ``signoff run signoff/ballast_kvp.toml --only design,bench`` and ``scripts/rtl_targets.sh`` at commit a879903,
4 jobs.

1 Changes since bench-1
=======================

The parser was reworked for rate: a four-word token window that takes two words at once, context handed over
without a queue round trip, a line's first key sent in the step that decodes its get, and storage-line tokens sent a
row at a time. The reply path lost a register stage before the lookup port. The virus now pads its keys to 31 bytes
of line instead of 32, because at 32 bytes line rate offers exactly 0.5 keys per cycle and the key-rate goal could not
be measured above it.

2 Result
========

Eight of ten runs pass, against seven in bench-1. The table compares the rate runs.

=============  ============================  ============================
Run            bench-1 (slowest slice)       bench-2 (slowest slice)
=============  ============================  ============================
test=workload  15.541 B/cycle, 0.4840 keys   15.707 B/cycle, 0.5041 keys
test=linerate  14.194 B/cycle                15.038 B/cycle
test=misses    15.437 B/cycle, 0.4799 keys   16.0 B/cycle, 0.5137 keys, passes
=============  ============================  ============================

The workload now meets the key-rate goal (``FIGURE slice_keys_per_cycle 0.5041``) and misses its own byte-rate check.
At one hit in two the row's value channel carries at most one value a cycle, which bounds a busy row to about 0.5
keys per cycle per slice, and so to about 15.5 bytes per cycle at 31 bytes a key (specification, section 8.3). The
misses run keeps only slices 3 and 7 busy, one per row, and there the channel is not the limit. The line-rate run
still loses about 6% in the parser on keys of 17 to 32 bytes.

The RTL-only lookup-latency assertion still stops every run. Most failing keys now leave 9 cycles after their last
byte reached the scanner, against 8; keys over 32 bytes, which the parser reads back from the line carry, take up to
31 cycles.
