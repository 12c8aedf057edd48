.. ----------------------------------------------------------------------------
.. checks-4.rst  Layout checks on the routed slice and the routed top
.. ----------------------------------------------------------------------------

===================================================
checks-4: layout checks on the routed slice and top
===================================================

Run ``make -k -f Makefile -f flow/checks.mk checks checks-cases`` at commit c85c761, 2 threads, in 11 minutes, with the inputs named
on the command line (``CHECK_*`` variables) and ``CHECK_PARASITICS=extracted``. Both levels are routed and
extracted, so this is the first run whose flat figures rest on extracted wires throughout. The inputs are listed
below.

=====================  ===================================================================================
Input                  Source
=====================  ===================================================================================
slice DEF, netlist     the routed slice that the slice flow published at 04:29 from its commit 456c7a4
                       (``final.def``, ``final.v``), 111,553 cells
slice parasitics       its extraction, ``final_SS.spef`` and ``final_FF.spef`` (one RC set)
slice abstract         the published ``kvp_slice.lef``, for the channel check
top DEF, netlist       the top's first final database at 06:18 (``final.def``, ``final.v``), built on that
                       abstract; its detailed route ended with 33,458 router violations (its own log)
top parasitics         the top's extraction, ``final.spef`` (one RC set), read at both corners
=====================  ===================================================================================

1 Results
=========

The figures of each check are given below. The flat timing figures are late arrivals and slacks with the
constraints' 5% derates, in ps. Of the 8 slice instances and the top, no driver with a load lacks parasitics.

======================================  ==================  ==================  =======================
Figure                                  Target              Measured            Check
======================================  ==================  ==================  =======================
slice utilization                       54% +-2 points      61.76%              MISS
widest top channel                      at most 12 um       11.976 um           met
SLVT share, slice                       at most 28%         7.97%               met
SLVT share, top                         at most 28%         6.07%               met
clock insertion delay, SS               at most 595 ps      973.1 ps            MISS
clock insertion delay, FF               at most 595 ps      633.1 ps            MISS
skew over every flop, SS                at most 100 ps      91.4 ps             met
skew over every flop, FF                at most 100 ps      76.0 ps             met
setup WNS, func, SS                     0                   -800.6              MISS
setup WNS, func, FF                     0                   -318.1              MISS
hold WNS, func, SS                      0                   -931.3              MISS
hold WNS, func, FF                      0                   -597.7              MISS
setup WNS, shift, SS and FF             0                   +547.3, +726.6      met
hold WNS, shift, SS and FF              0                   -931.3, -597.7      MISS
======================================  ==================  ==================  =======================

Every flop of the design arrives between 881.7 and 973.1 ps at SS, the slices' flops between 900.9 and 953.1 ps,
and the SRAM clock pins between 922.6 and 947.6 ps. The skew meets its limit at both corners, and the insertion
delay misses it by 378 ps at SS and 38 ps at FF::

  insertion delay   973.1 ps at u_lookup_5.slice_rsp_flags[24]$_DFF_P_/CLK, limit 595
  skew over flops    91.4 ps, from u_lookup_7.u_request.skid_data[74]$_DFFE_PP_/CLK to u_lookup_5.slice_rsp_flags[24]$_DFF_P_/CLK, limit 100

Inside every slice instance setup is +18.9 ps and hold +22.9 ps at SS, and hold +9.0 ps at FF, the slice flow's own
figures for the slice alone. The classes of path that review case R9 names are given below, mode func, with the
failing endpoints in brackets.

==================  ====================  ====================  ====================  ====================
Class               Setup WNS, SS         Setup WNS, FF         Hold WNS, SS          Hold WNS, FF
==================  ====================  ====================  ====================  ====================
slice to slice      -10.1 (8)             +404.6                +93.9                 +40.4
top to slice        -87.5 (570)           +350.4                +86.1                 +17.9
slice to top        -24.9 (4)             +152.8                +21.4                 -1.6 (3)
top                 -800.6 (2,615)        -318.1 (2,615)        -931.3 (3,988)        -597.7 (4,786)
scan in to slice    false path            false path            -800.2 (250)          -528.5 (250)
==================  ====================  ====================  ====================  ====================

The worst misses are the top's port paths (setup from ``u_lookup_5``'s output register to ``lookup_req_key[721]``,
hold from ``ingress1_tvalid`` to ``u_ingress_1``'s input register) and the scan inputs, which reach the slices'
chains with no register between. The lanes between slices miss setup at SS by 10.1 ps on 8 endpoints, into a clock
gate's enable in the next slice (``u_slice_3`` to ``u_slice_2``). The top's route is not clean, so these figures
stand for this database only.

In mode func, 832 flops of slices 3 and 7 have their clock gate's enable tied off by the top, so their clock stops
and 2,344 endpoints behind them go untimed. Mode shift opens every gate and times all 223,028 flops.

2 Failing cases
===============

The cases ran again on these inputs, and every check failed on its bad input with its own message, the late slice
clock as follows::

  MISS clock insertion delay 1335.9 ps at u_slice_5/u_parser.u_token_align.get_data[76]$_DFFE_PP_/CLK, limit 595 ps

3 Not checked
=============

The top's detailed route ended with 33,458 violations, which its own flow reports, so its extraction is that of a
route still to be repaired. The flat check runs on the layout tool's timer alone, as checks-2 describes.
