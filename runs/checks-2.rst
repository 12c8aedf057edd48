.. ----------------------------------------------------------------------------
.. checks-2.rst  Layout checks on the published routed slice
.. ----------------------------------------------------------------------------

=====================================================
checks-2: layout checks on the published routed slice
=====================================================

Run ``make -f Makefile -f flow/checks.mk checks checks-cases`` at commit 15a309d, 2 threads, in 9 minutes, with the
inputs named on the command line (``CHECK_*`` variables). The slice is the routed slice that the slice flow published
at 04:29 from its commit 456c7a4, after post-route hold repair. The top had reached global route only, so its figures
are estimates. The inputs are listed below.

=====================  ===================================================================================
Input                  Source
=====================  ===================================================================================
slice DEF, netlist     the published routed slice (``final.def``, ``final.v``), 111,553 cells
slice parasitics       its extraction, ``final_SS.spef`` and ``final_FF.spef`` (one RC set)
top DEF, netlist       the top after global route (stage ``9_route``) at 04:33, with its clock tree, placed
                       on the placed slice's abstract of 140.076 x 278.1 um
top parasitics         estimated from the global routes (``estimate_parasitics -global_routing``), so the run
                       is labelled ``estimated``
=====================  ===================================================================================

1 Results
=========

The figures of each check are given below. The flat timing figures are late arrivals and slacks with the
constraints' 5% derates, in ps.

======================================  ==================  ==================  =======================
Figure                                  Target              Measured            Check
======================================  ==================  ==================  =======================
slice utilization                       54% +-2 points      61.76%              MISS
widest top channel                      at most 12 um       11.988 um           met
SLVT share, slice                       at most 28%         7.97%               met
SLVT share, top                         at most 28%         6.05%               met
clock insertion delay, SS               at most 595 ps      940.0 ps            MISS
clock insertion delay, FF               at most 595 ps      660.3 ps            MISS
skew over every flop, SS                at most 100 ps      279.8 ps            MISS
skew over every flop, FF                at most 100 ps      206.6 ps            MISS
setup WNS, func, SS                     0                   -689.8              MISS
setup WNS, func, FF                     0                   -293.7              MISS
hold WNS, func, SS                      0                   -681.1              MISS
hold WNS, func, FF                      0                   -504.8              MISS
setup WNS, shift, SS and FF             0                   +568.4, +727.7      met
hold WNS, shift, SS and FF              0                   -681.1, -504.8      MISS
======================================  ==================  ==================  =======================

The slice's cells take 17,907 um2 and its taps 187 um2 beside 5,706 um2 of macros, in the core of 138.834 x
277.560 um::

  utilization 61.76% (cells, taps and macros over the core, fill not counted), target 54% +-2 points

Inside every slice instance the flat run gives the figures that the slice flow reported for the slice alone: setup
+18.9 ps and hold +22.9 ps at SS, hold +9.0 ps at FF. The slice's own tree spreads its flops by 34.8 ps at SS, and
its flops arrive between 660.2 and 711.1 ps. The top's flops arrive between 705.8 and 940.0 ps, so the top sets both
the insertion delay and the skew::

  insertion delay   940.0 ps at u_egress_0.u_buffer.skid_data[16]$_DFFE_PP_/CLK, limit 595
  skew over flops   279.8 ps, from u_slice_6/u_punt_gearbox.beat_valid$_SDFFE_PP0P_/CLK to u_egress_0.u_buffer.skid_data[16]$_DFFE_PP_/CLK, limit 100

The slices' flops arrive 660.2 to 711.1 ps after the edge at SS, against the plan's 530 ps (380 ps to a slice's
clock pin and 150 ps inside it).

The classes of path that review case R9 names are given below, mode func, with the failing endpoints in brackets.

==================  ====================  ====================  ====================  ====================
Class               Setup WNS, SS         Setup WNS, FF         Hold WNS, SS          Hold WNS, FF
==================  ====================  ====================  ====================  ====================
slice to slice      +28.3                 +424.8                +127.7                +55.0
top to slice        -330.5 (1,532)        +161.7                +162.0                +43.2
slice to top        +140.6                +273.6                -163.5 (1,840)        -128.0 (1,939)
top                 -689.8 (2,619)        -293.7 (2,615)        -681.1 (3,740)        -504.8 (3,808)
scan in to slice    false path            false path            -546.6 (223)          -411.1 (249)
==================  ====================  ====================  ====================  ====================

The lanes between slices meet setup and hold at both corners. The misses lie in the top's port paths and port
registers, on the top-to-slice paths at SS (setup), on the slice outputs that the top's registers capture (hold),
and on the scan inputs, which reach the slices' chains with no register between. The top had no hold repair after its clock tree and no extracted wires, so
none of these figures is a sign-off figure.

In mode func, 832 flops of slices 3 and 7 have their clock gate's enable tied off by the top, so their clock stops
and 2,344 endpoints behind them go untimed. Mode shift opens every gate and times all 223,028 flops.

2 Failing cases
===============

Every check failed on its bad input with its own message::

  MISS slice utilization 76.25%, target 54% +-2 points
  MISS channel west of u_slice_7 is 13.988 um, limit 12 um
  MISS SLVT share 40.00%, limit 28%
  MISS clock insertion delay 1099.1 ps at u_slice_5/u_parser.u_token_align.get_data[76]$_DFFE_PP_/CLK, limit 595 ps
  flat timing: CHECK_SLICE_SPEF names no readable file
  flat timing: 8 instances of fakeram7_64x28 have no timing view

3 Not checked
=============

The top's wires were estimated from its global routes, and the top was not detailed-routed, repaired for hold or
extracted. The top's DEF holds the placed slice's outline, while the published slice is 140.994 x 279.720 um, so the
channel figure holds for the top's present floorplan only.

The flat check runs on the layout tool's timer. The plain timer (sta) was tried on the same inputs to confirm the
figures and does not run the script. It crashed on the first form of the search for cells without a timing view, and
the script now reads both timers' forms of the parasitic annotation report, but sta has no instance property on a pin
and crashed with a segmentation fault on a pin's ``arrival_max_rise``, which the clock arrivals use. No second timer
has confirmed the figures.
