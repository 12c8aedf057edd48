.. ----------------------------------------------------------------------------
.. top-route-8.rst  Top routed on the frozen slice
.. ----------------------------------------------------------------------------

==========================================
top-route-8: the top on the frozen slice
==========================================

Run ``make top-final top-final-report`` at commit 95dd6eb (the clock of top-route-7 and the pin fix below), 4 threads,
from synthesis, on the views of the slice of slice-route-2 (152.064 x 301.86 um, published at 09:25 from fe4b7f7).
The flat figures come from ``make check-top-channels check-top-slvt check-slice-slvt check-slice-utilization
check-flat-ss.func check-flat-ff.func`` with the ``CHECK_SLICE_*`` variables naming that slice's DEF, netlist and SPEF
files. Synthesis to GDS took 15 minutes.

1 Cause and fix
===============

In top-route-7 the same clock on the new slice views stopped the detailed route before routing (DRT-0073): 7,011 pins
of the mirrored row had no access point. A pin of a mirrored slice at height y lands at ``row_y + height - y``, and the
row's origin was snapped to the M4 grid alone, which served the old slice height (279.72 um, a half track of M4 past a
whole number) by chance. ``flow/scripts/top_pins.py`` now gives the row the phase on the M4 grid that the slice's
height calls for. Row 1 stands at 325.764 um, so the middle channel is 12.000 um wide.

2 Results
=========

The figures are given below, with the flow's report on the final extraction (SS and FF, mode func) and the flat check
of both levels.

==================================  =====================  =====================
Figure                              top-route-7            top-route-8
==================================  =====================  =====================
slice                               slice-route-1          slice-route-2
die                                 623.682 x 595.200 um   668.016 x 639.504 um
global route overflow               0                      5
router markers after detailed route 626                    0
setup WNS / TNS, SS (flow)          -87.3 / -194.9 ps      -138.1 / -326.0 ps
hold WNS, SS / FF (flow)            +13.4 / -7.2 ps        +7.6 / -5.2 ps
slice clock pins, mean, SS          337.2 ps               364.8 ps
flat insertion delay, SS / FF       597.6 / 396.1 ps       643.9 / 432.4 ps
flat skew, SS / FF                  81.0 / 64.0 ps         90.7 / 70.5 ps
flat setup WNS, func, SS / FF       -399.2 / -82.9 ps      -433.2 / -111.3 ps
flat hold WNS, func, SS / FF        -486.2 / -318.7 ps     -522.4 / -340.0 ps
widest channel                      11.976 um              12.000 um
SLVT share, top / slice             not run                7.70% / 10.41%
==================================  =====================  =====================

::

  insertion delay   643.9 ps at u_slice_0/u_parser.u_token_align.punt_data[70]$_DFFE_PP_/CLK, limit 595
  skew over flops    90.7 ps, from u_value_0.u_buffer.in_ready$_DFF_P_/CLK to u_slice_0/u_parser.u_token_align.punt_data[70]$_DFFE_PP_/CLK, limit 100

The slice's own tree is 258 ps in its SS view, 16 ps more than that of slice-route-1, and the taller die puts the
slice pins 28 ps later, so the latest flop comes 46 ps later than in top-route-7. Inside every slice setup holds by at
least +21.6 ps. Between slices 6 endpoints miss setup by up to 0.9 ps (slice 2 into a clock gate copy of slice 1), and
every class but the top's own port paths meets hold. The top's misses are those of top-route-7: its port paths
(``u_punt.u_output.out_data[167]`` to ``punt_tdata[109]``) and the scan inputs into the slices. Utilization, channels
and SLVT share pass (slice 53.75%, slice SLVT 10.41%).

3 Not checked
=============

The flow stops on a global-route overflow, and this database was carried past it by hand: the overflow of 5 tracks
lies in the gcells at x = 11.4 to 11.97 um beside slice 4's west edge (y = 580 to 616 um), where the slice's blockage
leaves no horizontal track, and the detailed route then closed with 0 markers. The flow's channel check still fails on
it, as listed. The sign-off command has not been run on this database, and the top's constraint, port-buffer and pin
fixes are not in it. The shift-mode flat runs, the scan shift and the in-place IR check were not run.
