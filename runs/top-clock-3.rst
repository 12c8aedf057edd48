.. ----------------------------------------------------------------------------
.. top-clock-3.rst  Clock corridor across the whole middle channel
.. ----------------------------------------------------------------------------

==================================================================
top-clock-3: a clock corridor along the whole middle channel
==================================================================

The top was rebuilt from its grid stage on the slice of slice-route-3 (``make build/ballast_kvp/9_channels.rpt``,
then ``make build/ballast_kvp/final.odb top-final-report`` and ``make -k check-flat``, 4 threads, build folder
``/var/cache/ballast-kvp/build-clock``), on the scripts of e9c217b with the corridor of this record added. The change
was taken back and reworked in the same session, so no commit holds this state.

1 Cause
=======

In top-route-12 the 0.16 um H-tree legs on M6 along the middle channel jogged up to M7 at every strap. A stack on a
rail closes the M6 tracks within about 0.19 um of the rail for a wide wire, the stacks of the two nets stand at
alternate straps 5.4 um apart, and no M6 track clears both. The DEF of top-route-12 shows the jogs.

=====================  ==========  ============  ===============  =====================
Net                    M6 (um)     V6 cuts       Flow extraction  Input slew of loads
=====================  ==========  ============  ===============  =====================
clk_htree_east_out     184.8       136           2,180 ohm        163 ps (column 3)
clk_htree_west_out     190.1       80            1,942 ohm        118 ps (column 0)
clk_trunk_2_out        214.8       82            1,368 ohm        106 ps
=====================  ==========  ============  ===============  =====================

At the 0.16 um width the 185 um leg alone would be about 440 ohm, so the jogs cost about 1.3 kohm of the leg's 2.2.

2 Change
========

``flow/scripts/top_grid.tcl`` drops nothing onto the five rails within 0.7 um of the middle channel's centre line, from
the die's west edge to a strap pitch beyond the last column's middle, and keeps their drops east of that, so the rails
stay on the grid. The rows beside those rails take no cells, by the existing rule for rails that no drop reaches.

3 Results
=========

The slices were reached about 35 ps sooner: the latest slice flop (an SRAM clock pin of slice 0) came at 605.7 ps at
SS against 641.5 ps in top-route-12. The latest register was then a top register, levelled to a target that the
global routes' estimate had set late.
::

  insertion delay   612.8 ps at u_egress_0.u_buffer.skid_data[33]$_DFFE_PP_/CLK, limit 595
  skew over flops   102.4 ps, from u_slice_6/... to u_egress_0.u_buffer.skid_data[33]$_DFFE_PP_/CLK, limit 100

The first trunk buffer, 216 um from the pin, was reached at 63.9 ps with 140.8 ps of slew, and the slices of the near
columns 1 and 2 were clocked about 30 ps before those of columns 0 and 3.

The global route overflowed by 23 tracks in the west channel (M3 350 of 332 at y = 306.9 um), and the router left
3,159 markers, 2,302 of them in the west channel between y = 300 and 315 um, below the corridor's rows there. The
corridor was therefore taken out of the west channel in top-clock-4.

4 Not checked
=============

No sign-off check ran on this layout.
