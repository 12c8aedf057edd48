.. ----------------------------------------------------------------------------
.. top-ir-1.rst  Trials of the top's M7 straps against the static drop
.. ----------------------------------------------------------------------------

==============================================================
top-ir-1 to top-ir-3: the top's M7 straps against the drop
==============================================================

Three grids were tried on the top of top-route-13 over the slice of slice-route-4. Each was built from the grid stage
on, with the stages before it taken from top-route-13, by ``make top-final top-report`` at 4 threads in a trial
folder (``TOP_BUILD``), and judged by ``signoff run signoff/ballast_kvp.toml --only lock,design,grid,power,ir -j 4``.
The same command on top-route-13 itself reproduced its drop of 2.13% on VDD and 2.26% on VSS. Only top-ir-3
routed clean, and it misses the drop on both rails, so the grid is back at top-route-13's (a30db6c).

1 Cause
=======

The sign-off voltage files of top-route-13 show that the worst cells do not lie at the far ends of the rails but next
to clock cells. The clock stage sets every clock buffer and clock gate midway between a VDD drop and a VSS drop, and
with the nets' M7 straps 5.4 um apart that point is 2.7 um of 18 nm rail from each drop. The VSS rail at
y = 79.92 um in the west channel stands at 7.8 mV over its drop at x = 2.7 um and rises to 15.7 mV at the clock bin
buffer clk_bin_west_0_0 at x = 5.4 um, about 105 uA through 2.7 um of rail. East of the buffer it rises by only
0.1 mV more, so the far cells (the egress registers that sign-off names) draw little. The VDD rail above it does the
same from its drop at x = 8.1 um. In the north channel the bin buffer clk_bin_value_1 at x = 27.0 um drops 15.3 mV
on VSS in the same way, so a fix of the west channel alone does not meet 1.6%. The drop at a rail's own stack is
7.5 to 10 mV, which leaves about 1 to 3 mV for the rail.

The sign-off lines of top-route-13 rebuilt::

  fail drop/VDD: 2.1264 % (at most 1.6), 14.9 mV at hold85570 (0.972, 80.19)
  fail drop/VSS: 2.2591 % (at most 1.6), 15.8 mV at u_egress_0.u_buffer.skid_data[523]$_DFFE_PP_ (8.235, 79.92)

2 Trials
========

- top-ir-1 (e5f09c8): each column channel's pair of M7 straps, with its drops, moves to the middle of the channel's
  rows, side by side. The west channel's clock bin buffer then stands 0.33 um from both drops.
- top-ir-2 (2ff2053): the die's M7 straps stand in pairs of both nets, 0.12 um apart, every 10.8 um, so that every
  clock cell stands 0.33 um from both drops. A single pair in a column channel moves to its middle, the east strap a
  gap beyond the west one, and only while both stay under their nets' M8 straps.
- top-ir-3 (658130c): the pairs of top-ir-2 from 2.7 um, with no strap moved, so that the west channel's band between
  the old straps, which the clock risers use, stays free.

The table gives the figures of each run. The flow's figures are its final reports at SS and FF, overflow is the
global route's final table and markers are the router's after the routed hold stage.

=================================  ==============  =================  ===============  ===============
Figure                             top-route-13    top-ir-1           top-ir-2         top-ir-3
=================================  ==============  =================  ===============  ===============
global route overflow              0               4                  0                0
router markers after detail route  0               13                 184              42
router markers after hold stage    0               110                98               0
flow setup SS, ps                  -2.5            -0.9               -36.6            -0.4
flow hold SS / FF, ps              +5.1 / -13.1    -6.5 / -22.2       -6.5 / -20.3     +13.7 / -11.6
latest flop SS, flow, ps           588.6           579.0              613.7            611.5
drop VDD, worst cell               14.88 mV 2.13%  12.68 mV 1.81%     not run          12.22 mV 1.75%
drop VSS, worst cell               15.81 mV 2.26%  61.71 mV 8.82%     not run          16.16 mV 2.31%
west channel VDD / VSS, mV         14.88 / 15.81   9.10 / 10.41       not run          9.66 / 12.00
north channel VDD / VSS, mV        10.88 / 15.32   10.49 / 17.66      not run          12.22 / 16.16
south channel VDD / VSS, mV        9.74 / 10.02    12.68 / 10.64      not run          8.87 / 9.40
=================================  ==============  =================  ===============  ===============

In top-ir-1 the west channel meets 1.6% on both rails (clk_bin_west_0_0 at 8.3 mV on VDD and 8.4 mV on VSS), but the
trial fails otherwise. The east channel's VSS strap moved past the east end of its net's M8 straps, which pdngen ends
at the last strap of the net, so its cuts up to M8 stood beside the M8 strap ends (107 M8 spacing markers) and the
east column was fed through its rails alone (61.7 mV at lookup_repeater75890). The two moved straps of the 1-2
channel were rounded to whole M7 pitches each on its own and stood 0.056 um apart (two M7 spacing markers), and one
of them crossed apb_pwdata[29]'s pin at the south edge (a short). The north channel's clock bin buffer, now at
x = 48.6 um, drops 12.15 mV on VSS, and a clock gate in the south channel 12.68 mV on VDD, both over 11.2 mV. The
global route overflowed on 4 M6 edges at the west edge of slice 4, and the hold misses at value channel 1's inputs
(value1_rdata into u_value_1's buffer) grew, because its clock risers in the west channel now pass the straps.

3 Results of top-ir-2 and top-ir-3
==================================

Top-ir-2 and top-ir-3 route the pairs with no global route overflow. Their detailed routes left 184 and 42 markers,
most of them Rect Only markers on the M6 and M7 shapes of the wide clock nets, which the routed hold stage cleared
in top-ir-3 (0 markers) and not in top-ir-2 (98). Top-ir-3 keeps the flow's setup and hold no worse than
top-route-13, but its latest flop comes 22.9 ps later (611.5 ps at SS). Its drop misses the 1.6% on both rails, worst
in the north channel near x = 40 um, at ordinary cells (_42076_ at 12.22 mV on VDD and _42069_ at 16.16 mV on VSS),
and the west channel's VSS reaches 12.00 mV at a value channel 1 register::

  fail drop/VSS: 2.3093 % (at most 1.6), 16.2 mV at _42069_ (40.122, 630.18)

The pairs take the drops of both nets to the same columns, so a cell midway between two pairs is 5.4 um of rail from
a drop of either net, and the north channel's cells there now set the drop. The power and IR checks of top-ir-2
were not run.

4 Not checked
=============

The IR figures of top-ir-2 were not read.
No trial was checked for DRC, LVS, antennas or sign-off timing. The pairs of M7 straps were not tried with the clock
risers or the H-tree legs given room beside the pairs (the clock stage's own scripts were not changed).
