.. ----------------------------------------------------------------------------
.. top-time-2.rst  Routed hold repair with sign-off's margins
.. ----------------------------------------------------------------------------

==========================================================
top-time-2: routed hold repair with sign-off's margins
==========================================================

Run ``make top-final top-final-report check-flat`` at 4 threads from the detailed route of top-time-1, with the
routed hold stage of c2c0ba0 (its comments and one report label were written after the run), then
``signoff run signoff/ballast_kvp.toml --only slack,electrical -j 4``.

1 Cause and fix
===============

On top-route-12 hold at the column 0 lookup response registers read 59 ps worse in sign-off than in the flow's
extraction (-65.0 against -6.0 ps at FF), because sign-off prices the clock structure's wide wires at three to four
times the flow's resistance. Timed in a flow session on sign-off's FF parasitics, less the 14 ps by which that
session read the worst port end worse than sign-off, the value port registers read 35 to 46 ps worse, and the other
lookup and ingress registers 6 to 17 ps. A flat margin of 60 ps asked for hold repair at 23,008 ends and could not
be legalized (3,157 sites short). The stage 10_hold now repairs the routed database for 10 ps of hold slack
everywhere, with 50, 35 and 10 ps more hold uncertainty at the clock pins of the column 0 lookup registers, of the
value port registers and of the other lookup and ingress registers, for the repair alone. Its stage log gives
setup, hold and slew before and after; the port buffers are left to sign-off's electrical check.

2 Results
=========

The stage kept 11 rounds and added 1,779 cells (78,735 to 80,514) in 30 minutes. In its own session with both
corners the flow's hold at FF went from -60.1 to -9.1 ps (TNS -19,186 to -775 ps). The hold at SS of -104.6 ps in
that session lies on scan inputs of the APB registers and shows neither in the final report at SS alone nor in
sign-off.
::

  before  setup WNS    22.8 TNS       0.0 (slow)  hold WNS   -60.1 TNS  -19186.0 (fast)  hold WNS  -104.6 (slow)
  after   setup WNS   -11.7 TNS     -29.5 (slow)  hold WNS    -9.1 TNS    -774.5 (fast)  hold WNS     5.0 (slow)

The routed repair's own first extraction read setup at -9.1 ps before any change, so the stage costs about 2.6 ps
of setup in its own figures. The final reports and sign-off give the rest.

=====================================  ===========================  ===========================
Figure                                 top-time-1                   top-time-2
=====================================  ===========================  ===========================
router markers                         1                            2
setup WNS / TNS, SS (flow)             -9.1 / -16.2 ps              -9.1 / -16.2 ps
hold WNS, SS / FF (flow)               +3.9 / -16.6 ps              +4.8 / -6.2 ps
sign-off setup, SS                     -64.4 ps, 11 ends            -48.5 ps, 11 ends
sign-off hold, SS / TT / FF            -8.0 / -13.6 / -29.6 ps      -7.8 / -11.8 / -25.7 ps
sign-off hold ends, SS / TT / FF       3 / 125 / 2,432              3 / 99 / 1,509
sign-off output hold, FF               -16.5 ps, 230 ends           met
sign-off slew, SS / TT / FF            245 / 199 / 191 pins         245 / 198 / 191 pins
flat insertion delay, SS / FF          666.5 ps / not run           666.3 / 493.7 ps
flat skew, SS / FF                     108.3 ps / not run           108.3 / 114.7 ps
flat setup, SS                         -8.5 ps, 32 ends             -8.5 ps, 32 ends
flat hold, SS / FF                     met / not run                met / -6.1 ps, 121 ends
=====================================  ===========================  ===========================

The sign-off slack check now fails on its pending row of output hold, under which nothing fails. Hold at FF still
misses at the lookup response inputs into u_lookup_0 (lookup_rsp_flags[8], -25.7 ps), and at SS on three scan
inputs of u_egress_0's buffer (-7.8 ps). Setup misses on the lookup request ready into the slices
(u_lookup_4.u_request.in_ready into u_slice_4/lookup_req_ready, -48.5 ps; the launch register clocks at 739 ps
behind the north_0 tap's padding, the slice's clock pin at about 391 ps) and on slice 7's value skid into slice 6's
clock gate enable (-39.1 ps). The flat check misses from slice 7 into slice 6 (-8.5 ps) and on 121 lookup request
outputs at FF (-6.1 ps).

3 Failed or not checked
=======================

Both router markers are Rect Only on clock nets (clk_riser_value_edge_1 on M6 in the northwest corner and
clk_tap_south_0 on M7 at (87.5, 312.2) um), left by the detailed route of top-time-1 and not by this stage; the
router's target of 0 markers is missed. The clocks, routing, DRC and LVS checks of sign-off were not run on this
database, nor the flat check's shift mode. The split of the sign-off hold gain between the rebuilt clock and this
stage was not measured.
