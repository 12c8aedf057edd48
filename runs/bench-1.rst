.. ----------------------------------------------------------------------------
.. bench-1.rst  First complete bench run of the whole design
.. ----------------------------------------------------------------------------

=============================================
bench-1: the top-level bench on the full RTL
=============================================

Run ``signoff run signoff/ballast_kvp.toml --only lock,design,bench`` and the same for ``kvp_slice`` at commit
5dd1929, 4 jobs, and ``scripts/rtl_targets.sh`` (the RTL-only target assertions) at commit 05b8182, whose RTL is the
same apart from an unused probe wire in the slice.

1 Result
========

Seven of the ten runs pass. The three that fail all run below line rate; every reply and punted command that they
checked was correct.

===================  =======  ============================================================================
Run                  Result   Figures or first failure
===================  =======  ============================================================================
test=workload        FAIL     slice 0 took 15.541 bytes per cycle against 16; 0.4840 keys per cycle
test=linerate        FAIL     slice 0 took 14.194 bytes per cycle against 16
test=fabric          PASS     longest get reply 1,704 cycles (bound 3,000), longest value stall 7 cycles
test=misses          FAIL     slice 3 took 15.437 bytes per cycle and 0.4799 keys per cycle
test=fence           PASS
test=core_reset      PASS
test=apb_reset       PASS
test=edge            PASS
test=random seed 1   PASS
test=random seed 2   PASS
===================  =======  ============================================================================

The RTL-only assertions fail on lookup latency: uncontended keys that end near a packet's start or after a carried
token leave the slice 9 to 31 cycles after their last byte reaches the scanner, against 8. The scanner's line-end
assertion raised no failure on the words checked before each run stopped (all 25,024 words of the workload run).

2 Diagnosis
===========

Before this run, three runs failed on punted commands that carried bytes of another connection. The unfinished line of
one connection's packet and the next connection's command met in one punt beat, because the punt gearbox packed chunks
of different connections together. The gearbox now sends a connection's held bytes as a beat of their own when a chunk
of another connection arrives, and the three runs pass.

The remaining misses are in the parser. Each 1,536-byte packet of the workload takes about 100 cycles instead of 96,
and keys of 17 to 32 bytes cost extra cycles on the line-rate run. The parser's unit bench shows the same: 0.98 words
and 0.48 keys per cycle.
