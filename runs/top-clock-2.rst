.. ----------------------------------------------------------------------------
.. top-clock-2.rst  Top clock trunk and H-tree with fewer stages
.. ----------------------------------------------------------------------------

=============================================================
top-clock-2: the top's trunk and H-tree with fewer stages
=============================================================

The top was built from synthesis at 2b61c36 with 4 threads, on the views and GDS of the slice of slice-route-2
(``SLICE_LEF``, ``SLICE_LIB``, ``SLICE_LIB_FF`` and ``SLICE_GDS`` on the command line), by ``make top-clock
top-clock-report``, and every variant of the clock then from the same detailed placement by ``make top-final
top-final-report``. A second build of 9989002 gave every figure below again to the tenth of a picosecond. The flat
figures come from ``make check-flat-ss.func check-flat-ff.func`` with the ``CHECK_SLICE_*`` variables naming that
slice's DEF, netlist and SPEF files, as in top-route-8. The per-stage arrivals at global route were read by a session
of the corner report that routes the clock stage's database first (``estimate_parasitics -global_routing``), kept
outside the repository.

1 Cause
=======

On the extraction of top-route-8 the slice clock pins were reached at 364.8 ps (mean, SS). The stages of that
database show where the time went.

* The trunk had five buffers 130 um apart. A stage cost 35 to 39 ps, of which only 9 to 10 ps was wire, so most of
  the 208 ps to the die centre was the buffers' own delay.
* At the centre the last trunk buffer drove one buffer for each half, 4 um away, and each half drove a pair buffer at
  its column pair: two more stages of 25 and 35 ps between the centre and the column legs.
* The levelling padded each column buffer with two delay cells (51 to 59 ps from the pair buffers to the column
  buffers). The target of the rounds is set in the first round, and the slices' estimate on global routes moved by up
  to 30 ps between rounds with nothing changed on their path, so a later round that read them early padded them.

A riser stage of 317 um over a slice on the same wide wires cost about 55 ps, against 78 ps for two trunk stages of
130 um, so longer stages are cheaper at this width.

2 Fix
=====

``flow/scripts/top_clock.tcl`` keeps the plan's topology (trunk up the west channel and east to the centre, H-tree
in the middle channel, each group on a tap of its nearest leg, the west channel's groups on the column 0 leg) and
changes its buffering as follows.

* The trunk has three BUFx16f stages of 216 um in place of five of 130 um.
* Each half of the H-tree is driven by one BUFx24, which also drives both column legs of its half. The pair
  buffers are gone. The two BUFx24 stand 60 um from the centre toward their pairs, which brings the far column, where
  the west channel's taps also hang, nearer its driver.
* The slices take no more delay cells in a later levelling round than the first round asked for. In top-clock-2
  no later round would have padded them, so this limit did not act there.

3 Results
=========

The stages at SS on the final extraction are these (late arrivals with the 5% derate, ps). The first change alone
(three trunk stages and one driver a half beside the centre) is given as step 1, committed as 4346925.

==============================  =================  =================  =================
Point                           top-route-8        step 1             top-clock-2
==============================  =================  =================  =================
trunk buffers, stage length     5, 130 um          3, 216 um          3, 216 um
first trunk buffer, input       28.7               44.8               46.0
last trunk buffer, output       208.1              184.7              193.1
half buffers, outputs           233.1, 234.0       213.2, 214.6       230.6, 233.8
pair buffers, outputs           281.2, 289.5       none               none
column buffers, inputs          332.1 to 348.3     232.3 to 263.1     236.9 to 259.2
column buffers, outputs         354.6 to 371.0     264.0 to 300.2     264.6 to 292.4
slice clock pins, mean          364.8              281.3              282.7
slice clock pins, latest        374.0              303.1              295.3
top registers, mean / latest    602.4 / 632.5      526.1 / 568.8      536.1 / 569.8
delay cells, groups and slices  139                not counted        104
delay cells, branches           115                not counted        141
==============================  =================  =================  =================

The flat timing of both levels (extracted, mode func) gives the clock figures below.

========================  ==========  ===========  ===========  ============  =======
Figure                    Limit       top-route-8  step 1       top-clock-2   Check
========================  ==========  ===========  ===========  ============  =======
insertion delay, SS       595 ps      643.9 ps     575.0 ps     569.8 ps      met
insertion delay, FF       595 ps      432.4 ps     409.0 ps     395.8 ps      met
skew over flops, SS       100 ps      90.7 ps      97.5 ps      80.2 ps       met
skew over flops, FF       100 ps      70.5 ps      87.8 ps      70.5 ps       met
========================  ==========  ===========  ===========  ============  =======

::

  insertion delay   569.8 ps at u_egress_0.u_buffer.out_data[38]$_DFFE_PP_/CLK, limit 595
  skew over flops    80.2 ps, from u_slice_6/u_egress_gearbox.held_seq[14]$_DFF_P_/CLK to u_egress_0.u_buffer.out_data[38]$_DFFE_PP_/CLK, limit 100
  insertion delay   395.8 ps at u_slice_3/u_parser.u_token_align.punt_data[70]$_DFFE_PP_/CLK, limit 595 (FF)

The latest flop at SS is now a top register of the west_0 group. The slices' latest flops come at 537.5 (slices 2
and 6) to 566.4 ps (slices 3 and 7), and the top's between 492.3 and 569.8 ps.

The rest of the databases read as follows.

==================================  =================  =================  =================
Figure                              top-route-8        step 1             top-clock-2
==================================  =================  =================  =================
setup WNS / TNS, SS (flow)          -138.1 / -326.0    -42.9 / -441.1     -71.8 / -1,550.9
hold WNS, SS / FF (flow)            +7.6 / -5.2        +9.0 / -11.2       +7.2 / -17.2
flat setup WNS, func, SS / FF       -433.2 / -111.3    -373.3 / -82.2     -355.6 / -63.5
flat hold WNS, func, SS / FF        -522.4 / -340.0    -430.8 / -306.6    -438.3 / -301.0
flat setup, slice to slice, SS      -0.9, 6 ends       -11.5, 24 ends     -23.8, 36 ends
global route overflow               5                  3                  4
router markers                      0                  10 (route cut)     0
==================================  =================  =================  =================

The flat misses of the top are those of top-route-8, its port paths and the scan inputs into the slices. The
slice-to-slice miss is new in kind: slice 3 into a clock gate copy of slice 2
(``u_slice_3/u_value_stage.g_take_skid.skid_valid`` to ``u_slice_2/...u_skid_gate.u_icg_copy3/ENA``). Slice 2's
column buffer is the nearest to its half's driver and is reached 22.3 ps before slice 3's, where the old pair buffers
reached both columns of a pair within 1.4 ps.

4 Global route against extraction
=================================

The estimate on global routes prices these long wide stages far above the extraction. With the old trunk it came
within 2 ps of the extraction (top-route-7), and on this commit's old structure it read the slice pins at 364.3 ps.
With step 1 it read them at 375.0 ps against 281.3 ps extracted, and with top-clock-2 at 325.4 ps against 282.7 ps.
The levelling measures on global routes, so its target (599.7 ps in the first round of top-clock-2) lies about 45 ps
above the extracted mean of the slices' registers, and the top's groups, padded to it, end a little after the
slices' latest flop. The structure's figures were therefore judged on the final extraction, not at global route.

5 Tried and not kept
====================

* A rule of 0.288 um width on the trunk and the halves. The global router put those nets on M4 and M5
  (the first trunk net 116 um on M4 and 107 um on M5, none on M6 or M7), and the estimate read the slice pins at
  552.6 ps. The run was stopped before the detailed route.
* The half buffers at the pair points, both driven by a BUFx24 at the centre. The column buffers were reached within
  7.6 ps of each other, at 304.3 to 311.9 ps with one delay cell each, against 232.3 to 263.1 ps in step 1. That delay
  cell came from a later levelling round, before the slices' pads were limited to the first round's. Flat insertion
  was 610.5 ps at SS (skew 78.9 ps) and 419.7 ps at FF.
* Each column buffer padded in the first levelling round to within a delay cell of the latest column, on the
  global routes' estimate. Column 2 took one delay cell and was then reached after column 1, so the slice-to-slice
  miss moved to slice 2 into slice 1 (-17.3 ps over 30 ends). Flat insertion was 586.3 ps and skew 98.7 ps at SS
  (417.6 and 79.5 ps at FF). In that build the trunk's last buffer was also reached 16.6 ps later than in
  top-clock-2, on the same trunk, as the route of the changed netlist fell.
* The half buffers 110 um from the centre. Flat insertion was 577.0 ps and skew 99.3 ps at SS (401.3 and 78.5 ps at
  FF), and the slice-to-slice setup miss fell to -5.1 ps over 20 ends.

6 Not checked
=============

The global route of step 1 and top-clock-2 overflowed by 3 and 4 tracks (0 to 4 on the builds of section 5) in the
gcells at x = 11.4 to 11.97 um beside a row 0 slice's west edge (y = 217 to 275 um), as in top-route-8, where the
slice leaves no horizontal track. The flow's channel check failed on it, and the detailed route was carried past it
by hand. The first detailed route of step 1 stood at 714 markers for ten minutes, 709 of them between two long signal
nets over slice 5 on one M7 track, and was stopped. A second one was cut after 7 minutes by a deadline and left 10
markers after the router's clean-up. That of top-clock-2 ran to its end with 0. The flow's hold at FF fell from -5.2
to -17.2 ps, and its setup TNS grew, with no repair after routing. The sign-off command was not run, and neither were
the shift-mode flat runs, the scan shift or the IR check.
