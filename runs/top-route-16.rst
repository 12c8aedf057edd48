.. ----------------------------------------------------------------------------
.. top-route-16.rst  Top over the slice of the cut-key mend, signed
.. ----------------------------------------------------------------------------

=====================================================================================
top-route-16: the top over the slice of the cut-key mend, through sign-off
=====================================================================================

The top was rebuilt from synthesis over the slice of slice-route-6 with ``make top-final top-final-report
FLOW_THREADS=8`` at 346513e (51 minutes), and signed off whole with ``signoff run signoff/ballast_kvp.toml --out
build/signoff/ballast_kvp -j 8 --record`` (version 1.6d), beside the slice's own whole run. The top's RTL did not
change; the slice's views did.

1 Changes
=========

- Clock stage (346513e): the levelling target of each round is the latest group of that round, never above the first
  round's, and clock gates are cut wherever a part would span more than bin_span (top-clock-8).
- Routed hold stage (346513e): a hold margin of 20 ps more at the egress buffer registers, and a setup margin of 15 ps.

2 Flow
======

The channel check passed with the west channel's row 1 at 95.2% of its tracks (94.8% in top-route-15), and 4 gcell
edges over slice 4's west edge were left to the detailed router, which ended with 0 markers. The clock stage's hold
repair inserted 9,235 cells (11,402 in top-route-15). The routed hold stage ran 26 rounds in 40 minutes, kept 22, and
stopped when its last round was undone (RCX-0970); it added 9,735 cells (5,912 in top-route-15), and the router ended
with 0 markers. A stray stage of the same name, left from a build that had been stopped, ran in the same folder from
07:27 to 07:58 and wrote into its log until it was stopped; it never wrote a database.

The levelling's rounds read the slice registers at 600.6, 588.7 and 610.7 ps, and the target stayed at 593.7 ps from
the second round, so the third round added no pad although it read the slices 17 ps above the target.

The flow's final extraction, each corner in a session of its own (``make top-final-report``):

======================================  =========================  =========================
Figure                                  top-route-15               top-route-16
======================================  =========================  =========================
cells of the top                        83,910                     85,753
setup at SS, ps                         +1.3                       +18.9
hold at SS / FF, ps                     -2.5 / -3.0                +21.4 / +1.5
top registers, latest at SS, ps         614.1                      603.7
top registers, earliest at SS, ps       457.8                      422.0
value group, mean at SS, ps             550.3                      512.2
slice registers, latest at SS, ps       568.9                      575.3
======================================  =========================  =========================

The value group came out 55 ps ahead of the slice registers' mean on this extraction, its full lead, where top-route-15
had it 9 ps ahead with the same lead; its earliest registers are the top's earliest.

3 Sign-off
==========

======================================  =========================  =========================
Check                                   top-route-15               top-route-16
======================================  =========================  =========================
setup at SS                             -5.5 ps on 1 end           +6.8 ps
hold at SS / TT / FF                    -13.1 / -19.2 / -29.0 ps   met / -20.9 / -33.3 ps
hold ends missing SS / TT / FF          66 / 328 / 1,232           0 / 1,177 / 2,754
signal slew, pins over at SS            229 (worst 0.438 ns)       185 (worst 0.499 ns)
clock slew at TT                        89.2 ps, 8 pins            met
port skew SS / TT / FF, ps              68.6 / 68.4 / 69.7         58.0 / 59.8 / 62.3
IR drop VDD / VSS                       2.25% / 2.18%              2.33% / 2.40%
mutants, all / control                  25 of 30 / 15 of 20        26 of 30 / 16 of 20
DRC                                     passes (858 windows)       1 marker, V6.S.1-2-3
======================================  =========================  =========================

At FF the hold misses lie at the value port registers (1,672 ends, -33.3 ps at u_value_1), the lookup response
registers of u_lookup_3 and u_lookup_7 (-31.2 ps), the ingress registers of u_ingress_0 (512 ends, -27.7 ps) and the
slices' egress and punt outputs into u_egress_0 and u_punt (-24.1 and -16.6 ps), where the flow's final extraction
reads hold met at +1.5 ps. The value and lookup groups are the ones behind a wire stage over a slice, which sign-off's
extraction prices at about four times the flow's resistance (clk_tap_value_out 4,158.4 ohm in sign-off's SS parasitics
against 963.8 ohm in the flow's; the pending port skew row). The slew misses are now worst at the output port buffers of
the scan outputs (0.499 ns at port_out61326, scan_out[6]), whose wires come from the slices' scan pins with no repeater.

The run (2 h 32 min) ended SIGNOFF FAIL with 22 checks passed, LVS, routing, equivalence, crossings, the bench (16 of
16), coverage (98.10% of lines, 97.77% of branches), the gate-level runs (24 of 24), power (631.8 mW), the grid and
the constraint audit among them; IR and electrical are open. It read the pending list as it stood when it started.
Four of its rows had become stale with this layout, and the items under them failed for that alone: setup at SS is met,
the mutant draw passes its bars (26 of 30 and 16 of 20), clock slew is met, and the figures were recorded (40 written to
runs/signoff.csv). The rows were removed (0c1160a and the commit of this record). The levels item failed with "no run
of its own has judged this GDS": the slice's whole run ended PASS 21 minutes before this one ended, after the item was
judged, and ``signoff run signoff/ballast_kvp.toml --only lock,levels`` then passed it. DRC found one marker of the V6
spacing rule at (140.75, 324.79) um in the middle channel, which was not analysed; top-route-15 passed DRC on its 858
windows.

::

  FAIL  drc          3 of 4 items passed, 9093 s
          fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (140.75, 324.79) in ballast_kvp
  FAIL  slack        38 of 43 items passed, 2692 s
          fail hold/func/FF: -0.033337 ns (at least 0), value1_rdata[202] to u_value_1.u_buffer.skid_data[206]
  FAIL  clocks       13 of 17 items passed, 5886 s
          fail port_skew/func/FF/clk: 0.062335 ns (at most 0.04715), u_lookup_5.slice_rsp_length[17]$_DFF_P_/CLK
  OPEN  ir           0 of 2 items passed, 3443 s
          fail drop/VDD: 2.329 % (at most 1.6), 16.3 mV at u_egress_0.u_buffer.out_data[55]$_DFFE_PP_ (0.783, 75.33)
          fail drop/VSS: 2.3977 % (at most 1.6), 16.8 mV at u_egress_1.u_buffer.skid_data[500]$_DFFE_PP_ (8.991, 535.68)
  SIGNOFF FAIL ballast_kvp (not signed off): 22 passed; failed: mutants, drc, slack, clocks, levels, record; open: ir,
  electrical

The flat check (``make check-flat``) on both levels' sign-off netlists and parasitics, with the flow's extraction for the
top's wide clock nets:

======================================  =========================  =========================
Figure                                  top-route-15               top-route-16
======================================  =========================  =========================
insertion at SS / FF, ps                637.1 / 445.3              634.8 / 441.6
skew at SS / FF, ps                     112.1 / 106.0              122.0 / 107.2
func setup at SS                        -13.0 ps on 1 end          met, +26.1 ps
hold at SS / FF                         -10.9 / -8.0 ps            -1.7 / -9.9 ps
======================================  =========================  =========================

The latest flop at SS is the punt output register (u_punt.u_output.skid_data[59]) and the earliest the value port
registers (512.8 ps, u_value_0.u_buffer.out_data[2]), which the value group's lead put 55 ps ahead of the slice
registers on the flow's extraction; the slices reach their flops between 525.1 and 598.4 ps. ``make top-scan-shift`` on
this layout shifted all 273 chains with 0 mismatches in 126,728 output bits, and failed as it must with 260 ps of skew
between chains. ``make check-ir-in-place``: every slice instance within its shares (worst u_slice_5 at 1.92% on VDD),
the top's own cells at 2.33% and 2.40%. ``make handoff`` was not run on this layout.
