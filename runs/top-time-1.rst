.. ----------------------------------------------------------------------------
.. top-time-1.rst  Punt select copies, lookup repeaters and routed hold
.. ----------------------------------------------------------------------------

=====================================================================
top-time-1: punt select copies, lookup repeaters, first routed hold
=====================================================================

Run ``make top-final top-final-report`` at 4 threads from synthesis, at 9c368f1 with the routed hold stage of
c2c0ba0 in a first form that read the constraints after its own extraction, on the slice of slice-route-3, then
``signoff run signoff/ballast_kvp.toml --only slack,electrical -j 4``. The same sign-off command on the database of
top-route-12 first gave that run's figures again.

1 Causes and fixes
==================

The punt merge's select missed setup by 91.3 ps in top-route-12. One round-robin register drove 287 row
multiplexers, which stood in the middle channel from the west edge to x = 167 um, through a dozen slew buffers, and
the multiplexed beat then ran 310 um down the west channel. The register is now kept in ten equal copies (RTL), one
for each group of 36 head bits and one for each row's pop. A first trial decoded keep in each row ahead of the
multiplexers and left the multiplexers free; they stood above the top of row 0's west channel, and row 0's head
going up to them and the beat coming down overflowed that cut (778 of 768 tracks, 30 overflows). The multiplexers
and their select copies now join row 0's region beside row 0's punt input buffer, and the byte count is
multiplexed as before. The bench and equivalence pass as before on both forms.

The lookup wires of every slice cross a whole slice of row 1 on M7, 4.8 kohm and 89 fF in sign-off's parasitics
on the worst one. Each of the 1,512 such wires gets two repeaters in the column channel east of the slice that it
crosses, at a third and two thirds of its height.

The first form of the routed hold stage took its rounds back, because the placer could not legalize the hold
buffers (DPL-0036) and the routes of the others overflowed. It added 249 cells.

2 Results
=========

The flow's figures are its final reports at SS and FF, and the flat ones ``make check-flat`` at SS.

=====================================  ===========================  ===========================
Figure                                 top-route-12                 top-time-1
=====================================  ===========================  ===========================
global route overflow                  0                            0
west channel of row 0, worst cut       710 of 768 tracks            657 of 768
router markers                         0                            1
setup WNS / TNS, SS (flow)             -84.2 / -1,827 ps            -9.1 / -16.2 ps
hold WNS, SS / FF (flow)               +1.8 / -20.0 ps              +3.9 / -16.6 ps
slew violations, SS (flow)             376                          26
sign-off setup, SS                     -91.3 ps, 67 ends            -64.4 ps, 11 ends
sign-off hold, SS / TT / FF            -41.2 / -53.8 / -65.0 ps     -8.0 / -13.6 / -29.6 ps
sign-off output hold, FF               -2.2 ps, 17 ends             -16.5 ps, 230 ends
sign-off slew, SS                      1,910 pins, worst 0.818 ns   245 pins, worst 0.628 ns
flat insertion delay / skew, SS        641.5 / 107.1 ps             666.5 / 108.3 ps
flat setup, SS                         -84.2 ps (top), -29.8 ps     -8.5 ps, 32 slice to slice ends
=====================================  ===========================  ===========================

No punt end misses in sign-off. The worst setup ends are the lookup request ready from the north lookup
registers into the slices (u_lookup_0.u_request.in_ready into u_slice_0/lookup_req_ready, -64.4 ps): the launch
register clocks at 731 ps behind the north_0 tap's padding and a 116 ps riser, slice 0's clock pin at 394 ps, and
the slice takes 254 ps of input setup. The slew that is left lies at the slice end buffers ahead of slice 0's value
channel 0 inputs, whose wires come down over slice 4 on M7 with no repeater (worst 0.628 ns).

3 Failed or not checked
=======================

The router's marker is a Rect Only on the clock net clk_riser_value_edge_1 (M7, northwest corner). The flat clock
insertion delay rose by 25 ps: column 0's slices are now the latest, since clk_trunk_3's input slew rose from 109 to
184 ps on its 228 um input wire, which runs along the middle channel where the lookup wires of columns
0 and 1 now turn to their column channels; that cause was not traced further. The clocks, routing and DRC checks
of sign-off were not run.
