.. ----------------------------------------------------------------------------
.. top-scan-5.rst  Scan compression of the top's core-clock chains
.. ----------------------------------------------------------------------------

=================================================
top-scan-5: scan compression of the top's chains
=================================================

Run ``make top-route top-timing`` at commit 1cc6710, 4 threads, on the top's stages 1 to 5 of top-place-4, so that
the scan stitch, detailed placement, global route and reports were redone. The slice's views were taken as they were
(``make -o`` on the slice's LEF and Liberty view), because their copied time stamps would have rebuilt the slice.

1 Cause and fix
===============

The top has 10,034 core-clock and 123 APB-clock registers. With one chain per scan pin pair the 8 core-clock chains
held 1,249 to 1,255 registers, over the limit of 1,200 (the specification, section 8)::

  chain 64 clk    1255 flops
  chain 64 holds 1255 flops, over the limit of 1200

The top's stitch now takes a pin count and a chain count for each clock domain. The core-clock domain has 16 chains
behind its 8 pin pairs, with the slice's XOR spreader and compactor (the specification, section 12.2). The chains
still follow the channel ring by angle, and the second chain of each pair runs backwards, so the two chain ends of a
group meet at its compactor cell. The APB-clock chain is stitched as before. The slice's stitch script is unchanged
and its results stand. Its procedures were copied into the top's script rather than moved to a common file, because
any edit of the slice's script would rebuild the slice.

2 Result
========

The figures of top-place-4 and of this run are given below. Timing is the func mode at SS as sign-off reads it,
with ideal clocks, and the overflow is the channel report's.

=================================  ====================  ====================
Figure                             top-place-4           top-scan-5
=================================  ====================  ====================
core-clock chains                  8 of 1,249 to 1,255   16 of 627 or 628
APB-clock chains                   1 of 123              1 of 123
chains over 1,200                  8                     0
compressor cells                   none                  16 XOR2, 8 buffers
func setup WNS ps                  -11.6                 -11.6
func setup TNS ps                  -23.2                 -23.2
hold WNS ps                        -22.5                 -22.5
hold TNS ps                        -12,621.3             -12,619.1
shift setup WNS ps                 547.1                 546.6
global route overflow              76                    63
top cells without tap cells        36,249                36,286
cell area without tap cells um2    5,957                 5,964
=================================  ====================  ====================

The new cells cost no timing. The func figures are unchanged, the shift setup WNS moved by 0.5 ps on an APB-clock
path, and the worst core-clock scan output in shift mode improved from 946.3 ps to 850.0 ps of delay::

  scan_out[69] (output)                4972.0  850.0 4122.0 (MET)

The overflow fell from 76 to 63 tracks. The new cells also move their neighbours in legalization, so the fall is
not credited to the scan structure. The west channel and the north and south channels of column 0 remain the fullest
(94.0%, 86.8% and 83.6%). The channel
report still fails on the overflow, so ``make top-route`` ends with an error, as it did at top-place-4.

The placed DEF was traced once from each scan output back to the scan inputs, through the buffers that repair
added. Every core-clock output reaches two chains of 627 or 628 registers through one XOR2. The first chain of group g
starts at a buffer from ``scan_in[64+g]``, the second at an XOR2 of ``scan_in[64+g]`` and ``scan_in[64+(g+1) mod 8]``,
and no chain ends on a synchronizer's first stage. ``scan_out[72]`` reaches the 123 APB-clock registers from
``scan_in[72]``. That trace is not part of the flow.

3 Not checked
=============

The top has no scan target check and no shift simulation yet, so the chains are not checked by the flow. Equivalence
of the stitched top was not run. No patterns were generated, so load correlation, aliasing and unknowns at the top
are not measured. The clock domain of each chain rests on the stitch's own trace from each register to its clock
port. The hold figures are before hold repair.
