.. ----------------------------------------------------------------------------
.. top-route-7.rst  Top clock rebuilt as fast repeated wires
.. ----------------------------------------------------------------------------

=========================================================
top-route-7: the top's clock rebuilt as fast repeated wires
=========================================================

Run ``make top-final top-final-report top-clock-report`` at commit d233cde, 4 threads, from synthesis, with the
slice of slice-route-1 (``SLICE_LEF``, ``SLICE_LIB``, ``SLICE_LIB_FF`` and ``SLICE_GDS`` on the command line, its
tree 241.7 ps by its view). The flat figures are from ``make -f Makefile -f flow/checks.mk check-flat-ss.func
check-flat-ff.func`` with the ``CHECK_SLICE_*`` variables naming that slice's DEF, netlist and SPEF files, as in
checks-4. The sign-off run was started on this database at 12:03 (section 6).

1 Cause
=======

In top-route-6 the trunk and H-tree reached the slices' clock pins in 438.5 ps at SS, and the top's port groups
took 800 to 875 ps, so the levelling padded every register to about 980 ps. The per-stage figures of that
database (final extraction, SS) show where the time went.

* The trunk had a BUFx12f every 75 um on default-width wires. Each stage took about 30 ps, 40 to 48 ps per 100 um,
  and the die centre was reached at 272 ps.
* Each port group hung on one root at the end of a riser of 75 um stages that ran to the nearest column channel
  and back, up to 150 um out of its way (north_3).
* Below the root, the tree builder built two or three buffer levels to the ICGx1 gates and two or three more behind
  each gate (70 to 100 ps), and the levelling of a group's branches then padded every branch to the latest one.

2 Fix
=====

``flow/scripts/top_clock.tcl`` now builds the structure as follows. The topology is the plan's (trunk up the west
channel and east to the centre, H-tree in the middle channel, each group tapped from its nearest leg, the west
channel's groups from the column 0 leg).

* Trunk, H-tree legs and risers are repeated wires with a stage of at most 150 um (120 um on the trunk), on M6 and M7
  at 0.16 um width (the first wide width those layers allow) under a non-default rule. The centre buffer drives one
  buffer for each half of the H-tree, and each column buffer drives its two slices' clock pins directly.
* A group far from the middle channel rises in a column channel with repeaters where one lies within 40 um of the
  middle of its span, and otherwise straight over the slice on M7 in one stage, then along the edge channel to that
  middle.
* The sinks of a group are cut into bins of about 60 um by nearest-centre clustering, each with a BUFx16f at its
  middle. More than three bins are fed from two half buffers.
* Every clock gate of the clk domain is made an ICGx8DC in SLVT and moved to the middle of its registers. A gate
  whose registers spread over more than 60 um is copied once for each 60 um (22 copies), and each gate then drives
  its registers without a tree. The free registers of a bin hang on leaf buffers of at most 32 registers and 30 um.
  The tree builder is left with the APB clock only.
* The levelling steps time the tree on global routes. The placement estimate was 40 to 90 ps short of the extracted
  tree, most in the west channel, and the global routes' estimate came within 2 ps of it on the trunk and the west_0
  path. A branch is padded to within 20 ps of its group's latest branch, and the groups to the latest group of the
  first round.

3 Result
========

The stages at SS on the final extraction, before and after, are these (late arrivals with the 5% derate, ps).

====================================  =============  =============
Point                                 top-route-6    top-route-7
====================================  =============  =============
trunk buffers, stage length           9, <= 75 um    5, 120 um
die centre (last trunk output)        272.1          201.5
pair buffers' outputs                 335.0, 339.0   271.6, 279.5
column buffers' outputs               362.5-375.6    327.9-341.1
slice clock pins, mean                438.5 (est.)   337.2
port groups before levelling          396.6-875.2    322.5-630.7 (global routes)
top registers, mean / latest, SS      926.5 / 973.1  564.8 / 597.1
slice registers, mean / latest, SS    933.6 / 943.8  578.9 / 586.4
top registers, latest, FF             633.1          379.6
====================================  =============  =============

The flat timing of both levels (extracted, mode func) gives these clock figures.

========================  ==========  ===========  ===========  =======
Figure                    Limit       checks-4     top-route-7  Check
========================  ==========  ===========  ===========  =======
insertion delay, SS       595 ps      973.1 ps     597.6 ps     MISS
insertion delay, FF       595 ps      633.1 ps     396.1 ps     met
skew over flops, SS       100 ps      91.4 ps      81.0 ps      met
skew over flops, FF       100 ps      76.0 ps      64.0 ps      met
========================  ==========  ===========  ===========  =======

::

  insertion delay   597.6 ps at u_slice_0/u_parser.u_token_align.get_data[76]$_DFFE_PP_/CLK, limit 595
  skew over flops    81.0 ps, from u_value_0.u_buffer.out_data[427]$_DFFE_PP_/CLK to u_slice_0/u_parser.u_token_align.get_data[76]$_DFFE_PP_/CLK, limit 100

The latest flops are the slice's own farthest ones: the slice pins arrive at 337 ps and the slice's tree adds up
to 260 ps with derates. The top's registers end between 516.6 and 597.1 ps (north_3 the latest). The value group
ends about 30 ps ahead of the other port groups, since no group is padded above the first round's latest.

The rest of the database reads as follows.

==================================  =====================
Figure                              top-route-7
==================================  =====================
setup WNS / TNS, SS (flow)          -87.3 ps / -194.9 ps
hold WNS, SS / FF (flow)            +13.4 ps / -7.2 ps
flat setup WNS, func, SS / FF       -399.2 / -82.9 ps
flat hold WNS, func, SS / FF        -486.2 / -318.7 ps
global route overflow               0
router markers                      626
hold buffers of the tree stage      11,119
standard cell area                  6,864.5 um2 + slices
==================================  =====================

The flat misses are the top's port paths (``u_punt.u_output.out_data[65]`` to ``punt_tdata[7]`` for setup,
``ingress0_tdata[425]`` into ``u_ingress_0`` for hold) and the scan inputs into the slices, which checks-4 also
showed. Between the levels setup holds but for one end (slice 4's punt lane into ``u_punt``, -18.0 ps), and hold
holds on every class but the port paths. The area is counted from ``final.def`` without taps and fill.

4 The new slice views
=====================

The slice of slice-route-2 (152.064 x 301.86 um, its tree 254 to 270 ps by its view against the plan's 150 ps) was
tried from the floorplan on the same script. On global-route estimates its registers came at 645 to 662 ps (pins
387 to 404 ps plus 258 ps), and the groups were levelled to about 665 ps. The global route overflowed by 6 tracks at
the west channel's edge beside the slices, and the detailed route stopped before routing (DRT-0073): 7,011 pins of
the mirrored row have no access point, since the new height puts that row's pins off the top's tracks. The final
database of this record is therefore built on the slice of slice-route-1. With the slice's tree at 258 ps the slice
pins would need to arrive by about 320 ps to meet 595 ps, against 337 ps reached here.

5 Reports
=========

``8_taps.rpt`` gives each group's tap, riser and bins, the spread of its branches before levelling and the levelling
rounds. ``8_clock.SS.rpt`` and ``final.SS.rpt`` list every buffer of the structure with its input and output
arrival. The tree stage's own report uses placement estimates, which read 40 to 90 ps below the extraction (the
value group 470.9 against 533.3 ps mean).

6 Sign-off
==========

``signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j 4 --record`` was started at 12:03, three
minutes after the time set for it, on this database, with ``build/kvp_slice`` linked to the slice-route-1 views and
GDS. The checks that had ended after 36 minutes read as follows; the run was still going when this record was
committed, and routing, DRC, LVS, clocks, the SDC checks, levels and record had not ended.

===========  ========  ==========================================================================================
Check        Verdict   Figure or first failure
===========  ========  ==========================================================================================
size         PASS      2 of 2
design       PASS      14 of 14
equiv        PASS      6 of 6, with scan_en and test_mode at 0 and the copied clock gates
rtl          PASS      6 of 6
placement    PASS      4 of 4
grid         PASS      7 of 7
macros       PASS      7 of 7
parasitics   PASS      3 of 3
corners      PASS      11 of 11
structure    OPEN      289 constant outputs and 4 unread inputs not under ``[[allow]]``
crossings    OPEN      117 crossings with no ``[[crossing]]`` entry
bench        OPEN      14 of 15 (the workload's byte rate)
slack        FAIL      setup -45.2 ps at SS (2 ends), hold -11.7 / -30.8 / -39.8 ps at SS / TT / FF, recovery
                       -135.6 ps at SS; the removal miss of top-route-6 is gone
electrical   OPEN      2,363 pins over slew at SS (``test_mode`` into the slices), 913 ports without a buffer
===========  ========  ==========================================================================================

::

  fail setup/func/SS: -0.045155 ns (at least 0), u_punt.g_row[0].u_input.in_ready$_DFF_P_/QN to u_slice_0/pu_w_ready; 2 of 34515 endpoints miss
  fail hold/func/FF: -0.039818 ns (at least 0), u_lookup_1.u_request.skid_data[130]$_DFFE_PP_/QN to lookup_rst_n[6]$_DFF_P_/SI; 2741 of 34563 endpoints miss

Against top-route-6 (setup -111.1 ps, hold -114.4 and -83.4 ps, recovery -473.1 ps, removal -39.8 ps) every slack
figure is smaller, since the port budgets count from a mean arrival of about 565 ps in place of 930 ps. The pending
list carries these figures; its other rows of the top still stand from top-route-6.

7 Not checked
=============

The new slice views were not routed at the top, for the reason in section 4. The flat shift-mode runs and the
failing cases of the checks were not run on this database, and the in-place IR check needs the sign-off runs of both
levels. The top's constraint, port-buffer and pin fixes were not yet on the main line at 12:00, so this database
does not hold them. No hold repair after routing was run.
