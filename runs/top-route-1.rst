..
   ----------------------------------------------------------------------------
   top-route-1.rst  Channel tracks of the top's first global routes
   ----------------------------------------------------------------------------

Top global route and channel tracks
===================================

1 Run
-----

The top was placed and routed globally by ``make -f flow/Makefile top-route``
(flow at commit 83bb6e3), with the slices as blockages on M1 to M6 and the
signal routes on M2 to M7. The slices stand as the abstract and SS view of the
placed slice (141.156 x 280.26 um), so every figure here is an estimate. The
die is 624.564 x 596.16 um, with vertical channels of 11.988 um and horizontal
ones of 11.88 um. The channel report cuts each channel every 2 um beside the
slices and counts the nets whose route guides cross the cut on the layers
across it (M3, M5 and M7 in a vertical channel, M2, M4 and M6 in a
horizontal one).

2 Result
--------

The route overflows in two places, the west channel beside row 1 and the
south channel beside the south-west corner. The worst cut of each channel is
listed below (used tracks of the available ones).

=================  ==========  ============  ==========
Channel            Span        Used/tracks   Share
=================  ==========  ============  ==========
west               row 0       449/771       58.2%
west               row 1       911/771       118.2%
middle 0-1         row 0       340/770       44.2%
middle 1-2         row 1       70/770        9.1%
east               row 1       59/770        7.7%
south              column 0    768/742       103.5%
south              column 1    266/742       35.8%
middle             column 0    164/741       22.1%
north              column 0    633/739       85.7%
north              column 1    268/739       36.3%
=================  ==========  ============  ==========

The router reported 36,295 tracks of overflow and 1,598,323 um of wire on
49,943 nets. Other channels stay under 37%.

3 Cause
-------

At the worst cut of the west channel beside row 1 (y = 459 um) the nets are
these: 348 of value channel 1 on their way to slice 4's west edge, 334 of the
egress port (pins, tkeep, tuser and the lane into it) and 79 of row 1's punt
lane. The slice's west edge holds its lanes in four bands, from the inner end
ingress, value, egress and punt. Slice 4 is mirrored, so its punt band is at
the top of row 1, and the punt lane runs down the whole west channel past the
egress and value bands. Value channel 1 comes down from the north-west corner
past the punt and egress bands to the value band. Both streams together ask
for about 290 + 520 tracks through the egress band, more than its 771,
whichever way value channel 1 takes. This is the case of the design review, finding R7,
in a form that the fix there does not cover.

The south channel beside the corner carries row 0's punt lane into the punt
merge and the merge's own wiring (246 nets) at x = 31 um.

4 Trial with the punt band at the inner end
-------------------------------------------

A scratch copy of the slice abstract, with the west and east lane bands
reordered to punt, ingress, egress and value from the inner end, was routed
with the same flow. Row 1's punt lane then leaves at the middle channel and
value channel 1 meets only the value band at the top of row 1. The two runs
compare as follows.

=====================  ================  ==================
Figure                 Bands as placed   Punt band inner
=====================  ================  ==================
overflow (tracks)      36,295            179
west, row 0            58.2%             96.4%
west, row 1            118.2%            92.5%
south, column 0        103.5%            83.6%
north, column 0        85.7%             86.9%
=====================  ================  ==================

The trial still overflows by 179 tracks, with its tightest gcell at the west
edge of slice 0 (x = 11.4 to 13.7 um, y = 89 to 91 um), and the west channel
beside row 0 then carries both punt lanes at 96.4%. The band order is set by
the slice pin script, so the trial view was not committed.

5 Not checked
-------------

Detailed routing was not run. Timing after the global route was read with
ideal clocks only: setup WNS -1,252 ps, 11,259 slew and 1,525 capacitance
violations. The top repair leaves the 24,648 slice nets of up to four pins
whole, so their slew and load are not repaired; how many of the violations
lie on them was not counted. The eight top scan chains of the core clock hold 1,255
flops each, over the limit of 1,200. No detailed placement check beyond
legality and region membership was made.
