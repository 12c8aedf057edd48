.. ----------------------------------------------------------------------------
.. top-route-13.rst  Top with the new clock, timing fixes and routed hold
.. ----------------------------------------------------------------------------

=====================================================================
top-route-13: the clock corridor, the timing fixes and routed hold
=====================================================================

The top joins the clock and grid of top-clock-6, the punt merge and lookup repeaters of top-time-2 and the routed hold
stage, over the slice of slice-route-4. It was built with ``make top-final top-report`` at 4 threads from the flow of
7ad9775 (synthesis to detailed route in a trial folder of the same sources, then the hold stage and the final stage in
the build folder), and signed off with ``signoff run signoff/ballast_kvp.toml -j 8 --record`` at 1edbd10. That run was
stopped by the kernel for memory after 3,052 s, during DRC, when the slice's second whole run on slice-route-4 was
started beside it. Every check up to then had ended, so DRC, routing, levels and the record of figures were not judged
in that run, and no report.json was written; the figures below are read from the run's log and its outputs.

1 Changes
=========

- Clock (top-clock-6): the middle channel keeps a corridor without drops for the wide H-tree legs, a BUFx24 drives
  from the clk pin, the near columns are delayed to the far ones, and every clock cell stands between drops of both
  rails.
- Timing (top-time-2): the punt merge's select in ten copies in row 0's region, two repeaters on each of the 1,512
  lookup wires across row 1 in the column channel they cross, and hold repair on the routed database with 10 ps of
  margin and raised hold uncertainty at the port groups that sign-off clocks later (top_routed_hold.tcl).
- Flat timing now reads the sign-off runs' netlists and parasitics, and the flow's extraction stands in for the top's
  34 wide clock nets, whose resistance sign-off's extraction takes at minimum width (specification, clock section).

2 Results
=========

===================================  =================  =================
Figure                               top-route-12       top-route-13
===================================  =================  =================
router markers, overflow             0, 0               0, 0
flow setup / hold at SS, ps          -84.2 / +1.8       -2.5 / +5.1
flow hold at FF, ps                  -20.0              -13.1
flat insertion SS / FF, ps           663.4 / 490.6      619.1 / 449.0
flat skew SS / FF, ps                124.9 / 131.5      101.0 / 113.4
flat setup SS, ps                    -118.5             -4.7 (6 ends, lookup ready into slices)
flat hold SS / FF, ps                -26.0 / -27.0      -18.1 / -26.0 (ingress inputs)
sign-off setup SS, ps                -91.3 (67 ends)    -52.3 (8 ends)
sign-off hold SS / TT / FF, ps       -41.2/-53.8/-65.0  -16.5 / -34.9 / -48.8
hold ends SS / TT / FF               488/2,328/3,428    471 / 2,340 / 3,794
output hold FF, ps                   -2.2               met
signal slew, pins at SS              1,910              231 (worst 0.644 ns)
clock slew at TT                     82.7 ps, 14 pins   69.5 ps, 4 pins
port skew SS / TT / FF, ps           48.6/52.7/62.3     53.1 / 58.1 / 62.7
IR drop VDD / VSS                    2.40% / 2.72%      2.13% / 2.26%
top's own power on test=virus        \-                 34.97 mW
===================================  =================  =================

The flat figures of top-route-12 are those of the present check (sign-off's parasitics with the flow's wide clock
nets); on the flow's parasitics alone it read 641.5 ps and 107.1 ps. The top's own power is the sum of the power
check's instance table; the power check passed, and with the eight slices at the 74.76 mW that the configuration
states, the whole top draws about 633 mW.

Sign-off's lines::

  OPEN  slack        35 of 42 items passed
    fail setup/func/SS: -0.052338 ns, u_lookup_7.u_request.in_ready$_DFF_P_/QN to u_slice_7/lookup_req_ready; 8 of 34527
    fail hold/func/FF: -0.048815 ns, value1_rdata[70] to u_value_1.u_buffer.skid_data[74]$_DFFE_PP_/D; 3794 of 34575
  OPEN  clocks       11 of 16 items passed
    fail port_skew/func/FF/clk: 0.062683 ns (at most 0.04715), u_lookup_1.slice_rsp_flags[21]$_DFF_P_/CLK at 0.4088, mean 0.4715
    fail slew/func/TT: 69.519 ps (at most 60), u_egress_0.u_buffer.skid_data[121]$_DFFE_PP_/CLK; 4 of 10172 pins over
  OPEN  ir           0 of 2 items passed
    fail drop/VDD: 2.1264 % (at most 1.6), 14.9 mV at hold85570 (0.972, 80.19)
    fail drop/VSS: 2.2591 % (at most 1.6), 15.8 mV at u_egress_0.u_buffer.skid_data[523]$_DFFE_PP_ (8.235, 79.92)

Passed: lock, size, structure, design, equivalence, rtl, bench (16 of 16), crossings, coverage, placement, gate-level
runs (24 of 24), grid, macros, power, parasitics, corners, LVS, exceptions, constrained, sdc. Mutants: 24 of 30.

3 Diagnosis
===========

The remaining setup miss is the lookup request ready of the north lookup registers into the slices, a wire without a
slice end buffer that the repeater script skips. The hold misses at SS to FF are at value channel 1's inputs: the
value groups clock behind the wide risers, which sign-off's extraction prices at five times their resistance, and
the routed stage's raised uncertainty of 35 ps at those groups was not enough there. In the flat check, with the flow's
extraction on those nets, the worst hold is at the ingress inputs instead (-26.0 ps at FF). The slew misses are value
channel 0's wires over slice 4, which have no repeater. The drop is now worst at the west edge (VDD, a hold buffer)
and in the west channel (VSS, an egress register), both at about y = 80 um.

4 Not checked
=============

DRC and levels were not judged on this layout, because the run was stopped. The routing check was then run alone
(``signoff run signoff/ballast_kvp.toml --only lock,design,routing -j 2``, 1,032 s) and passed, 6 of 6, with 1.474 m of
wire. The scan shift simulation, the in-place drop check and the hand-off views were not run on it, because the last
two read the run's report, which the stopped run did not write.
