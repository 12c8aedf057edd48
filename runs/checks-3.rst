.. ----------------------------------------------------------------------------
.. checks-3.rst  Layout checks on the top built on the routed slice
.. ----------------------------------------------------------------------------

============================================================
checks-3: layout checks on the top built on the routed slice
============================================================

Run ``make -k -f Makefile -f flow/checks.mk checks checks-cases`` at commit 2f59f06, 2 threads, in 9 minutes, with the inputs named
on the command line (``CHECK_*`` variables). The slice is the routed slice of checks-2, published by the slice flow
at 04:29 from its commit 456c7a4. The top was rebuilt on that slice's abstract (140.994 x 279.720 um) and had
reached global route at 05:38, so its figures are estimates. The inputs are listed below.

=====================  ===================================================================================
Input                  Source
=====================  ===================================================================================
slice DEF, netlist     the published routed slice (``final.def``, ``final.v``), 111,553 cells
slice parasitics       its extraction, ``final_SS.spef`` and ``final_FF.spef`` (one RC set)
slice abstract         the published ``kvp_slice.lef``, for the channel check
top DEF, netlist       the top after global route (stage ``9_route``) at 05:38, die 623.682 x 595.200 um
top parasitics         estimated from the global routes (``estimate_parasitics -global_routing``), so the run
                       is labelled ``estimated``
=====================  ===================================================================================

1 Results
=========

The figures of each check are given below, beside those of checks-2, whose top stood on the placed slice's
abstract. The flat timing figures are late arrivals and slacks with the constraints' 5% derates, in ps.

======================================  ==================  ==================  ==================  =========
Figure                                  Target              checks-2            checks-3            Check
======================================  ==================  ==================  ==================  =========
slice utilization                       54% +-2 points      61.76%              61.76%              MISS
widest top channel                      at most 12 um       11.988 um           11.976 um           met
SLVT share, slice                       at most 28%         7.97%               7.97%               met
SLVT share, top                         at most 28%         6.05%               6.07%               met
clock insertion delay, SS               at most 595 ps      940.0 ps            1,019.9 ps          MISS
clock insertion delay, FF               at most 595 ps      660.3 ps            670.7 ps            MISS
skew over every flop, SS                at most 100 ps      279.8 ps            94.6 ps             met
skew over every flop, FF                at most 100 ps      206.6 ps            92.5 ps             met
setup WNS, func, SS                     0                   -689.8              -842.0              MISS
setup WNS, func, FF                     0                   -293.7              -359.5              MISS
hold WNS, func, SS                      0                   -681.1              -975.4              MISS
hold WNS, func, FF                      0                   -504.8              -648.0              MISS
setup WNS, shift, SS and FF             0                   +568.4, +727.7      +532.0, +717.9      met
hold WNS, shift, SS and FF              0                   -681.1, -504.8      -975.4, -648.0      MISS
======================================  ==================  ==================  ==================  =========

The top's tree now follows the slices: every flop of the design arrives between 925.2 and 1,019.9 ps at SS, and the
slices' flops between 929.4 and 984.7 ps. The skew meets its limit at both corners, and the insertion delay misses it
by 425 ps at SS::

  insertion delay  1019.9 ps at u_punt.g_row[1].u_input.skid_valid$_DFF_P_/CLK, limit 595
  skew over flops    94.6 ps, from u_lookup_3.u_request.skid_data[71]$_DFFE_PP_/CLK to u_punt.g_row[1].u_input.skid_valid$_DFF_P_/CLK, limit 100

Inside every slice instance setup is +18.9 ps and hold +22.9 ps at SS, and hold +9.0 ps at FF, as in the slice
flow's own report. The classes of path that review case R9 names are given below, mode func, with the failing
endpoints in brackets.

==================  ====================  ====================  ====================  ====================
Class               Setup WNS, SS         Setup WNS, FF         Hold WNS, SS          Hold WNS, FF
==================  ====================  ====================  ====================  ====================
slice to slice      -7.7 (12)             +406.8                +89.0                 +36.8
top to slice        -101.7 (618)          +264.2                +92.9                 +17.0
slice to top        -24.4 (2)             +177.5                +8.8                  -12.3 (85)
top                 -842.0 (2,629)        -359.5 (2,615)        -975.4 (4,060)        -648.0 (4,957)
scan in to slice    false path            false path            -826.6 (250)          -552.2 (250)
==================  ====================  ====================  ====================  ====================

The worst misses are the top's port paths (setup from ``u_lookup_5``'s output register to ``lookup_req_last[5]``,
hold from ``lookup_rsp_valid[0]`` to its input register) and the scan inputs, which reach the slices' chains with no
register between. The lanes between slices
miss setup at SS by 7.7 ps on 12 endpoints. The top had no hold repair after its clock tree, no detailed route and
no extraction, so none of these figures is a sign-off figure.

In mode func, 832 flops of slices 3 and 7 have their clock gate's enable tied off by the top, so their clock stops
and 2,344 endpoints behind them go untimed. Mode shift opens every gate and times all 223,028 flops.

2 Failing cases
===============

Every check failed on its bad input with its own message, as in checks-2::

  MISS slice utilization 76.25%, target 54% +-2 points
  MISS channel west of u_slice_7 is 13.988 um, limit 12 um
  MISS SLVT share 40.00%, limit 28%
  MISS clock insertion delay 1368.9 ps at u_slice_5/u_parser.u_token_align.get_data[76]$_DFFE_PP_/CLK, limit 595 ps
  flat timing: CHECK_SLICE_SPEF names no readable file
  flat timing: 8 instances of fakeram7_64x28 have no timing view

3 Not checked
=============

The top's wires were estimated from its global routes, and the top was not detailed-routed, repaired for hold after
its tree, or extracted. The flat check runs on the layout tool's timer alone, as checks-2 describes.
