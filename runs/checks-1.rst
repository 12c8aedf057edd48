.. ----------------------------------------------------------------------------
.. checks-1.rst  Layout checks on the first routed slice
.. ----------------------------------------------------------------------------

=================================================
checks-1: layout checks on the first routed slice
=================================================

Run ``make -f Makefile -f flow/checks.mk checks checks-cases`` at commit f063812, 2 threads, with the inputs named on
the command line (``CHECK_*`` variables) because neither level had its final views in ``build/`` yet. The inputs are
listed below.

=====================  ===================================================================================
Input                  Source
=====================  ===================================================================================
slice DEF, netlist     the first routed slice (``final.def``, ``final.v``), written by the slice flow at
                       03:36 ahead of its commit, 106,213 cells
slice parasitics       that slice's extraction, ``final_SS.spef`` and ``final_FF.spef`` (the two files are
                       equal)
top DEF, netlist       the top after its clock tree (stage ``8_clock``) at 03:31, placed on the placed slice's
                       abstract of 140.076 x 278.1 um
top parasitics         estimated from that placement (``estimate_parasitics -placement``), so the run is
                       labelled ``estimated``
=====================  ===================================================================================

1 Results
=========

The figures of each check are given below. The flat timing figures are late arrivals and slacks with the
constraints' 5% derates, in ps.

======================================  ==================  ==================  =======================
Figure                                  Target              Measured            Check
======================================  ==================  ==================  =======================
slice utilization                       54% +-2 points      61.04%              MISS
widest top channel                      at most 12 um       11.988 um           met
SLVT share, slice                       at most 28%         6.01%               met
SLVT share, top                         at most 28%         5.99%               met
clock insertion delay, SS               at most 595 ps      834.4 ps            MISS
clock insertion delay, FF               at most 595 ps      587.2 ps            met
skew over every flop, SS                at most 100 ps      440.0 ps            MISS
skew over every flop, FF                at most 100 ps      312.9 ps            MISS
setup WNS, func, SS                     0                   -539.9              MISS
setup WNS, func, FF                     0                   -216.8              MISS
hold WNS, func, SS                      0                   -772.2              MISS
hold WNS, func, FF                      0                   -532.7              MISS
setup WNS, shift, SS and FF             0                   +548.2, +712.1      met
hold WNS, shift, SS and FF              0                   -772.2, -532.7      MISS
======================================  ==================  ==================  =======================

The slice's cells take 17,627 um2 and its taps 187 um2 beside 5,706 um2 of macros, in a core of 138.834 x
277.560 um. The same build's placed slice (``7_place.def``, 03:09) had 83,750 cells of 15,528 um2 (55.59%), so the
clock tree and the repairs added 22,463 cells and 2,099 um2::

  utilization 61.04% (cells, taps and macros over the core, fill not counted), target 54% +-2 points

Inside each slice instance the flat run agrees with the slice alone: setup +18.7 ps at SS, hold +18.7 ps at SS and
+5.7 ps at FF, and the slice's own tree spreads its flops by 38.5 ps at SS. The misses lie in the top and across the
slice edges. The top's tree reaches its port registers late and its reset registers early, so that the top alone
spreads its flops from 394.5 to 834.4 ps at SS, while every slice's flops arrive between 655.1 and 707.2 ps::

  insertion delay   834.4 ps at u_egress_0.u_buffer.out_data[27]$_DFFE_PP_/CLK, limit 595
  skew over flops   440.0 ps, from slice_rst_n[5]$_DFF_P_/CLK to u_egress_0.u_buffer.out_data[27]$_DFFE_PP_/CLK

The classes of path that review case R9 names are given below, mode func.

==================  ====================  ====================  ====================  ====================
Class               Setup WNS, SS         Setup WNS, FF         Hold WNS, SS          Hold WNS, FF
==================  ====================  ====================  ====================  ====================
slice to slice      -97.2 (22 failing)    +345.5                +114.0                +48.0
top to slice        -215.6 (293)          +148.6                -76.5 (211)           -103.1 (1,354)
slice to top        -148.5 (12)           +177.3                -86.8 (682)           -70.9 (871)
top                 -539.9 (2,616)        -216.8 (2,613)        -772.2 (4,359)        -532.7 (5,311)
scan in to slice    false path            false path            -537.9 (159)          -402.4 (201)
==================  ====================  ====================  ====================  ====================

The worst top-to-slice hold path at FF starts at a reset register of the top (``slice_rst_n[5]``), which has the
earliest clock of the design. The scan inputs reach the slices' chains with no register between. These are findings
on a top that has no routing, no hold repair and estimated wires, and they are not sign-off figures.

In mode func, 832 flops of slices 3 and 7 have their clock gate's enable tied off by the top (the lane stages at the
east end of each row), so their clock stops and 2,344 endpoints behind them go untimed. Mode shift opens every gate
and times all 223,028 flops.

2 Failing cases
===============

Every check failed on its bad input with its own message::

  MISS slice utilization 76.25%, target 54% +-2 points
  MISS channel west of u_slice_7 is 13.988 um, limit 12 um
  MISS SLVT share 40.00%, limit 28%
  MISS clock insertion delay 1093.5 ps at u_slice_5/u_reply_path.u_response_assembler.funnel_data[154]$_DFFE_PP_/CLK, limit 595 ps
  flat timing: CHECK_SLICE_SPEF names no readable file

3 Not checked
=============

The top's wires were estimated, not extracted, and the top was neither routed nor repaired for hold, so its figures
and those of every class that crosses a slice edge will change. The top's DEF holds the placed slice's outline, and
the routed slice is 140.994 x 279.720 um, so the channel figure holds for the top's present floorplan only. The 598
top drivers without parasitics and the 1,352 drivers whose wires are only in part joined to their loads are tie
cells, buffers and input ports of the estimated top. The flat run was made with the layout tool's timer alone, and no second timer
was compared with it.
