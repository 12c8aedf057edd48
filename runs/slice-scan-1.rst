.. ----------------------------------------------------------------------------
.. slice-scan-1.rst  Scan compression of the slice
.. ----------------------------------------------------------------------------

=============================================
slice-scan-1: scan compression of the slice
=============================================

Run ``make slice-place slice-check slice-check-cases slice-equivalence slice-scan-shift slice-report`` at commit
0618bd9, 4 threads, from an empty build folder, and then ``make slice-early`` on its placed slice.

1 Cause
=======

The slice has 26,667 registers and 8 scan pin pairs. Stitched directly, its chains held 3,333 or 3,334 registers
against the limit of 1,200, and the target check failed on every chain. The flow now stitches 32 internal chains,
4 behind each pin pair, with an XOR spreader at their heads and an XOR compactor at their ends (the specification,
section 12.2).

The first shift simulation of the compressed slice saw only unknown values at all 8 scan outputs (14,128 of 14,128
compared bits). The first flops of each chain shifted, but every chain stopped at the first flop behind one of the
309 clock gates that synthesis had inferred, because synthesis tied their test enables low. The scan swap now moves
those test enables to `scan_en`, and the target check traces the test enable of every clock gate to `scan_en`. On
the placed slice before that fix the check reported::

  clock gates: 558, 309 without scan_en as test enable
  MISS clock gate clockgate$_1 takes its test enable from TIELOx1_ASAP7_75t_L

Repair also put a clock inverter (``CKINVDCx16``) and an inverter into one chain, which the check did not pass at
first. It now passes the kit's CK buffers and inverters as well.

2 Result
========

The figures before and after are given below. The uncompressed figures come from the check's own case, which
stitches the same placement into 8 chains.

====================================  ============================  ============================
Figure                                8 chains, uncompressed        32 chains, compressed
====================================  ============================  ============================
registers                             26,667                        26,667
scan inputs and outputs               8 and 8                       8 and 8
chains                                8 of 3,333 or 3,334           32 of 833 or 834
shift cycles per load at 100 MHz      3,334 (33.3 us)               834 (8.3 us)
compressor cells                      none                          48 XOR2 and 16 buffers, 9.0 um2
clock gates with scan_en enable       249 of 558                    558 of 558
target check                          MISSED, 8 chains over 1,200   MET
====================================  ============================  ============================

The other steps of the run gave these results::

  scan shift: 2600 cycles, 32 chains of 834 flops at most, 14128 output bits compared, 0 mismatches
  equivalence: kvp_slice placed netlist proved equal to the RTL
  setup WNS ps  26.0, TNS 0.0, hold WNS ps -8.0 (ideal clocks, before hold repair)
  cells 79,699, utilization 55.06%
  SIGNOFF PARTIAL kvp_slice (not signed off): 4 passed (placement, exceptions, constrained, sdc)

The check's cases failed as they must: routing above M6, 8 uncompressed chains (``chain 0 from scan_in[0]: 3334
flops, limit 1200``) and every chain ending on a synchronizer. The shift simulation failed, as it must, with the length
of chain 5 off by one (872 mismatches).

3 Not checked
=============

No patterns were generated, so the fault coverage under compression, the share of faults lost to load correlation and
aliasing, and the unknowns from the SRAM read registers are not measured. The shift simulation uses the kit's RVT
models for the LVT and SLVT cells, without delays. The top's own chains are not stitched yet.
