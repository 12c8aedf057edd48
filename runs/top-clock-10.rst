.. ----------------------------------------------------------------------------
.. top-clock-10.rst  Bins cut by span, branches levelled on the routes
.. ----------------------------------------------------------------------------

==============================================================================
top-clock-10: bins cut by span, branches levelled on the routes
==============================================================================

Trials of the top's clock from the placed top of top-route-17 (stages 1 to 7 copied, the files of 556ae88 with the
changes below), each in a build folder of its own with ``make top-final FLOW_THREADS=8``, over the slice of
slice-route-6. Arrivals are late arrivals at SS. Flat figures come from ``flow/scripts/flat_timing.tcl`` with the
slices' sign-off netlist and parasitics as in ``make check-flat``, but with the flow's own top netlist and extraction
(``final.v``, ``final.spef``) in place of sign-off's, since these layouts had no sign-off run. Read the same way,
top-route-17 gives 600.0 ps and 115.0 ps, against 630.7 ps and 117.0 ps in its flat check on sign-off's parasitics.

1 Cause
=======

The flat check of top-route-17 put the latest register (630.7 ps) behind clk_bin_west_0_0, a bin buffer whose cluster
reached from the punt output gates in the southwest corner (y = 3.8 um) to the egress gates at y = 131.5 um: 20 loads,
29.0 fF of wire and 88.7 fF in all. Its far gate got a BUFx4f delay cell 67 um away, which took 57 ps. The nearest-centre
rounds of the clock stage leave such a cluster where a few sinks lie far from the rest. The same rows set the top's
static drop: sign-off's VDD table of top-route-17 reads 2.28% on the rail of clk_bin_west_0_0's row (y = 75.33 um)
and 0.5 to 0.9% on the rails beside it, and 2.22% on the row of clk_bin_west_1_4 (17 loads). Five of the ten worst
VDD rows in the west channel hold a bin buffer.

2 Bins cut by span
==================

=====================================  ================  ==================  ==================
Figure                                 top-route-17      cut at 60 um        cut at 30 um in the
                                                                             west channel
=====================================  ================  ==================  ==================
bins of west_0 and west_1              6 and 5           8 and 6             11 and 9
west channel row 1, worst cut          95.2%             94.1%               86.6%
detailed route, markers left           0                 2 (Rect Only on     0
                                                         the value riser)
flat, latest flop (flow extraction)    600.0 ps          593.0 ps            not read
flat, skew (flow extraction)           115.0 ps          107.1 ps            not read
=====================================  ================  ==================  ==================

At 60 um the latest flop became the corner gate's (593.0 ps), now on a bin of its own but behind two delay cells of
the clock stage's branch levelling, which had read it as early on its estimate. The 30 um variant was kept
(5c24388). Its own routed hold stage was stopped unfinished after 1 h 54 min, once the next trial, which starts
from its detailed route, had ended. A second make had by mistake run the same stages in the same folder beside it (its
placement came out identical, 7_place.def sha256 1954c79d), so that stage's log is not a record of one run.

3 Branches levelled on the routes
=================================

On the detailed route of the 30 um variant the branch means of west_0 spread from 515.2 to 584.0 ps. Its latest
branches were those that the clock stage had given one to three delay cells, and its latest branch without one came
at 544.9 ps. The routed levelling stage (c44a57b) now first levels each group's branches against that branch: it
removed 35 of west_0's delay cells. It asked for 13 new cells at early branches (11 in west_1, one each in the value
group and north_0), but legalising moved every one of them over 10 um (one 153.5 um), since the channels have no free
room beside the branches, so all 13 were taken out again. The group step then added 8 cells in front of 6 taps, and
the detailed route ended with 0 markers.

============================  =============  ============
Group, mean ahead of the      before         after
slice registers, ps
============================  =============  ============
west_0                        27.5 (after    8.6
                              removals)
west_1                        14.7           -2.9
north_1                       50.1           -4.5
south_1                       25.3           7.9
middle_3                      -19.1          -19.1
value (less its lead)         0.6            0.6
============================  =============  ============

The routed hold stage then took 61 minutes (top-route-17: 33) and added 11,698 cells (9,595). This build is
top-route-18. Read on the flow's extraction as above, its latest flop is an SRAM of slice 3 at 588.6 ps, the top's
registers end at 586.7 ps (the two slice reset registers of middle_3, whose 15 delay cells from the clock stage leave
it 19 ps behind the slices), and the skew is 104.3 ps, from the value group's earliest register (482.4 ps).

4 Not done
==========

* Delay cells that the clock stage put in front of a tap (middle_3's 15) are not removed by the routed stage, so
  a group behind the slices stays behind.
* The early branches of the value group (a leaf of 3 registers at 482.4 ps, 40 ps ahead of its latest branch
  without delay cells) set the skew; the cell that the stage put in front of them was moved 10 um or more and taken
  out again.
