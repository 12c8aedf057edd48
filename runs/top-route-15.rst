.. ----------------------------------------------------------------------------
.. top-route-15.rst  Top over the repaired RTL: channel check passed, routed, signed
.. ----------------------------------------------------------------------------

=====================================================================================
top-route-15: the repaired RTL's top, through the channel check and sign-off
=====================================================================================

The top of the repaired RTL (614ee26) over the slice of slice-route-5. Stages 1 to 7 are those of top-route-14, whose
inputs did not change. The clock stage and everything after it were built with ``make top-final`` at 4 threads in
trial folders of the same sources, one for each variant below, and the chosen databases were copied into the build
folder, where ``make -n top-final`` then had nothing to do. The layout of bda7743 was signed off with ``make
top-signoff`` (``signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j 8``, version 1.6d), run 2
below. Run 1, on the layout of 97ffd2f, was stopped during DRC so that run 2 could start; its other checks had ended.

1 Changes
=========

- Clock (97ffd2f): the value groups' lead over the other groups on the levelling estimate is 55 ps instead of 30
  (top_clock.tcl).
- Routed hold (bda7743): the routed hold stage removes the port units' placement regions before its repair
  (top_routed_hold.tcl).
- Power: the top's configuration counts each slice at slice-route-5's 74.53 mW (74.5235 mW in its run) instead of
  slice-route-4's 74.76 mW.

2 The clock stage and the channel check
=======================================

The clock stage's hold repair (placement estimate, SS and FF together) puts delay cells on every input port's path,
since the port budgets count from the register nearest the mean clock arrival. Chains were counted by where they
start and end (the flow's 8_clock.odb of each variant), and the clock arrival of each group was read on the same
estimate at SS and at FF, each corner in a session of its own.

======================================  ===============  ===============  ===============  ===============
Figure                                  lead 30 ps       lead 55 ps       levelling at     reference pin
                                        (top-route-14)   (kept)           kit resistance   re-read
======================================  ===============  ===============  ===============  ===============
west channel row 1, worst cut           100.5%           94.8%            93.9%            97.5%
channel check                           FAIL             passes           passes           passes
delay cells of the clock stage          11,084           11,402           9,657            10,824 buffers
chains ending at value registers        4,056            3,330            2,785            not counted
chains from ingress ports               1,594            2,989            2,042            not counted
delay cells at x < 25 um, y > 590 um    1,564            1,918            1,440            not counted
value registers at FF, mean ps          627.8            608.7            599.0            not read
other port groups at FF, mean ps        567.6 to 599.0   558.6 to 590.0   551.0 to 574.1   not read
levelling target ps                     624.1            624.1            655.8            624.1
======================================  ===============  ===============  ===============  ===============

The third variant prices M6 and M7 at the kit's layer resistance in the levelling rounds, as the repair's placement
estimate and sign-off's extraction do, where the flow prices them at the drawn 0.16 um width. It passed too, with
fewer delay cells, but it rests on the extraction that the pending port skew row holds to be wrong, and it raised
the levelling target by 31.7 ps, so it was not kept. The fourth estimated the placement's parasitics before the
constraints were read, so that the port reference would be chosen on the repair's estimate; the same register
(lookup_rst_n[3]) was chosen, and it was not kept.

With the lead of 55 ps the value registers still clock about 30 ps behind the other port groups at FF on the
repair's estimate: their clock comes over the slices in one wire stage (94 ps at FF in sign-off's extraction), whose
delay does not shrink from SS to FF as the other groups' delay cells do. The corner's worst cut fell below the check's
bar, but the number of delay cells there rose; the cut depends on where the placer sets them as much as on their
number, and this run does not separate the two.

3 Routed hold
=============

The routed hold stage had kept no cell on recent tops: its first round was refused by the legalizer (DPL-0038, 17
sites short, in a full port region) and undone, as in the build of 97ffd2f. With the regions removed (bda7743), the
repair ran 45 rounds and kept 35 of them (10 were undone), and the final has 83,910 cells against 77,998;
the router ended with 0 markers. A third trial read sign-off's clock parasitics of run 1 (the stage's measured mode,
raising hold uncertainty at 5,462 clock pins by 1 to 84 ps); it was stopped after 7 rounds when memory ran short
beside the sign-off run, and is not part of this layout.

==================================  =====================  =====================
Flow figure (final extraction)      97ffd2f                bda7743
==================================  =====================  =====================
cells of the top                    77,998                 83,910
router markers                      0                      0
setup at SS, ps                     +10.0 (stage figure)   +1.3
hold at SS / FF, ps                 -2.1 / -22.9 (stage)   -2.5 / -3.0
==================================  =====================  =====================

The figures of 97ffd2f are the hold stage's closing figures; those of bda7743 are ``make top-final-report``, each
corner in a session of its own.

4 Sign-off
==========

======================================  =========================  =========================
Check                                   run 1, 97ffd2f             run 2, bda7743
======================================  =========================  =========================
setup at SS                             -8.2 ps on 1 end           -5.5 ps on 1 end
hold at SS / TT / FF                    -13.2 / -20.6 / -39.2 ps   -13.1 / -19.2 / -29.0 ps
hold ends missing SS / TT / FF          67 / 335 / 2,075           66 / 328 / 1,232
output hold at TT / FF                  -1.2 / -17.0 ps (2, 263)   met
signal slew, pins over at SS            227 (worst 0.437 ns)       229 (worst 0.438 ns)
clock slew at TT                        89.2 ps, 8 pins            89.2 ps, 8 pins
port skew SS / TT / FF, ps              68.1 / 68.0 / 69.4         68.6 / 68.4 / 69.7
IR drop VDD / VSS                       2.25% / 2.11%              2.25% / 2.18%
mutants                                 25 of 30                   25 of 30
DRC                                     not judged (stopped)       passes (858 windows)
levels                                  not judged (stopped)       item passes; stale row fails
======================================  =========================  =========================

Both runs passed lock, size, structure, design, rtl, equivalence, crossings, bench (16 of 16), placement, coverage,
gate-level runs (24 of 24), grid, macros, power, parasitics, corners and LVS; run 1 also passed exceptions,
constrained and sdc before it was stopped. Run 2 also passed exceptions, constrained, sdc, DRC (on the 858 windows
that the command draws of 4,288), routing and goals, and the levels check's own item. It ended SIGNOFF FAIL on two
items: the pending row of levels, which said that no top of the present RTL had been judged and which the passing
item made stale (the row is removed), and the record of figures, because ``make top-signoff`` did not pass
``--record``, so runs/signoff.csv still holds top-route-12's figures (listed in signoff/pending; the target now
passes it). Excerpts, with the pending rows' texts cut:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 80 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  design       14 of 14 items passed, 95 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 217 s
  PASS  crossings    8 of 8 items passed, 330 s
  PASS  rtl          6 of 6 items passed, 342 s
  PASS  placement    4 of 4 items passed, 350 s
  PASS  bench        16 of 16 items passed, 497 s
  PASS  coverage     3 of 3 items passed, 783 s
  PASS  gatesim      24 of 24 items passed, 1257 s
  PASS  grid         7 of 7 items passed, 1591 s
  PASS  macros       7 of 7 items passed, 1764 s
  PASS  power        4 of 4 items passed, 1921 s
  OPEN  mutants      1 of 2 items passed, 2073 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/ballast-kvp/build/signoff/ballast_kvp/mutants/mutants.csv
  PASS  parasitics   3 of 3 items passed, 2125 s
  OPEN  electrical   7 of 13 items passed, 2127 s
          fail slew/func/SS: 229 pins over; worst slice_end67423/A 0.4375 ns (at most 0.32), slice_end67471/A 0.4128 ns (at most 0.32)
  OPEN  slack        35 of 42 items passed, 2137 s
          fail setup/func/SS: -0.005548 ns (at least 0), u_punt.g_row[0].u_input.out_valid$_DFFE_PP_/QN to u_punt.u_output.out_data[38]$_DFFE_PP_/D; 1 of 34528 endpoints miss, by 0.005548 ns in all
          fail hold/func/SS: -0.013139 ns (at least 0), u_slice_4/eg_w_data[206] to u_egress_1.u_buffer.skid_data[297]$_DFFE_PP_/D; 66 of 34575 endpoints miss, by 0.1922 ns in all
          fail hold/func/TT: -0.019207 ns (at least 0), u_slice_4/eg_w_data[206] to u_egress_1.u_buffer.skid_data[297]$_DFFE_PP_/D; 328 of 34575 endpoints miss, by 1.822 ns in all
          fail hold/func/FF: -0.02901 ns (at least 0), u_slice_0/eg_w_data[217] to u_egress_0.u_buffer.skid_data[308]$_DFFE_PP_/D; 1232 of 34575 endpoints miss, by 8.982 ns in all
  PASS  corners      11 of 11 items passed, 2138 s
  PASS  lvs          7 of 7 items passed, 3124 s
  PASS  exceptions   3 of 3 items passed, 5559 s
  OPEN  clocks       11 of 16 items passed, 5559 s
          fail port_skew/func/FF/clk: 0.069741 ns (at most 0.04715), u_lookup_1.slice_rsp_flags[16]$_DFF_P_/CLK at 0.4215, mean 0.4912; 382 of 6197 port registers over
  PASS  constrained  19 of 19 items passed, 5560 s
  PASS  sdc          21 of 21 items passed, 5582 s
  OPEN  ir           0 of 2 items passed, 5603 s
          fail drop/VDD: 2.2451 % (at most 1.6), 15.7 mV at clk_bin_south_0_0 (43.2, 6.21)
          fail drop/VSS: 2.1811 % (at most 1.6), 15.3 mV at _50093_ (8.37, 78.84)
  PASS  routing      6 of 6 items passed, 6477 s
  PASS  drc          3 of 3 items passed, 8827 s
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row ballast_kvp:levels: remove the row
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       16 of 29 items passed, 0 s
          fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_bound_bytes_per_cycle, bench_bound_keys_per_cycle, bench_bound_keys_per_cycle_max, bench_punt_row_share_min, be
          fail setup_slack_ns: -0.005548, recorded as -0.091331 (within 0.0189)
  SIGNOFF FAIL ballast_kvp (not signed off): 23 passed; failed: levels, record; open: mutants, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The scan shift simulation of the routed top and slices (``make top-scan-shift``) shifted all 273 chains, 16 of 627
or 628 core-clock registers, one of 124 APB-clock registers and the slices' 256, comparing 127,312 output bits with
0 mismatches, and its case with 260 ps of skew failed as it must. The flat timing check (``make check-flat``, on run
2's netlists and parasitics with the flow's extraction for the wide clock nets) read clock insertion 637.1 ps at SS
and 445.3 ps at FF, skew 112.1 and 106.0 ps, func setup -13.0 ps at SS on one end in the punt merge, and hold -10.9
ps at SS (22 ends) and -8.0 ps at FF (43 ends) at the slices' egress outputs; every slice inside and slice to slice
met.

``make handoff`` then collected the views for chip integration from this layout and run 2 (135 files in
build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of both modes, reports, virus power and the
drop maps), and ``make check-ir-in-place`` met every slice instance's shares and missed the top's own cells (2.25% and
2.18% against 1.6%), as the README's table gives.

5 Diagnosis
===========

- Setup: one end, from the punt merge's row 0 input valid to the punt output register (u_punt.g_row[0].u_input.out_valid
  to u_punt.u_output.out_data[38]), -5.5 ps, where the flow read +1.3 ps at SS.
- Hold: the worst ends are now the slices' egress outputs into the egress buffer registers (u_slice_0/eg_w_data[217] to
  u_egress_0.u_buffer.skid_data[308], -29.0 ps at FF). Those registers clock 260 ps after the slice pin through the
  west channel's bins and a clock gate with 60 loads, and the routed stage raises no hold margin for the egress
  groups (its fallback margins name the lookup, value and ingress groups). Run 1's worst were scan hops into value
  channel 1's registers, which clock about 100 ps after the egress registers that feed them at FF.
- The value groups' lag at FF (section 2) is the same wire stage over the slices that the port skew row describes.

6 Not checked
=============

The flow's figures of variants 2 to 4 of section 2 stop at the channel check: they were not routed past it, and
not signed off. Run 1's DRC, routing and levels were not judged. The routed hold stage's measured mode, with
sign-off's clock parasitics of this layout, was not completed. runs/signoff.csv was not rewritten by either run
(neither used ``--record``); its top rows remain those of top-route-12.
