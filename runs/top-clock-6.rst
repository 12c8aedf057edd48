.. ----------------------------------------------------------------------------
.. top-clock-6.rst  Clock corridor, clock cells at drops, true estimate
.. ----------------------------------------------------------------------------

=====================================================================
top-clock-6: the clock corridor with clock cells between drops
=====================================================================

The top was rebuilt from its grid stage at 87bc8ca on the slice of slice-route-3, in the build folder
``/var/cache/ballast-kvp/build-clock``, with 4 threads::

  make build/ballast_kvp/9_channels.rpt top-clock-report
  make build/ballast_kvp/final.odb top-final-report
  make -k check-flat
  signoff run signoff/ballast_kvp.toml --only power,ir --out build/signoff/c.ir -j 4
  make check-ir-in-place CHECK_TOP_SIGNOFF=build/signoff/c.ir CHECK_SLICE_SIGNOFF=<slice-route-3's IR run>

Make was given ``-o`` on the slice's views and GDS, which were not rebuilt.

1 Changes from top-clock-5
==========================

* The south channel keeps every third drop again, as in top-route-12.
* Each clock buffer and clock gate stands in the nearest row whose two rails both have a drop within 3 um of it,
  midway between those drops, found from the grid's stacks. In the south channel, with every third drop, a row's
  two drops can stand 16.2 um apart, so the strap midpoints of top-clock-5 did not serve there.
* The levelling's estimate on global routes takes M6 and M7 at the 0.16 um wire's resistance (2.372 and 2.506
  ohm/um) and 0.21 fF/um. In top-clock-5 it read the slice pins at 390.8 ps against 304.2 ps extracted, and in this
  run its first round read them at 327.6 ps against 295.8 ps extracted.

2 Results
=========

The flat check on both extractions gives:
::

  ss.func  insertion delay   579.1 ps at u_egress_0.u_buffer.skid_data[362]$_DFFE_PP_/CLK, limit 595
  ss.func  skew over flops    86.3 ps, from u_value_0.u_buffer.out_data[330]$_DFFE_PP_/CLK to ..., limit 100
  ff.func  insertion delay   412.7 ps at u_slice_3/u_value_stage.g_take_skid.skid_data[162]$_DFF_P_/CLK
  ff.func  skew over flops    77.3 ps
  MISS setup WNS -46.5 ps, TNS -455.4 ps over 25 endpoints       (ss.func, the punt merge's select)
  MISS hold WNS -18.6 ps, TNS -279.1 ps over 64 endpoints        (ff.func, 59 top ends, the worst a scan input of the
                                                                  punt output buffer, and 5 slice to top)

Slice to slice setup is met (+11.1 ps, -29.8 ps in top-route-12), and so is setup into and out of the slices. The
slices' SRAM clock pins come at 572.8 to 576.6 ps, within 4 ps of each other. The table compares the stages at SS on
the flow's extraction (late arrivals, ps).

=================================  ==============  ==============
Point                              top-route-12    top-clock-6
=================================  ==============  ==============
first trunk buffer, input          50.1            50.0 (behind the pin's BUFx24)
last trunk buffer, output          227.3           193.6
column 3 buffer, input (slew)      319.5 (162.7)   258.7 (90.3)
column 0 buffer, input (slew)      306.6 (118.2)   258.3 (86.0)
slice pins, latest                 361.1           298.0
top registers, mean                582.3           541.8
every register, latest (flow)      631.2           579.1
=================================  ==============  ==============

The legs still jog where they run beside the corridor. The east leg runs at y = 316 um, 3 um south of the
corridor, toward the taps 3 um off the centre line, with 74 V6 cuts against 136, and 1,550 ohm against 2,180 ohm.

The power check passes at 579.67 mW. The drop is 2.79% on VDD (19.55 mV at (0.84, 76.41) um in the west channel) and
2.14% on VSS (14.95 mV at (8.56, 76.14) um), against 2.40% and 2.72% in top-route-12::

  fail drop/VDD: 2.7933 % (at most 1.6), 19.6 mV at u_egress_0.u_buffer.out_data[37]$_DFFE_PP_ (0.837, 76.41)
  fail drop/VSS: 2.1357 % (at most 1.6), 14.9 mV at u_egress_0.u_buffer.skid_data[564]$_DFFE_PP_ (8.559, 76.14)

The south channel's worst cell now drops 13.79 mV on VSS (19.1 mV before), and the VDD drop moved to the west
channel, where a clock bin buffer and a clock gate stand midway between the drops at 2.7 and 8.1 um: the VDD rail
at y = 76.41 um reads 9.0 mV at its drop and 19.0 mV at the bin buffer. ``make check-ir-in-place`` finds every
slice rail within 2.4% in place, the worst 1.93% on VSS of u_slice_6.

The global route had no overflow (the west channel at 92.2% and 95.6% of its tracks), and the router left no marker.
The flow still inserts 9,382 hold buffers after the tree, 5,034 of them in the west channel, so the balance of the
groups did not remove that cluster.

3 Sign-off's clock check
========================

``signoff run signoff/ballast_kvp.toml --only clocks --out build/signoff/c.clk -j 4`` ran on the same layout
(30 minutes) and ends OPEN on its pending rows::

  fail port_skew/func/SS/clk: 0.049641 ns (at most 0.04715), u_lookup_4.u_request.out_data[0]$_DFFE_PP_/CLK at
       0.6663, mean 0.6167; 45 of 6197 port registers over
  pass port_skew/func/TT/clk: 0.043749 ns (at most 0.04715), u_lookup_1.slice_rsp_length[12]$_DFF_P_/CLK
  fail port_skew/func/FF/clk: 0.051596 ns (at most 0.04715), u_lookup_1.slice_rsp_flags[19]$_DFF_P_/CLK at
       0.4186, mean 0.4702; 144 of 6197 port registers over
  fail slew/func/TT: 78.277 ps (at most 60), u_punt.g_row[0].u_input.out_data[30]$_DFFE_PP_/CLK; 9 of 10163 pins over

Port skew was 48.6, 52.7 and 62.3 ps at SS, TT and FF in top-route-12. The late register at SS is a lookup request
register of north_0, whose riser crosses slice 4 on a 317 um wide wire that sign-off prices at the default width. The
early register at FF is a lookup response register of north_1, behind 9 delay cells, which shrink more from SS to FF
than the wires of the other groups. The hold reports of the check's own timing sessions read -16.1 ps at SS (punt_tready into the punt output
buffer) and -36.7 ps at FF (the value inputs of u_value_1, whose riser also crosses a slice), against -41.2 and
-65.0 ps in top-route-12. Sign-off's slack check
itself was not run.

4 Not checked
=============

Sign-off's slack, electrical, routing, DRC and LVS checks were not run on this layout.
