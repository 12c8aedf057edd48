.. ----------------------------------------------------------------------------
.. top-route-12.rst  Top with its power grid mended, signed off whole
.. ----------------------------------------------------------------------------

===================================================================
top-route-12: the top with its power grid mended, signed off whole
===================================================================

Run ``make top-final top-report`` at 4 threads from synthesis, at 9ef2537, on the slice of slice-route-3 rebuilt
at 9c9e09b (``make slice-final slice-corner-views``; the flow's final report matched that record). The same flow at
9c9e09b first rebuilt top-route-11 exactly (setup -84.4 ps, 9 router markers). The whole sign-off run
(``signoff run signoff/ballast_kvp.toml -j 8 --record``) took 91 minutes on top-route-12. The trials top-grid-1,
-3, -4 and -5 were built in the same way, each followed by ``signoff run --only power,ir``.

1 Causes and fixes
==================

The drop of 24.1% in top-route-11 had two causes. The bump sources in the sign-off configuration had been written
for an earlier outline of 624 x 595 um (12 x 12 bumps), so no bump fed the north and east strips of the present
668 x 640 um die. And along the south and north edges the edge pins keep pdngen's via stacks off the outermost
rails, whose rows then lay up to 256 um from a drop. The bumps are now rewritten from the grid (13 x 13, 85 VDD and
84 VSS), and the flow stops after the grid stage when the committed sources are not the grid's; that check failed
on the configuration committed before (``top_bumps.py --check``). The rows beside a rail farther than 19.7 um from
any drop take no cells. M8 and M9 carry 1.8 um straps every 6 um, so that every bump pad stands over two or three
straps of its rail. With that (top-grid-1) the drop was 4.50% and 5.17%, worst at the clock taps in the middle
channel and across the north channel, where the rails kept only every third drop. Top-route-12 keeps every drop in
the middle and north channels.

The top's power check had counted the slices at zero, because it reads a slice's power from the slice's own run,
whose report was not on this machine. The configuration now states the slice's 68.76 mW (slice-route-3). Top-grid-1
was built at c7d1f57, and its power run already counted the slices so, ahead of that line's commit in 9ef2537.

2 Results
=========

The flow's figures come from its final reports at SS and FF, and the flat ones from ``make check-flat``.

===================================  =================  =================  =================
Figure                               top-route-11       top-grid-1         top-route-12
===================================  =================  =================  =================
global route overflow                0                  0                  0
router markers                       9                  5                  0
setup WNS / TNS, SS (flow)           -84.4 / -505 ps    -305.1 / -69,819   -84.2 / -1,827 ps
hold WNS, SS / FF (flow)             +6.7 / -1.0 ps     +0.9 / -26.7 ps    +1.8 / -20.0 ps
flat insertion delay, SS / FF        590.8 / 423.4 ps   not run            641.5 / 464.2 ps
flat skew, SS / FF                   86.0 / 86.8 ps     not run            107.1 / 104.6 ps
power on test=virus                  579.7 mW           579.9 mW           579.7 mW
drop VDD / VSS (limit 1.6%)          24.1% / 22.6%      4.50% / 5.17%      2.40% / 2.72%
===================================  =================  =================  =================

The worst cells of top-route-12 are hold buffers at the west edge (16.8 mV at (0.2, 530.6) um), whose rails lie up
to 8 um from the nearest VDD drop in the 12 um column channel, and a clock bin buffer in the south channel (19.1 mV
at (39.3, 5.4) um). 683 VDD pins lie below 1.6%, against 149,448 in top-route-11. The slices' pins see at most
9.9 mV of the top's drop.

The grid costs the clock about 50 ps. The H-tree's column legs along the middle channel reach their buffers with 118
and 163 ps of slew, against 85 and 99 ps in top-route-11, and the latest flop moves from 590.8 to 641.5 ps. The
trials below separate the causes.

===========  ======================================================  ============  =======  ============  ========
Trial        Change from top-route-12                                Drop          Markers  Latest flop   Setup
===========  ======================================================  ============  =======  ============  ========
top-grid-3   M7 straps of 0.288 um every 5.4 um, every other drop    2.06 / 1.87%  142      not run       not read
top-grid-4   M8 back to 1.6 um every 10 um                           2.59 / 2.80%  0        626.2 ps      -77.9
top-grid-5   top-grid-4 and every third drop in the middle channel   4.84 / 2.73%  0        602.2 ps      -113.9
===========  ======================================================  ============  =======  ============  ========

Setup is the flow's at SS in ps. Each trial was taken back (commits 4a5fc0a, 1ee3330 and df1e014, restored in
b7c0afb and 8b5d2f5).

3 Sign-off
==========

The whole run ends SIGNOFF FAIL, with 18 checks passed, routing, LVS, slack, clocks and electrical failed, and
bench, coverage, mutants, gatesim, IR and levels open. DRC passes for the first time on the top. The failures of
routing, LVS and the top's port buffers are pending rows that nothing fails under any more, and they were removed.
::

  PASS  drc          3 of 3 items passed, 5476 s
        note: the deck ran on 858 of the die's 4288 windows; --seed draws others
        note: 1005507 markers lie in 17 rules that stock blocks break too, and are not judged
  FAIL  routing      6 of 7 items passed, 4132 s
        fail pending/*: nothing fails under the pending row ballast_kvp:routing: remove the row
  FAIL  lvs          7 of 8 items passed, 1604 s
        fail pending/shorts: nothing fails under the pending row ballast_kvp:lvs:shorts: remove the row
  FAIL  slack        33 of 42 items passed, 1158 s
        fail setup/func/SS: -0.091331 ns (at least 0), u_punt.prefer$_DFFE_PP_/QN to u_punt.u_output.out_data[281]$_DFFE_PP_/D; 67 of 34508 endpoints miss
        fail hold/func/FF: -0.064995 ns (at least 0), lookup_rsp_flags[22] to u_lookup_0.slice_rsp_flags[22]$_DFF_P_/D; 3428 of 34556 endpoints miss
        fail output_hold/func/FF: -0.002234 ns (at least 0), u_lookup_1.u_request.out_data[40]$_DFFE_PP_/QN to lookup_req_key[162]; 17 of 2721 endpoints miss
  FAIL  clocks       11 of 16 items passed, 3259 s
        fail port_skew/func/FF/clk: 0.062272 ns (at most 0.04715), u_lookup_1.u_request.skid_valid$_DFF_P_/CLK at 0.4361, mean 0.4984; 383 of 6197 port registers over
        fail slew/func/TT: 82.652 ps (at most 60), u_egress_0.u_buffer.out_data[111]$_DFFE_PP_/CLK; 14 of 10163 pins over
  FAIL  electrical   7 of 14 items passed, 1153 s
        fail slew/func/SS: 1910 pins over; worst _46236_/A1 0.8177 ns (at most 0.32), u_lookup_5.u_request.skid_data[118]$_DFFE_PP_/D
  OPEN  ir           0 of 2 items passed, 3461 s
        fail drop/VDD: 2.4027 % (at most 1.6), 16.8 mV at hold63429 (0.216, 530.55)
        fail drop/VSS: 2.7219 % (at most 1.6), 19.1 mV at clk_bin_south_0_1 (39.312, 5.4)
  OPEN  levels       0 of 1 items passed, 0 s
        fail kvp_slice: no run of its own has judged this GDS; see 'signoff help levels'

Hold at SS and TT misses by 41.2 and 53.8 ps on the same inputs. At FF the lookup response registers of column 0
clock at 568 ps, behind a 113 ps riser to the north channel, against 461 ps at the register that sign-off takes as
the port budgets' reference. The project's layout checks pass (slice utilization 54.44%, widest channel 12.000 um,
SLVT 9.61% in the slice and 7.68% in the top); the flat check misses insertion delay, skew, setup at SS (-84.2 ps,
and -29.8 ps from slice 3 into slice 2) and hold (-0.1 ps at SS, -14.1 ps at FF on lookup request outputs).

4 Failed or not checked
=======================

The slice's own whole run was restarted on this machine but stopped after 106 minutes, with slack, power, IR, DRC,
the constraint audit and clocks passed, so that the top's run had the memory. The first start of the top's whole run
had been killed by the kernel for memory. The top's levels check therefore finds no slice report. A separate
``signoff run signoff/kvp_slice.toml --only power,ir`` gave the slice's 68.76 mW and 3.95 and 4.50 mV again, and
``make check-ir-in-place`` on it and on this run finds every slice rail within 2.40% in place, worst u_slice_5 on
VDD at 1.97% (13.80 mV, of which 9.85 mV are the top's), where 10 of 16 rails were over in top-route-11. The power
and IR figures of top-grid-1 and top-grid-3 to -5 come from partial runs. The post-route hold repair, the punt
select's setup and the lookup wires' slew are not addressed in this run. The picture
``pictures/ballast_kvp_final.png`` is top-route-12's.

Sign-off's extraction gives the 0.16 um clock wires on M6 and M7 three to four times the flow's resistance: the
resistances of clk_tap_value_out sum to 4,173 ohm in its SS parasitics against 983 ohm in the flow's, and those of
clk_trunk_2_out to 3,676 against 1,368 ohm. Groups behind long clock wires therefore clock later in sign-off than in
the flow's reports, which is part of the hold and port skew misses. This was read from the two parasitics files and
not traced further.
