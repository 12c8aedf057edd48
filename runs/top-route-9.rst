.. ----------------------------------------------------------------------------
.. top-route-9.rst  Top with the port and reset fixes on the slice of slice-route-3
.. ----------------------------------------------------------------------------

=====================================================================
top-route-9: the top with its port, reset and pin fixes, signed off
=====================================================================

Run ``make top-final top-final-report`` at 4 threads from synthesis, on the views of the slice of slice-route-3
(the frozen outline, rebuilt at 2b61c36), with the top's constraint, port-buffer, pin and region fixes of top-fix-1
merged. The database was built twice from the same inputs with the same result (the second time at 0b27026, after
the trial below was taken back), and the whole sign-off run, the project's flat timing and layout checks ran on it.

1 Causes and fixes
==================

The global route on the frozen slice left a few gcells with one wire over capacity 0 (5 beside slice 4 in
top-route-8, 5 beside slice 0 in a trial on slice-route-2's views). Each is a gcell that a slice's west edge cuts
or that lies over a slice, where M2 to M6 have no track: the global router's only way onto another M7 track over a
slice is such a jog, taken when the channel's gcells are full, and the detailed router then finds a straight track.
The flow's channel check now lists these and leaves them to the detailed router, and stops on any other overflow
(it was seen to fail with one such gcell moved into the west channel). This build had no overflow.

The project's flat timing check read the constraints before the clocks were propagated and the wires read, so the
port budgets, which count from the mean clock arrival, were timed from the clock's edge at the pin. On this
database that read the top's port paths at -474.4 ps of setup and -476.9 ps of hold at SS, near the clock's mean
arrival of 565 ps, where the sign-off run reads -88.1 and -20.5 ps. The check now reads the constraints after the wires with the tree taken as built.

A trial (top-route-10) kept only each row's punt ready register beside its slice pins and the rest of the punt
unit in the south channel. Its router left 1 marker, but the south group's branches needed 1,234 delay cells, the
slice pins came 177 ps later and setup fell to -264.1 ps on scan hops, so it was taken back.

2 Results
=========

The flow's figures come from its final report on the extraction (mode func), and the flat ones from
``make check-flat`` at 6cc6c65 (every slice instance with its own parasitics).

==================================  =====================  =====================  =====================
Figure                              top-route-8            top-route-9            top-route-10 (trial)
==================================  =====================  =====================  =====================
slice                               slice-route-2          slice-route-3          slice-route-3
global route overflow               5 (carried by hand)    0                      3 (over slices)
router markers after detailed route 0                      49                     1
setup WNS / TNS, SS (flow)          -138.1 / -326.0 ps     -82.1 / -595.6 ps      -264.1 / -12,336 ps
hold WNS, SS / FF (flow)            +7.6 / -5.2 ps         +6.2 / -3.9 ps         -120.7 / -67.3 ps
slew violations, SS (flow)          not read               372                    2,203
slice clock pins, mean, SS          364.8 ps               319.6 ps               497.1 ps
flat insertion delay, SS / FF       643.9 / 432.4 ps       604.8 / 413.5 ps       not run
flat skew, SS / FF                  90.7 / 70.5 ps         88.9 / 82.0 ps         not run
flat setup WNS, func, SS            -433.2 ps              -82.1 ps (21 ends)     not run
flat hold WNS, func, SS / FF        -522.4 / -340.0 ps     +6.2 / -3.8 ps         not run
widest channel                      12.000 um              12.000 um              12.000 um
SLVT share, top / slice             7.70% / 10.41%         7.53% / 9.61%          not run
==================================  =====================  =====================  =====================

The flat figures of top-route-8 predate the check's fix above. The setup miss is the punt merge's select
(``u_punt.prefer``, in row 0's region) through slew buffers down the west channel into the output buffer in the
south channel. Hold at FF misses by 3.8 ps on 74 lookup request outputs. The router's markers lie at row 0's
northwest corner, where the punt data turn from the west channel into the middle channel (24), and on the wide
M6 and M7 clock wires at their jogs (25).

::

  insertion delay   604.8 ps at u_slice_0/u_parser.u_context.u_state.u_macro/clk, limit 595
  skew over flops    88.9 ps, from u_value_0.u_buffer.skid_data[25]$_DFFE_PP_/CLK to u_slice_0/u_value_stage.g_take_skid.skid_data[162]$_DFF_P_/CLK, limit 100

3 Sign-off run
==============

``signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j 4 --record`` started at 16:49 on this
database, beside the slice's whole run. Its verdicts as read before this record was committed are these.

::

  PASS  size, structure, design, rtl, equiv, crossings, placement, grid, macros, parasitics, corners
  PASS  exceptions, constrained, sdc
  OPEN  bench, coverage, gatesim, mutants (the workload's byte rate, 15.761 of 16)
  OPEN  power, ir     error run: power.macro_mw: fakeram_256x128 must be a macro of the layout
  OPEN  lvs           fail shorts: 8 shorts: _12036_ to _37099_, _09103_ to _12037_, _09040_ to _09236_ ...
  OPEN  electrical    fail slew/func/SS: 1940 pins over; worst u_lookup_1.u_request.skid_data[109] 0.8762 ns
                      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[72]
  FAIL  slack         fail setup/func/SS: -0.088086 ns, u_punt.prefer to u_punt.u_output.out_data[306]; 30 of 34508
                      fail hold/func/FF: -0.040643 ns, value1_rdata[10] to u_value_1.u_buffer.skid_data[14]; 2918
                      fail pending/recovery/*: nothing fails under the pending row (recovery met)
  FAIL  clocks        fail slew/func/TT: 69.688 ps (at most 60), u_egress_0.u_buffer.skid_data[111]; 8 of 10163
  OPEN  routing       4 of 16 items passed: 10 shorts, Rect_Only on the wide clock wires (35)
  drc                 858 windows, still running

The hold misses at the value channel's inputs come from the clock: the value group's registers sit behind a riser of
about 300 um with a slew of 100 ps, and at FF they clock about 70 ps after the mean arrival from which the input
budgets count, where at SS they clock before it. The flow's own report reads the same path at -3.9 ps.

4 top-route-11: the faster clock
================================

The clock of top-clock-2 (three 216 um trunk stages, one BUFx24 per H-tree half and no pair buffers) was merged
and the top rebuilt from synthesis at 09cb068 (12 minutes, 4 threads) on the same slice. The global route had no
overflow and the router left 9 markers, all on the wide clock wires. The flat check gives insertion 590.8 ps at SS
(423.4 ps at FF) and skew 86.0 ps. A partial sign-off run (``--only slack,electrical`` and ``--only
power,ir,levels``, with the configuration of c961ac3) read these figures.

=====================================  ========================================================
Check                                  top-route-11
=====================================  ========================================================
setup/func/SS                          -95.2 ps, the same punt merge path, 23 of 34,508 ends
hold SS / TT / FF                      -14.2 / -25.0 / -37.5 ps (89, 1,408, 2,859 ends)
electrical                             slew on 1,908 pins at SS, scan_in[72] without a buffer
power, test=virus, TT                  579.7 mW (each slice counts 68.76 mW of its own run)
ir drop/VDD, drop/VSS                  24.111% and 22.566% against 1.6%
levels                                 open: the slice's run says FAIL
=====================================  ========================================================

::

  fail drop/VDD: 24.111 % (at most 1.6), 169 mV at load_slew57451 (2.538, 0.27)
  fail drop/VSS: 22.566 % (at most 1.6), 158 mV at port_in53969 (0.324, 639.36)

The worst drops are in the edge rows of the channels at the die's corners. Of the VDD pins in the voltage table,
149,448 stand below 0.69 V (1.4% drop), most of them in the north channel (y = 627 to 639 um) along the whole width
and at the north end of the west and east channels, above the last row of bumps (y = 572.6 um). The cause was not
traced, and the grid was not changed. With the top's drop at their pins, 10 of the 16
slice rails drop more than 2.40% in place (``make check-ir-in-place``, worst u_slice_7 on VSS at 2.89%).

5 Failed or not checked
=======================

In shift mode on top-route-9 the flat check picked a slice register behind a clock gate as the reference for the
port budgets, and OpenSTA then timed the ports from the clock's edge, so its input ports show hold of -315.6 ps at FF
there; that figure is the check's, not the design's (top-route-11's shift runs picked a top register). The whole
sign-off run of top-route-11, its LVS, DRC and routing checks, the scan shift simulation on either database and the
hold repair on the routes were not run.
