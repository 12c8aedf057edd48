.. ----------------------------------------------------------------------------
.. top-clock-9.rst  Value lead, levelling on the routes, west straps, gate cuts
.. ----------------------------------------------------------------------------

==============================================================================
top-clock-9: value lead, levelling on the routes, west channel straps
==============================================================================

Trials of the top's clock and grid over the slice of slice-route-6, each in a build folder of its own from the placed
top of top-route-16 (stages 1 to 7 copied) or from its floorplan (stages 1 and 2 copied, for the grid trials), with
``make ... FLOW_THREADS=8`` and the V6 spacing of b99a702 in the detailed route. Group arrivals are the flow's
extraction of the detailed route at SS, read in a session of one corner with ``top_corner_report.tcl`` (late arrival,
mean over each group's registers; the slice registers are the slice pins plus the view's 263.4 ps inside the slice).

1 The value group's lead
========================

==========================================  ==============  ==============  ==============
Figure                                      lead 55 (top-   lead 35         lead 20
                                            route-16)
==========================================  ==============  ==============  ==============
delay cells of the clock stage's hold       9,162           9,751           12,161
repair
west channel row 1, worst cut               95.2%           98.8%           91.7%
detailed route, markers left                0               117             0
slice registers, mean, ps                   567.2           564.7           564.6
value group, mean, ps                       511.6           532.2           552.7
value group ahead of the slices, ps         55.6            32.5            11.9
north_1 ahead of the slices, ps             31.4            29.3            26.5
==========================================  ==============  ==============  ==============

The lead is met on the routes to within 3 ps at 35 and 8 ps at 20, so the value group's 55 ps lead of top-route-16 was
its own setting, not noise. Other groups are off by their own errors of the levelling estimate, the same in every
trial: north_1 26 to 31 ps ahead of the slices, south_1 about 23 and north_2 about 17. The 117 markers of lead 35
lie in the northwest corner, where the west channel's ports enter. On this placement the clock stage pads the value
group in whole delay cells of 18 ps, so leads of 20 and 30 give the same pads (two) and the same layout.

2 Levelling on the routes
=========================

A stage after the detailed route (``top_routed_level.tcl``, 10_level) measures every group and the slice registers on
the extracted routes and puts whole delay cells in front of each tap whose group is ahead of the slices' mean by more
than half a cell, less the value group's lead; it then redoes the global and detailed routes of the changed nets.
On the lead 20 trial it measured a cell at 19.2 ps, added 4 cells (north_1, north_2, north_3, south_1), and the
router ended with 0 markers, 39 seconds for the stage:

=============  ==========  ==========
group          before, ps  after, ps
=============  ==========  ==========
north_1        26.5        6.8
south_1        20.7        3.3
north_2        18.7        1.1
north_3        11.7        -5.7
value (lead)   -8.1        -8.1
others         -7.2 to 2.4 unchanged
=============  ==========  ==========

(ps ahead of the slice registers' mean, less the lead). The layout tool's timing sees an extraction only once it is
written and read back; the stage's first run measured without wires and was redone.

The latest registers stay those behind one bin buffer of west_0 (clk_bin_west_0_0, 20 loads, 93 fF, 82 ps of slew at
its output): a clock gate of u_egress_0 with 60 registers (603.0 to 603.4 ps) and a gate behind a branch delay cell
with 6 punt output registers (603.7 ps), 35 ps after the slice registers' mean. The earliest are the value port
registers at 525.4 ps.

3 Not kept
==========

* Clock gates cut at 32 registers as well as by span: 165 gate copies (16 before), 185 branch delay cells (48) and
  12,643 hold cells, and the west channel's row 1 at 107.9% with 54 edges over; stopped at the channel check.
* A thin (0.16 um) M7 strap of each net at the west channel's rails' far ends (VDD at 0.82 um, VSS at 9.32 um), over
  the die's height, with lead 30: the channel check passed at 96.7%, but the detailed route still had 371 markers
  after 13 iterations and 12 minutes, and was stopped.
* The VDD strap alone (0.82 um), cut back to y = 590 um below the northwest corner, with 1,081 drops: the west
  channel's row 1 read 100.8% at y = 626.8 um, above the strap's end, and the channel check stopped the build; the
  same with lead 20 read 108.3% with 4 edges over.

The west channel's drop (top-route-16: 2.33% on VDD at x = 0.78 um, falling to 1.1% at x = 8 to 10 um beside the
channel's only VDD strap at 8.1 um) therefore stays as it was; each strap moved the placement and the clock stage's
hold cells enough to move the northwest corner's worst cut by several points either way (91.7% to 108.3% over the
trials of this record).

4 Kept
======

The levelling stage (4f0cf06); the grid is unchanged. The lead 20 trial went on to the routed hold stage (from 12:19):
its first round inserted 4,472 hold cells and rerouted 15,532 nets (top-route-16: 2,259 and 4,734), its fourth was undone
because most of its cells did not route, and after 90 minutes and 15 rounds it still had 281 pins over limits and
hold under its raised margins at -42.0 ps. So that a sign-off run could end within the session, top-route-17 was built
with the lead at 55 ps (b16d97d), where the same stage ended in 33 minutes. The lead 20 build went on beside it: its
routed hold stage ended after 2 hours and 38 rounds (RCX-0970), and its final extraction reads setup -24.5 ps at SS
(TNS -69.0 ps), hold -4.0 ps at SS and -6.9 ps at FF, and the value group 11.6 ps ahead of the slice registers (553.0
against 564.6 ps), the latest top registers at 604.1 ps. It is not signed off, and its flat check was not run, since
that needs sign-off's parasitics of its layout.
