.. ----------------------------------------------------------------------------
.. slice-ir-1.rst  First power and IR drop of the slice
.. ----------------------------------------------------------------------------

=================================================
slice-ir-1: first power and IR drop of the slice
=================================================

``signoff run signoff/kvp_slice.toml --only power,ir`` ran at commit 7d74f8c, 4 jobs, on the slice that ``make
slice-corner-views`` had routed at commit d397b97 (the parser of 178f4e3 and the six-row key-store buffer; the later
fixes of the open flag and of the value's line end are not in it). The flow's own report of that slice gave +27.4 ps
of setup and +25.3 ps of hold at SS, +8.7 ps of hold at FF, 0 router violations and 78,973 cells at synthesis. The
power workload is test=virus, whose activity is counted over the steady state from 415.4 to 2,618.2 ns. The run took
61 minutes, most of it in building and running the routed netlist's simulation.

1 Result
========

The power check's items passed, and the slice takes 56.9 mW. Both rails miss the slice's share of the IR drop::

  FAIL  ir           0 of 3 items passed, 3645 s
        fail drop/VDD: 0.94029 % (at most 0.8), 6.58 mV at u_parser.u_context.u_state.u_macro (37.339, 92.256)
        fail drop/VSS: 0.94386 % (at most 0.8), 6.61 mV at u_parser.u_context.u_state.u_macro (37.339, 91.872)
        note: static, with ideal supplies: VDD over its 52 pin shapes on M6; VSS over its 52 pin shapes on M6

=============  ==========  ==========  ===========
Rail           Drop        Limit       Worst at
=============  ==========  ==========  ===========
VDD            0.940%      0.8%        parse-state SRAM
VSS            0.944%      0.8%        parse-state SRAM
=============  ==========  ==========  ===========

The pending rows of power and IR from slice-route-1 no longer stood (the check names them), so they were replaced by
the two drop rows.

2 Not checked
=============

The SRAMs carry the requirements' figures (1.4 and 0.3 mW) as their power, so the drop is an estimate. The drop was
not analysed in place under the top, and the grid was not changed. The worst point sits at the 64x28 SRAM in the middle
of the slice, far from the M6 pins' ends; denser M5 and M6 straps over the macros are the first thing to try.
