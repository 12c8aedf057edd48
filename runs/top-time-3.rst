.. ----------------------------------------------------------------------------
.. top-time-3.rst  Lookup ready repeaters and hold on sign-off's clock nets
.. ----------------------------------------------------------------------------

==============================================================================
top-time-3: lookup ready repeaters and hold repair on sign-off's clock nets
==============================================================================

The top of top-route-13 (the same design, rebuilt from main at 2d02ef6) was rebuilt from its detailed placement
with ``make top-final top-final-report`` at 4 threads over the slice of slice-route-4, in two passes. Pass 1 ran the
new placement stage and the routed hold stage with its group margins (2c4bf77 with the stage of 2e0f5b5, which falls
back to them). Pass 2 reran the routed hold stage and the final stage on the same detailed route with the clock nets
of pass 1's sign-off parasitics (``make top-final TOP_SIGNOFF_PARASITICS=build/signoff/timing-1/parasitics/FF.spef``).
Pass 1 was judged with ``signoff run signoff/ballast_kvp.toml --only lock,design,parasitics,slack,electrical -j 4``.
The base figures are those checks and the clocks check on the unchanged top-route-13 database (``--only
lock,design,parasitics,slack,electrical,clocks``).

1 Cause and fix
===============

Setup. The request ready of each lookup register (``u_lookup_N.u_request.in_ready``) drives its skid buffer's
enables and, through repair's three slew buffers in the column channel, the slice's ``lookup_req_ready`` pin across a
slice of row 1. Its net held no slice end buffer, so the lookup repeater section skipped it, and the final sizing
shrank the slew buffers to BUFx2 to BUFx4 where the flow met setup. Sign-off clocks the north groups about 50 ps later
than the flow, because it prices their wide risers at the default width, and it read the path 52.3 ps short. The
detailed placement stage now removes those buffers, copies the gate behind the register (an inverter, INVx6) to drive
the long wire alone, and puts two repeaters in the column channel east of the crossed slice, a third and two thirds of
the way up, as for the lookup wires. The copy and both repeaters are kept from sizing.

Hold. Read over the flow's extraction, the clock nets of sign-off's own parasitics, with the constraints read after
them, reproduce sign-off's hold within 2 ps on top-route-13 (-47.1 ps at FF and -15.0 ps at SS, against -48.8 and
-16.5). The 32 wide nets alone give -37.0 ps, so the default-width clock nets of sign-off's extraction add the rest.
The routed hold stage now reads the clock nets of sign-off's parasitics of the last final, when these are newer than
the detailed route, and gives each register whose hold slack is under the margin in that view the measured difference
as hold uncertainty for the repair. The nets cannot simply stay read, because the repair's own extraction replaces
them (a first version did that and its closing figures showed it). Without such parasitics the stage keeps the group
margins of top-time-2.

The stage's repair, however, changed no cell in pass 1, in pass 2 or in top-route-13 itself. In each its first round
failed to legalize and was undone, and the rounds ended there::

  [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 13 sites short.
  [WARNING RCX-0913] Round 1 failed: DPL-0038
  [INFO RCX-0912] Round 1 undone: DPL-0038.

So the hold of every recent top is the clock stage's repair alone. The groups' cells fill 79.4% and 75.4% of the
north_value_0 and north_value_1 regions, where most of the misses lie. In a trial copy of the stage that removed the
port units' regions from the routed database before the repair, with the measured margins of pass 2, every round was
kept: the first took setup from -36.1 to -12.9 ps and the second to +0.9 ps, while five rounds put in about 11,800
hold buffers and took hold TNS in the raised view from -151,913 to -110,546 ps. Its worst end stayed at -72.8 ps, a
scan input of u_value_1's registers (out_data[502]/SI). The trial was stopped in its sixth round for time, so no
final or sign-off run was made of it, and no commit holds it.

Slew. Value channel 0 comes down 316 um over slice 4 on M7 from the north channel to slice 0's inner edge, 518 wires
from INVx8 drivers to slice end buffers. In sign-off's parasitics these nets hold about 4.1 kohm, and the 207 of them
that miss the slew limit are those over about 43 fF; the others hold 37 to 41 fF. Sizing every INVx8 driver up to
INVx13 in a timing session took the count from 231 to 217 only. The column channels beside slice 4 have about 318 and
56 upright tracks free in row 1, so repeaters there cannot serve all 518 wires. A rule that kept a free M7 track on
each side of these wires, to cut their coupling, made the global route overflow by 1,491 tracks (setup -521.6 ps on
the route's estimate), and was taken back before pass 1.

2 Results
=========

In pass 2 the stage's view read hold at FF at -83.1 ps with sign-off's clock nets against -43.6 ps with its own, and
raised 6,480 clock pins by 1 to 89 ps. With the round undone, pass 2's final reports equal pass 1's, and its sign-off
checks were not run. The table gives the flow's final reports (SS and FF each in a session of its own) and sign-off's
checks. The ready slack on sign-off's parasitics was read in a flow session on the SPEF of each sign-off run.

=========================================  ==========================  ==========================
Figure                                     top-route-13 (base)         top-time-3 (pass 1)
=========================================  ==========================  ==========================
router markers, overflow                   0, 0                        0, 0 (4 edges at slice 4)
flow setup WNS / TNS at SS, ps             -2.5 / -2.5                 -40.5 / -86.2
flow hold at SS / FF, ps                   +5.1 / -13.1                -12.1 / -12.0
flow slack of lookup_req_ready, ps         -2.5 to +15.8               +73.1 to +120.7
same on sign-off's parasitics, ps          -52.3 (worst)               +22.4 to +112.3
sign-off setup at SS, ps                   -52.3 (8 ends)              -21.6 (8 ends)
sign-off hold SS / TT / FF, ps             -16.5 / -34.9 / -48.8       -5.8 / -31.3 / -49.3
sign-off hold ends SS / TT / FF            471 / 2,340 / 3,794         6 / 120 / 2,297
sign-off output hold TT / FF, ps           met                         -1.7 / -19.3 (12 / 268 ends)
sign-off slew, pins at SS / TT / FF        231 / 177 / 175             240 / 173 / 163
sign-off clock slew at TT                  69.5 ps, 4 pins             not run
sign-off port skew SS / TT / FF, ps        53.1 / 58.1 / 62.7          not run
=========================================  ==========================  ==========================

The ready wires now meet setup in sign-off, and its worst setup ends are input ports into u_ingress_1 and u_lookup_4
(ingress1_tkeep[63] to u_ingress_1.lane_bytes[0], -21.6 ps). The flow's worst, -40.5 ps from lookup_req_ready[4]
into u_lookup_4's skid valid, runs through hold buffers of the clock stage. The clock stage ran again on the new
placement, so the tree, its hold buffers and the other figures moved with it: the hold misses are now mostly scan
inputs of u_value_1's registers from u_egress_1 (-49.3 ps at FF), and 268 lookup request outputs of u_lookup_5 miss
output hold at FF by up to 19.3 ps. The port skew row was run again on the base and still fails as before: 115, 221
and 382 of 6,197 port registers over 47.15 ps, u_lookup_1's response registers the worst, with sign-off's extraction
of the wide clock nets as its cause.

3 Not checked
=============

The clocks check took 3,102 s on the base and was not run on pass 1, so clock slew and port skew were judged on the
base database only. The clock slew of 69.5 ps at u_egress_0's buffer registers was not worked on, since it lies in
the clock stage. Routing, DRC, LVS, IR, the flat check and the scan shift simulation were not run. The slew misses of
value channel 0 stand, with no fix. The hold repair on the routes stays unfixed until its legalization failure is
mended.
