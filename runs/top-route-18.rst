.. ----------------------------------------------------------------------------
.. top-route-18.rst  Top with bins cut by span and routed branch levelling
.. ----------------------------------------------------------------------------

=====================================================================================
top-route-18: the top with bins cut by span and branches levelled on the routes
=====================================================================================

The top was built over the slice of slice-route-6 from the placed top of top-route-17 (stages 1 to 7 copied) with
``make top-final FLOW_THREADS=8`` in a build folder of its own, and the folder was copied into the project's build
folder. Its scripts are those of dd5d48c; ``top_clock.tcl`` and ``top_routed_level.tcl`` were run before their
comments were extended in 5c24388 and dd5d48c, with the same commands. It was signed off whole with ``signoff run
signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j 8 --record`` (version 1.6d). Neither RTL changed.

1 Changes
=========

- Clock stage (5c24388): a bin whose sinks span more than its split span is cut along its channel, each part with a
  buffer of its own on the same feed. The split span is 60 um, and 30 um in the west channel, whose bin buffers had
  14 to 20 clock gates each and set the top's worst drop. West_0 has 11 bins and west_1 9 (6 and 5 before), each with
  6 to 8 loads and 3 to 7 fF of wire.
- Routed levelling (c44a57b): before the groups are levelled against the slices, each branch of a group is levelled
  on the extracted routes against the group's latest branch without delay cells. It removed 35 of west_0's delay
  cells; the 13 that it added at early branches were all moved over 10 um by legalising and taken out again
  (top-clock-10).

2 Flow
======

The channel check passed with the west channel's row 1 at 86.6% (95.2% in top-route-17) and no global-route overflow.
The clock stage's hold repair inserted 8,755 cells. The detailed route and the levelling stage ended with 0 markers,
and the levelling stage added 8 delay cells in front of 6 taps. The routed hold stage took 61 minutes (33 in
top-route-17) and added 11,698 cells (9,595), and the router ended with 0 markers. The flow's final extraction, each
corner in a session of its own (``make top-final-report``):

======================================  =========================  =========================
Figure                                  top-route-17               top-route-18
======================================  =========================  =========================
setup at SS, ps                         +12.1                      -6.9 (4 ends)
hold at SS / FF, ps                     +22.1 / -1.1               +12.1 / -3.4
top registers, latest at SS, ps         600.0                      586.7
top registers, earliest at SS, ps       422.5                      422.1
value group, mean at SS, ps             513.9                      513.1
slice registers, mean at SS, ps         565.4                      567.6
======================================  =========================  =========================

The setup misses of the flow's final are input ports into u_lookup_0 and u_lookup_4 (lookup_rsp_flags to their
slice_rsp_flags registers); sign-off meets them.

3 Sign-off
==========

======================================  =========================  =========================
Check                                   top-route-17               top-route-18
======================================  =========================  =========================
setup at SS                             -7.2 ps on 2 ends (func)   -18.9 ps on 2 ends (func)
hold at SS / TT / FF                    met / -17.2 / -29.3 ps     met / -9.7 / -22.4 ps
hold ends missing TT / FF               211 / 1,004                100 / 737
signal slew, pins over at SS            184 (worst 0.499 ns)       222 (worst 0.568 ns)
clock slew at TT                        53.5 ps                    46.2 ps
port skew at SS / TT / FF               45.3 ps (met)              49.6 / 40.3 / 43.5 ps
IR drop VDD / VSS                       2.28% / 2.37%              1.83% / 2.04%
power on the virus                      634.0 mW                   633.6 mW
DRC                                     passes (858 windows)       passes (858 windows)
======================================  =========================  =========================

The setup miss is the lookup ready of u_lookup_4 into slice 4 (2 ends), launched behind north_0's riser over slice 4;
the flat check meets that path (+22.8 ps), and it stays listed as a fault of sign-off's extraction of the wide clock
wires. At FF the hold misses are 335 ends from slice 0's punt outputs into u_punt's row 0 input registers (-22.4 ps),
117 from slice 4 into row 1 (-12.7 ps), 135 at value1_rdata into u_value_1 (-5.0 ps) and a few at the ingress 0
inputs (-17.4 ps). Port skew misses at SS on 3 port registers, the worst u_value_0's in_ready register on a leaf of
three registers (576 ps against the port registers' mean of 625.7 ps), the leaf whose delay cell the routed
levelling took out again after legalising had moved it. The worst slew is at the slice end buffers of value channel 0
into slice 0, as in top-route-17.

The run (2 h 18 min) ended SIGNOFF FAIL with 24 checks passed, DRC, LVS, routing, equivalence, crossings, the bench
(16 of 16), coverage (98.10% of lines, 97.77% of branches), the gate-level runs (24 of 24), mutants (26 of 30,
control 16 of 20), power (633.6 mW) and the constraint audit among them. Clocks failed on the port skew at SS, which
no row named when the run started (listed since). Levels failed: "no run of its own has judged this GDS". The
slice's GDS file had been written again at 19:36 by a make in one of the trial folders of top-clock-10, which link to the
project's slice build; it differs from the file that slice-route-6's run judged in 784 bytes, all of them
timestamps of the library and its structures, and the slice's views came out byte for byte the same. With that run's
file put back from the hand-off copy, ``signoff run ... --only levels`` passes (1 of 1, 45 s). Slack, IR and
electrical are open under their rows. Its 40 figures are in runs/signoff.csv.

::

  OPEN  electrical   7 of 13 items passed, 2621 s
          fail slew/func/SS: 222 pins over; worst slice_end67247/A 0.5685 ns (at most 0.32)
  OPEN  slack        37 of 42 items passed, 2622 s
          fail setup/func/SS: -0.018852 ns (at least 0), u_lookup_4.u_request.in_ready$_DFF_P_/QN to u_slice_4/lookup_req_ready
          fail hold/func/FF: -0.022389 ns (at least 0), u_slice_0/pu_w_data[139] to u_punt.g_row[0].u_input.skid_data[170]$_DFFE_PP_/D
  OPEN  ir           0 of 2 items passed, 3041 s
          fail drop/VDD: 1.8343 % (at most 1.6), 12.8 mV at _47838_ (0.81, 595.89)
          fail drop/VSS: 2.0441 % (at most 1.6), 14.3 mV at _41974_ (30.267, 630.72)
  FAIL  clocks       15 of 16 items passed, 5110 s
          fail port_skew/func/SS/clk: 0.049646 ns (at most 0.04715), u_value_0.u_buffer.in_ready$_DFF_P_/CLK at 0.576, mean 0.6257
  PASS  drc          3 of 3 items passed, 8301 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail kvp_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL ballast_kvp (not signed off): 24 passed; failed: clocks, levels; open: ir, slack, electrical

4 Checks of the project
=======================

The flat check (``make check-flat``) on both levels' sign-off netlists and parasitics, with the flow's extraction for
the top's wide clock nets:

======================================  =========================  =========================
Figure                                  top-route-17               top-route-18
======================================  =========================  =========================
insertion at SS / FF, ps                630.7 / 440.7              618.5 / 442.6
skew at SS / FF, ps                     117.0 / 97.1               105.7 / 98.0
func setup at SS                        +26.1 ps                   +15.6 ps
hold at SS / FF                         +11.2 / -8.4 ps (86 ends)  +2.5 / -17.6 ps (369 ends)
======================================  =========================  =========================

The latest flop at SS is punt_rst_n, on the west_0 bin in the southwest corner: that bin stands at the far end of its
riser's 150 um feed, whose stage takes 74.7 ps, and the clock stage's branch levelling put two delay cells ahead of
its leaf. The earliest are u_value_0's port registers on one leaf of three registers (512.8 ps). The slices reach
their flops between 524.5 and 601.1 ps. The hold misses at FF are 331 ends among the top's own paths, worst ingress0_tid[4] into u_ingress_0
(-17.6 ps), and 38 from slice 0's punt outputs into u_punt (-5.8 ps).
``make top-scan-shift``: 273 chains, 126,728 output bits, 0 mismatches, and the skew case fails as it must.
``make check-top-slvt``: 5.24% SLVT; ``make check-top-channels``: 12.000 um.

``make check-ir-in-place``: every slice instance within its shares (worst u_slice_5 at 1.93% on VDD), the top's own
cells at 1.83% and 2.04%. ``make handoff`` on this layout and run: 135 files listed in
``build/handoff/views.rst``, with the slice's GDS put back as above. CI on a clean clone with an empty HOME at dd5d48c
(beside the sign-off run): exit 0 in 22 minutes, 23 steps passed, 2 listed misses (unit-parser, rtl-targets).

5 Against the figures listed before
===================================

Against the figures listed before the repairs of top-route-15 (top-route-13: insertion 619.1 ps, skew 101.0 ps, flat
setup -4.7 ps, clock slew 69.5 ps, port skew 53.1, 58.1 and 62.7 ps, VDD drop 2.13%), top-route-18 meets or improves
insertion (618.5 ps), flat setup (met), clock slew (met, 46.2 ps), port skew (49.6, 40.3 and 43.5 ps) and the VDD drop
(1.83%), and still misses the skew (105.7 ps). Against top-route-17 the flat hold at FF and the sign-off setup
on the riser into slice 4 are worse. Each miss stands in signoff/pending with its figure and cause.
