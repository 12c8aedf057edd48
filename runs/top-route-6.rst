.. ----------------------------------------------------------------------------
.. top-route-6.rst  Top from placement to GDS on the routed slice
.. ----------------------------------------------------------------------------

===============================================================
top-route-6: the top from placement to GDS on the routed slice
===============================================================

Run ``make top-final top-clock-report top-final-report`` and ``make top-signoff`` at commit ba6ff6c, 4 threads,
from synthesis. The slice enters by the views and GDS of the routed slice (its stage 11, with SS, TT and FF views
written from extracted parasitics), copied to ``build/kvp_slice/views`` and ``build/kvp_slice/final.gds``.
The routed slice is 140.994 x 279.72 um, against 140.076 x 278.1 um for the placed slice of top-scan-5, so the
top was rebuilt from its floorplan. The flow was first brought up on the placed
slice's views, and the figures of that part are marked as such below.

1 Result
========

The global route ends without overflow, and the router's detailed route ends with 851 markers, all in the
northwest corner beside the value ports. The clock tree and its delay cells bring every register of the top and
of the slices to within about 50 ps of each other by group means, at about 930 ps from the pin at SS, which
misses the specification's 595 ps of insertion by about 380 ps. Sign-off reads hold misses of up to 114 ps at
SS and 83 ps at FF on the input ports, and a setup miss of 111 ps at SS on the punt ready into slice 0. The
flow's own figures are below. Timing is the
func mode, each corner with its own libraries alone (``top_corner_report.tcl``), on placement estimates for the
tree's stage and on the final extraction for the last column.

==================================  ==================  ==================  ==================
Figure                              top-scan-5          8_clock, placement  final, extracted
==================================  ==================  ==================  ==================
slice views                         placed              routed              routed
setup WNS / TNS at SS               -11.6 / -0.02 ns    -506.4 / -7.14 ns   -464.8 / -13.5 ns
setup WNS of clk paths at SS        -11.6 ps            -214.9 ps           -86.0 ps
hold WNS / TNS at SS                -22.5 ps, ideal     -129.3 / -87.8 ns   -105.1 / -83.8 ns
setup WNS at FF                     \-                  -168.0 ps           -116.0 ps
hold WNS / TNS at FF                \-                  -94.2 / -102.7 ns   -76.9 / -88.4 ns
top registers, mean / latest SS     ideal               980.0 / 1,022.1 ps  926.5 / 973.1 ps
slice registers, mean / latest SS   ideal               983.5 / 992.4 ps    933.6 / 943.8 ps
top registers, mean / latest FF     ideal               652.8 / 691.3 ps    592.6 / 633.1 ps
slice registers, mean / latest FF   ideal               661.7 / 669.2 ps    609.7 / 618.1 ps
global route overflow               63                  0 (stage 9)         \-
router markers                      \-                  \-                  851
==================================  ==================  ==================  ==================

The slice registers' latency is the arrival at the slice's clock pin plus the latency of the slice's own tree,
which its view gives as 241.7 ps at SS and 169.4 ps at FF (the ``max_clock_tree_path`` arc at a 20 ps edge).
The "latest" figures are late arrivals with the 5% derate; the group means are given in section 4. The worst
setup end at SS overall is the core reset's synchronizer in the APB clock domain (-464.8 ps), timed as a
recovery check from ``rst_n`` on the core clock's port budget into the APB clock (section 6).

2 Overflow
==========

Cause. The channel report of top-scan-5 put the overflow in the south channel above column 0, where the two
punt lanes (about 580 wires) run east from the west channel to the punt unit, and in the north channel above
column 0. The congestion report placed every overflowing edge of the south channel on a column of an M7 strap
(x = 40.5, 45.9, 51.3, 56.7 and 67.5 um, the straps at a 10.8 um pitch). Each strap drops onto every rail of its
net through a stack of vias, and the stack's M4 and M6 pads close one horizontal track at each rail, about a
tenth of the channel's M4 and M6 at that column. At x = 67 um the cut used M4 248 of 248 and M6 152 of 186 while
M2 stood at 220 of 308.

Fix. A rail that meets three or more drops keeps every third, staggered from rail to rail, so that a strap
column closes a third as many tracks; the rails of the column channels, which meet one drop of each net, keep
theirs. Each drop onto the rails also holds two columns of cuts in place of seven, so that its M3 and M5 pads close
a quarter as many upright tracks in the column channels. The global route was run again on each step, as below.

=================================================================  ============  ========
Step                                                               Slice views   Overflow
=================================================================  ============  ========
top-scan-5 placement                                               placed        63
same, 150 rounds of the router in place of 50                      placed        52
same, no strap drops in the south channel (its rails unfed)        placed        0
same, every third drop in the row channels                         placed        3
clock tree, no hold cells                                          placed        2
clock tree and 17,100 hold cells of two repairs                    placed        599
routed slice, hold repair on the tree and again on the routes      routed        26
same, drops of two cut columns                                     routed        6
same, outline on the router's tracks, no repair on the routes      routed        0
=================================================================  ============  ========

The last step's channel report reads (tracks across the worst cut of the fullest channels)::

   west    vertical    11.95  row 1 M3/M5/M7   768   744  96.9%  y = 582.6 (M3 338/332 M5 242/249 M7 164/187)
   south   horizontal  11.90 column 0 M2/M4/M6 742   568  76.5%  x = 45.0 (M2 190/308 M4 218/248 M6 160/186)
   north   horizontal  11.88 column 0 M2/M4/M6 739   682  92.3%  x = 13.0 (M2 241/307 M4 264/247 M6 177/185)

The report counts a net once a layer at each cut, so a cut can read over a layer's tracks where the router's
edges are not. The hold repair on the global routes found about 4,100 ends that missed hold on the routed
wires, although the tree's stage had kept 10 ps on estimated wires, and its 11,300 delay cells took the
overflow from 0 to 1,237 tracks in the northwest corner. That repair was dropped, and those ends are left to the sign-off
figures in section 6.

3 Detailed route
================

The first detailed route stopped before routing: the router found no access point for 17,807 slice pins. The
outline had put the slices at multiples of the site and row (x = 11.988 um, y = 11.88 um), which left their pins
between the top's tracks. The outline now puts each column at a multiple of 0.144 um (the common grid of M3 and
M5) and the first row at a multiple of 0.192 um (that of M4 and M6), each channel still 12 um or less. A
mirrored slice cannot have both its M4 and its M6 pins on the top's tracks: the slice's own grids start 12 nm
and 16 nm from its edge at pitches of 48 and 64 nm, and no height of the mirrored row maps both onto the top's.
The mirrored row is set on the M4 grid (y = 303.6 um), and its M6 pins then lay 8 nm off the top's tracks. The
second route ran, but shorted the lanes between the mirrored slices to the slices' blockage at every M6 pin::

   Short   M2 102   M3 64   M4 136   M5 43   M6 7160   M7 472

The detailed route stage now gives M6 a second pattern of tracks from 1 um below the mirrored row to the top
edge, aligned with those pins (4,728 tracks from 16 nm, 4,571 from 302.664 um), and moves the top's own 585 M6
pins above that line onto it. The third route then ended after 7 rounds with 931 markers, because the count fell
too slowly (1,152 to 1,124 in 16 passes), and the router's clean-up left 851. Of the 931, 929 lie in the 25 um
square at the northwest corner (x 0 to 25 um, y 575 to 600 um), where the value channels' 1,040 input pins, both value
ports' registers, lookup ports 0 and 4 and the value group's clock root meet. The wiring check reports one dead
end (``value0_rdata[24]`` on M5) and two loops. The detailed route took 10.5 minutes on 4 threads.

4 Clock
=======

The trunk runs from the clk pin at the southwest corner up the west channel and east along the middle
channel to the die centre, a buffer every 75 um or less (9 buffers). From the centre the H-tree runs each way
to the middle of a column pair, with a repeater halfway, and then to the middle of each column, where a
column buffer drives a leaf buffer beside each slice's clk pin, in the middle of the slice's inner edge. The
top's registers and clock gates form groups by the channel that holds them, and the value ports a group of their
own. Each group takes a tap on the nearest point of a leg, the west channel's port registers from the column 0
leg, and a group more than 30 um from the middle channel gets a riser of buffers along the nearest column
channel, so that its own tree starts beside its registers. The tree builder then builds a tree below each
tap and each clock gate, and the APB clock a tree of its own from its pin. The taps of this run are these.

==========  =====  ========================  =======  ======================
Group       Sinks  Leg                       Risers   Root of its tree, um
==========  =====  ========================  =======  ======================
west_0      561    column 0 (west pair)      3        6.0, 203.8
west_1      560    column 0 (west pair)      3        6.0, 390.1
value       42     column 0 (west pair)      5        6.0, 589.3
north_0     130    west pair                 4        158.9, 589.3
north_1     128    centre                    4        311.8, 589.3
north_2     128    east repeater             4        464.8, 589.3
north_3     128    east pair                 5        617.7, 589.3
south_0     44     west pair                 4        158.9, 5.9
middle_0-3  2-33   nearest leg               0        beside the leg
==========  =====  ========================  =======  ======================

The tree builder balances a group only up to its clock gates, and a gate of 512 registers gets a tree six
levels deep, so registers of one group differed by up to about 90 ps at FF. Each branch of a group, a gate or a free leaf,
now gets delay cells ahead of it until it is level with the group's latest branch (201 branches, 1,004 cells).
The groups and the slices are then brought to the latest of them by delay cells ahead of each tap and each
slice's leaf buffer, in three rounds of measure and pad. The value group was to lead the others by 30 ps, so
that its input ports meet hold without delay cells; it ends 10 to 22 ps ahead of the port groups at the
tree's stage, and 9 ps behind north_3 at the final extraction. The means after the last round
at SS (``8_taps.rpt``) are these.

===========  =========  ========  ===========  =========  ========
Group        Registers  Mean ps   Group        Registers  Mean ps
===========  =========  ========  ===========  =========  ========
value        2,070      962.9     north_2      652        976.2
west_0       1,747      984.1     north_3      652        977.4
west_1       1,746      979.8     south_0      1,754      978.0
north_0      654        985.0     middle_0-3   77         961.7-981.5
north_1      652        972.2     slices       8          983.5
===========  =========  ========  ===========  =========  ========

Before the levelling the groups' means ran from 396.6 ps (middle channel) to 875.2 ps (west_0) at SS, and the
slices' pins arrived at 438.5 ps, so the slices' registers at 680.1 ps. Each slice took 17 delay cells ahead of
its leaf buffer, and its pin ends at 741.8 ps. The top's path to a slice pin (trunk, H-tree and leaf, about
830 um of wire) takes about 440 ps, against the 380 ps of the plan, and a group behind a riser and a deep gated
tree about 450 ps more. The insertion target of 595 ps is therefore missed by the structure and not by the
levelling alone. Shorter trees for the port groups (a tree per unit, and clock gates cloned toward their
registers) would be the next attempt. The APB clock's tree has 127 registers at 66.9 to 155.9 ps at SS.

At the final extraction the group means lie between 899.9 ps (north_3) and 957.1 ps (middle_1) at SS and
between 559.1 and 617.8 ps at FF, and the slices' registers at 933.6 and 609.7 ps. The group means lie within
57 ps of each other at SS. The latest late arrival and the earliest early one of the top's registers (973.1 and
770.3 ps) are 203 ps apart with the derates.

5 Power grid and bumps
======================

The grid is the plan's: M1 and M2 rails in the channels, M7 straps at a 10.8 um pitch over the whole die that
drop onto each slice's M6 straps and onto the channel rails, and an M8 and M9 mesh at a 10 um pitch. The bumps
form a 12 x 12 array at a 50 um pitch centred on the die, with VDD and VSS alternating in both directions (72
each), and each bump is modelled as source points every 4 um along the M9 straps of its net under its 16 um pad.
``flow/scripts/top_bumps.py`` writes them from the grid's DEF into the ``[power]`` table of the sign-off
configuration (``make top-bumps``). The M9 straps of one net stand 10 um apart, so a VDD bump meets one strap
(4 points) and a VSS bump two (8 points) at this array's offset. The IR check's result is in section 6.

6 Sign-off
==========

``signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j 4`` was run whole on the final DEF and
GDS. The checks that had ended when this record was written read as follows; the rest are listed after the
table.

=============  ========  ====================================================================================
Check          Verdict   Figure or first failure
=============  ========  ====================================================================================
size           PASS      2 of 2
design         PASS      14 of 14
equiv          PASS      6 of 6, with scan_en and test_mode at 0
rtl            PASS      6 of 6
placement      PASS      4 of 4
grid           PASS      7 of 7
macros         PASS      7 of 7
parasitics     PASS      3 of 3
corners        PASS      11 of 11
structure      FAIL      289 constant outputs and 4 unread inputs not listed under ``[[allow]]``
bench          OPEN      workload 15.754 and line rate 15.090 bytes per cycle against 16 (on the pending list)
coverage       ERROR     the workload run does not pass
crossings      FAIL      117 crossings with no ``[[crossing]]`` entry (scan inputs, APB acknowledge)
gatesim        FAIL      0 of 20: the egress gearbox's assertion ``held_lanes_match_count`` fails in the slices
mutants        ERROR     the workload run fails on the RTL as Yosys reads it (byte 25 of a reply differs)
power          ERROR     the workload fails on the final netlist, so there is no activity
ir             ERROR     the same; no drop was computed
electrical     FAIL      2,231 pins over slew at SS, worst ``u_slice_4/test_mode`` 2.557 ns; 1,077 ports
                         without a buffer
slack          FAIL      setup -111.1 ps at SS (313 ends), hold -114.4 ps at SS (1,247 ends) and -83.4 ps at FF
                         (3,158 ends), recovery -473.1 ps (``rst_n`` into the APB clock's reset synchronizer),
                         removal -39.8 ps (``presetn``)
lvs            FAIL      6 of 7: 82 shorts, all on value channel nets and their neighbours in the northwest
                         corner (the metal was traced to the cells' pins; the kit has no LVS deck)
=============  ========  ====================================================================================

The IR check could not run, because the workload that gives its activity fails the bench's rate assertion on
the final netlist, so the bump sources of section 5 are read but no drop is computed. The slack figures agree in
kind with the flow's corner reports: the hold misses are the input ports (``ingress1_tvalid``,
``value1_rdata``), the setup miss is the punt ready into slice 0 from the punt unit. The slew misses are the
test mode net to the slices, which has no buffer tree at the top, and the ports' missing buffers are a choice of
the placement stages that keeps port registers at their pins.

Routing, DRC, clocks, the SDC checks (sdc, constrained, exceptions), levels, goals and record had not ended
when this record was committed, after 52 minutes of the run, so their verdicts are not given here. The router's
851 markers and the 82 shorts of the LVS trace stand against routing and DRC, and levels needs a whole run of
the slice that passes, which it has not had.

7 Not checked
=============

The flow's own hold repair ran once, on the tree's stage with placement estimates (12,078 delay cells at a
10 ps margin, stopped at its cell limit), and not on the routes or after the detailed route, so the hold
misses of section 1 are not repaired. The reset crossing into the APB clock domain is timed against the core
clock's port budget, which now carries the tree's 930 ps, and its constraint was not revised. Setup was not
repaired after the tree beyond sizing and threshold swaps. The value group's lead of 30 ps was not reached, so
its input ports still need delay cells for hold. The top's own IR figure rests on the sign-off run alone; the
flow has no drop analysis of its own. The power of the workload and the IR map were not compared with the
per-slice runs. No equivalence run of the flow's own (``make`` has none for the top) and no scan shift
simulation of the top were run on the final netlist. The corner reports of the final database were made before
its nets were renamed apart from their drivers (section 6), which changes no timing. Routes and timing in the
first part of the work, on the placed slice's views, were used for the overflow steps of section 2 only.
