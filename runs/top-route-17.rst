.. ----------------------------------------------------------------------------
.. top-route-17.rst  Top with routed levelling and the V6 spacing, signed
.. ----------------------------------------------------------------------------

=====================================================================================
top-route-17: the top with levelling on the routes and the manual's V6 spacing
=====================================================================================

The top was built over the slice of slice-route-6 with ``make build/ballast_kvp/final.gds FLOW_THREADS=8`` in a build
folder of its own at 40ec704 with ``TOP_VALUE_LEAD := 55``, which are the files of 95cb6fa but for comments in
``flow/top.mk`` (stages 3 to 11 in 43 minutes), and the folder was copied into the project's build folder. It was
signed off whole with ``signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j 8 --record`` (version
1.6d). Neither RTL changed; the slice and its views are those of slice-route-6.

1 Changes
=========

- Detailed route (b99a702): V6 cuts keep the 45 nm of the kit's design rule manual (V6.S.1-2-3) in place of the
  technology LEF's 34 nm. The router's own check on top-route-16's routes, with that spacing, found exactly the one
  pair that sign-off's DRC had found.
- Routed levelling (4f0cf06, a new stage 10_level between the detailed route and the routed hold stage): each group of
  top registers is measured on the flow's extraction of the detailed route and gets whole delay cells in front of its
  tap where it is ahead of the slice registers' mean by more than half a cell, the value group less its lead; the
  changed nets are routed again (top-clock-9).
- The value group's lead is set in ``flow/top.mk`` for both stages, at 55 ps (b16d97d); 20 ps was tried (top-clock-9).
- The sign-off configuration counts each slice at slice-route-6's 74.78 mW (40ec704).

2 Flow
======

Stages 1 to 9 are those of top-route-16 (stages 3 to 7 were run again and gave the same placement, byte for byte in
its DEF): the channel check passed with the west channel's row 1 at 95.2%, and the
clock stage's hold repair inserted 9,162 cells. The detailed route ended with 0 markers. The levelling stage measured
a delay cell at 19.2 ps at SS, added 4 cells (two in front of north_1, one each in front of north_2 and south_1), and
its route ended with 0 markers:

=============  ==============  ==============
group          ahead, before   ahead, after
=============  ==============  ==============
north_1        29.6            -7.5
south_1        24.7            7.3
north_2        16.3            -1.4
west_0         6.2             6.2
south_0        5.6             5.6
middle_3       -16.8           -16.8
value          -2.0 (lead 55)  -2.0
=============  ==============  ==============

(ps ahead of the slice registers' mean of 565.4 ps at SS; the other groups within 5.1 ps either way, unchanged). The
routed hold stage ran 22 rounds in 33 minutes and stopped when they mended nothing more (RCX-0970), added 9,595 cells,
and the router ended with 0 markers. Its log's lines "before" and "raised" are timed without wires: the layout tool's
timing sees an extraction only once it is written and read back, which the stage's group-margin mode does not do
(found in this run's trials; the repair itself extracts on its own). The flow's final extraction, each corner in a
session of its own (``make top-final-report``):

======================================  =========================  =========================
Figure                                  top-route-16               top-route-17
======================================  =========================  =========================
setup at SS, ps                         +18.9                      +12.1
hold at SS / FF, ps                     +21.4 / +1.5               +22.1 / -1.1
top registers, latest at SS, ps         603.7                      600.0
top registers, earliest at SS, ps       422.0                      422.5
value group, mean at SS, ps             512.2                      513.9
north_1, mean at SS, ps                 536.1                      572.9
slice registers, mean at SS, ps         567.2                      565.4
======================================  =========================  =========================

The latest registers remain those behind the bin buffer clk_bin_west_0_0 (a clock gate of u_egress_0 with 60
registers, and six punt output registers behind a branch delay cell and a gate), and the earliest the value port
registers, which the lead of 55 ps sets.

3 Sign-off
==========

======================================  =========================  =========================
Check                                   top-route-16               top-route-17
======================================  =========================  =========================
setup at SS                             +6.8 ps                    -7.2 ps on 2 ends (func)
hold at SS / TT / FF                    met / -20.9 / -33.3 ps     met / -17.2 / -29.3 ps
hold ends missing TT / FF               1,177 / 2,754              211 / 1,004
signal slew, pins over at SS            185 (worst 0.499 ns)       184 (worst 0.499 ns)
clocks (clock slew, port skew, ...)     port skew 58.0 / 59.8 /    16 of 16 passed
                                        62.3 ps at SS / TT / FF
IR drop VDD / VSS                       2.33% / 2.40%              2.28% / 2.37%
power on the virus                      631.8 mW                   634 mW (VDD's report)
DRC                                     1 marker, V6.S.1-2-3       passes (858 windows)
======================================  =========================  =========================

Clock slew at TT reads 53.5 ps (limit 60), port skew 45.3 ps (limit 47.15; 62.3 ps in top-route-16), and sign-off's
own clock latency and skew 621.8 and 113.8 ps on its extraction. The hold misses lie at the value port registers
(value1_rdata to u_value_1's buffer at FF), where the routed hold stage, on the flow's extraction, read +22.1 ps at
SS and -1.1 ps at FF. The setup miss is the lookup ready of u_lookup_6 into slice 6 (2 ends), in north_2, which the
levelling delayed by one cell; its riser's stage takes 97.1 ps in sign-off's timing. Sign-off's extraction again
gives clk_tap_value_out 4,158.4 ohm and clk_riser_west_0_1_out 1,721.1 ohm, where the flow's gives 963.8 and 488.7
ohm, the same as in top-route-16.

The run (2 h 27 min) ended SIGNOFF FAIL with 26 checks passed, DRC, LVS, routing, levels, clocks, equivalence,
crossings, the bench (16 of 16), coverage (98.10% of lines, 97.77% of branches), the gate-level runs (24 of 24),
mutants (26 of 30, control 16 of 20), power (634.0 mW) and the constraint audit among them; slack failed on the setup
miss, which no row named when the run started (the row was added afterwards), and IR and electrical are open. The
port skew row, under which nothing failed, drew a note and no failure; it is removed. Its 40 figures are in
runs/signoff.csv.

::

  OPEN  electrical   7 of 13 items passed, 1692 s
          fail slew/func/SS: 184 pins over; worst port_out61326/A 0.4993 ns (at most 0.32)
  FAIL  slack        37 of 42 items passed, 1695 s
          fail setup/func/SS: -0.007209 ns (at least 0), u_lookup_6.u_request.in_ready$_DFF_P_/QN to u_slice_6/lookup_req_ready
          fail hold/func/FF: -0.029321 ns (at least 0), value1_rdata[220] to u_value_1.u_buffer.skid_data[224]$_DFFE_PP_/D
  PASS  clocks       16 of 16 items passed, 4839 s
  OPEN  ir           0 of 2 items passed, 4955 s
          fail drop/VDD: 2.2824 % (at most 1.6), 16 mV at u_egress_0.u_buffer.out_data[55]$_DFFE_PP_ (0.783, 75.33)
          fail drop/VSS: 2.3691 % (at most 1.6), 16.6 mV at u_egress_1.u_buffer.skid_data[500]$_DFFE_PP_ (8.991, 535.68)
  PASS  drc          3 of 3 items passed, 8789 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL ballast_kvp (not signed off): 26 passed; failed: slack; open: ir, electrical

4 Checks of the project
=======================

The flat check (``make check-flat``) on both levels' sign-off netlists and parasitics, with the flow's extraction for
the top's wide clock nets:

======================================  =========================  =========================
Figure                                  top-route-16               top-route-17
======================================  =========================  =========================
insertion at SS / FF, ps                634.8 / 441.6              630.7 / 440.7
skew at SS / FF, ps                     122.0 / 107.2              117.0 / 97.1
func setup at SS                        +26.1 ps                   +26.1 ps
hold at SS / FF                         -1.7 / -9.9 ps             +11.2 / -8.4 ps (86 ends)
======================================  =========================  =========================

The latest flop at SS is still the punt output register (u_punt.u_output.skid_data[59]) behind clk_bin_west_0_0, and
the earliest the value port registers (513.7 ps, u_value_0.u_buffer.out_data[2]); the slices reach their flops
between 521.9 and 598.4 ps, column 0 about 30 ps after columns 1 and 2. ``make top-scan-shift``: 273 chains, 126,728
output bits, 0 mismatches, and the skew case fails as it must. ``make check-ir-in-place``: every slice instance within
its shares (worst u_slice_5 at 1.93% on VDD), the top's own cells at 2.28% and 2.37%. ``make check-top-slvt``: 5.35%
SLVT; ``make check-top-channels``: 12.000 um. ``make handoff`` on this layout and run: 135 files
listed in ``build/handoff/views.rst``, in 4 minutes.

Against the figures listed before the repairs of top-route-15 (top-route-13: insertion 619.1 ps, skew 101.0 ps, flat
setup -4.7 ps, clock slew 69.5 ps, port skew 53.1, 58.1 and 62.7 ps, VDD drop 2.13%), top-route-17 meets or improves
flat setup (met), clock slew (met) and port skew (met, 45.3 ps), and still misses insertion (630.7 ps), skew (117.0
ps) and the VDD drop (2.28%), each in signoff/pending with its cause.
