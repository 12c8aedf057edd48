.. ----------------------------------------------------------------------------
.. top-clock-5.rst  Column buffers back, a buffer at the clk pin
.. ----------------------------------------------------------------------------

==============================================================
top-clock-5: column buffers back, a buffer at the clock pin
==============================================================

Built as top-clock-3, from the grid stage, on a working state that no commit holds.

1 Changes
=========

* The H-tree of top-route-12 came back (a BUFx24 60 um each side of the centre, a BUFx16f at each column), with one
  delay cell ahead of the near columns' buffers, whose slices were clocked about 30 ps early in top-clock-3.
* A BUFx24 at the clk pin takes the first 216 um stage from the port's driver.
* The west channel's groups, six bins each, lost the two half feeds, a stage of about 30 ps that the other groups
  did not have; their risers are BUFx16f.
* Every clock buffer and clock gate stood midway between two adjacent M7 straps (one of each net), where both nets'
  drops are 2.7 um away on the rails of the middle, north and column channels.
* The south channel kept every drop, as a trial against its VSS drop.

2 Results
=========

::

  insertion delay   598.6 ps at u_egress_1.u_buffer.skid_data[243]$_DFFE_PP_/CLK, limit 595
  skew over flops    80.9 ps, from u_slice_6/... to u_egress_1.u_buffer.skid_data[243]$_DFFE_PP_/CLK, limit 100

The slices' latest flop came at 589.5 ps and the skew met its limit. The top's groups came last. The global routes'
estimate read the slice pins at 390.8 ps in the levelling's first round against 304.2 ps extracted: it takes M6 and
M7 at their default width, five times the 0.16 um wire's resistance, so the groups were levelled to a target 87 ps
late and held there only by the estimate's error on their own risers.

With every drop in the south channel the route had no overflow, but setup on the punt merge's select, whose path
runs along that channel, came to -155.9 ps on 251 ends against -84.2 ps in top-route-12, and the router left 63
markers. The south channel went back to every third drop in top-clock-6, where the same path came to -46.5 ps. That
run changed the clock as well, so the share of the drops in the loss is not separated.

3 Not checked
=============

No sign-off check ran on this layout.
