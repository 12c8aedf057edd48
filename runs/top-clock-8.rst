.. ----------------------------------------------------------------------------
.. top-clock-8.rst  Levelling target, gate cuts and riser lanes, three trials
.. ----------------------------------------------------------------------------

==========================================================================
top-clock-8: levelling target, gate cuts and riser lanes, three trials
==========================================================================

Three variants of the top's clock stage were built over the slice of slice-route-5, from the placed top of
top-route-15 (stages 1 to 7 copied into a trial build folder, the slice's views and GDS given on make's command line),
with 4 threads, through the channel check and the detailed route. The group arrivals below were read at SS on the
flow's extraction of each detailed route (``10_detail.odb``), in a session of one corner, with
``top_corner_report.tcl``; top-route-15's own detailed route was read the same way.

1 Variants
==========

* A: the levelling target of each round is the latest group of that round, never above the first round's; clock gates
  are cut wherever a part would span more than bin_span, not into equal counts. The routed stage then took a margin of
  30 ps at the egress registers and a setup margin of 15 ps. This is the variant that was kept (85732c0, with 20 ps at
  the egress registers).
* B: as A, and every group whose riser leaves the middle channel takes the nearest column channel with repeaters, in
  place of one wire stage over a slice.
* C: as A, and the value group alone takes the nearest column channel (the west channel), with its lead at 30 ps.

2 Results
=========

The table gives the levelling's first round and the detailed route's clock arrivals at SS.

=====================================  ==============  ==============  ==============  ==============
Figure                                 top-route-15    A               B               C
=====================================  ==============  ==============  ==============  ==============
first round: slice registers, ps       624.1           590.2           601.1           650.2
first round: value group, ps           564.6           521.5           595.1           639.6
first round: target, ps                624.1           590.2           650.1           669.6
west channel row 1, worst cut          94.8%           91.1%           96.2%           95.2%
top registers, latest, ps              614.4           597.1           not routed      652.9
top registers, earliest, ps            455.6           410.7           not routed      474.5
value group, mean, ps                  547.5           499.3           not routed      574.4
slice registers, latest, ps            569.4           566.0           not routed      607.2
=====================================  ==============  ==============  ==============  ==============

B and C put the value group behind a riser of about 450 um in the west channel, which the first round read 31 and 75
ps later than the wire over the slice, and their targets rose with it, so neither was kept. In A the top's latest
registers came out 17 ps earlier than in top-route-15 and within 31 ps of the slices', but the value group ended 56 ps
ahead of the slice registers, where top-route-15 had it 12 ps ahead, although both used a lead of 55 ps on the
levelling estimate. Between rounds, the estimate on global routes moved the slice pins by up to 50 ps with no pad
added in front of them (A: 331.9, 382.1 and 382.2 ps in rounds 1 to 3), so a group's final place against the slices is
known to about that much before routing.

A's routed hold stage (30 ps at the egress registers) inserted 12,554 cells in its first round, which took 20 minutes,
and had kept 38 of 39 rounds after 67 minutes, with hold under the raised margins still at -37.9 ps. It was stopped
there to free the cores, and the margin was lowered to 20 ps.

3 Not run
=========

No variant was finished, extracted by sign-off or judged by the flat check.
