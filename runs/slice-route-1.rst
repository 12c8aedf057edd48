.. ----------------------------------------------------------------------------
.. slice-route-1.rst  First clock tree, route and GDS of the slice
.. ----------------------------------------------------------------------------

=====================================================
slice-route-1: clock tree, route and GDS of the slice
=====================================================

Run ``make slice-place slice-cts slice-groute slice-route slice-final slice-corner-views`` at commit 456c7a4,
8 threads, on the placement of the same commit, and then ``signoff run signoff/kvp_slice.toml`` whole, 8 jobs.
A first pass of the same stages at commit 20bb2fa, checked by a sign-off run limited to the layout and timing
groups, found the port buffer miss of section 5.

1 Result
========

The slice reached GDS and its views for the top. Each stage restarts from the database of the one before, and its
run time is that of its make target.

==================  ===========  ==========================================================================
Stage               Run time     Result
==================  ===========  ==========================================================================
5 to 7 placement    58 s         ports buffered, placed and legalized again (from an empty folder: 113 s)
8 clock tree        97 s         tree, SRAMs on the register tree, setup and hold repair at SS and FF
9 global route      56 s         M2 to M6, repair on the routes, routed again
10 detailed route   61 s         zero router violations; one round of repair on extracted wires kept
11 final            86 s         fillers, database, netlist, SPEF, GDS and picture
views               73 s         abstract and Liberty at SS, TT and FF, one session a corner
==================  ===========  ==========================================================================

The flow's own timing, at SS with the 5% derates and SS libraries, and at FF with the FF libraries, both corners in
one session, ``scan_en`` and ``test_mode`` free, is given below in ps. The routed figures use the extraction of the
final stage.

=======================  ==========  ==========  ===========  ==========  ==========  ===========
Stage                    SS WNS      SS TNS      SS hold      FF WNS      FF hold     FF hold TNS
=======================  ==========  ==========  ===========  ==========  ==========  ===========
8, before repair         +14.3       0           -43.4        +234.2      -43.9       -58,388
8, after repair          +19.0       0           +23.5        +264.3      +5.2        0
9, before repair         -8.5        -17.0       -4.7         +256.7      -14.4       -201.1
9, routed again          +11.7       0           +6.3         +258.2      -7.1        -7.1
10 and 11, extracted     +18.9       0           +22.9        +271.9      +9.0        0
=======================  ==========  ==========  ===========  ==========  ==========  ===========

The size of the routed slice is given below.

===============================  ==========================================================
Figure                           Value
===============================  ==========================================================
cells, no fillers or taps        111,553 (26,624 flops, 1,566 clock gates, 887 tree buffers)
hold buffers                     20,841 (14,843 in the tree stage)
port buffers                     4,245
fillers, taps                    491,514 and 6,422
cell area, no taps               17,907 um2, with macros 5,706 um2
utilization                      62% of 38,535 um2 (cells, taps and macros)
SLVT share                       8.0% of the cells
global route overflow            23 tracks on 23 gcell edges, all with free tracks
detailed route                   1,074,205 um, 1,174,820 vias, 0 router violations
===============================  ==========================================================

2 Clock tree
============

The tree is driven from the ``clk`` pin at the middle of the north edge. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), the tree takes SLVT ``BUFx16f`` and ``BUFx24``, and the five SRAMs' clock pins
are taken off before the tree and each given a buffer of its own after it, fed from the net that feeds the nearest
ungated leaf buffer. The tree builder may copy and size the clock gates, which gave 1,016 copies, seven levels and
377 buffers.

Insertion delay and skew at the register clock pins of the final extraction are these, in ps.

======  =====================  =====================  =============================
Corner  Insertion, no derates  Insertion, derated     Spread, no derates / derated
======  =====================  =====================  =============================
SS      202.9 to 249.3         192.8 to 272.9         46.4 / 70.8
FF      137.6 to 171.2         130.7 to 191.6         33.6 / 54.4
======  =====================  =====================  =============================

The plan's budget of 150 ps inside a slice is missed by 99 ps at SS. With 380 ps from the top's pin to the slice's
the latest register would come at 629 ps, over the 595 ps of the specification. The first tree, with LVT
``BUFx12f`` and the synthesized ``ICGx1`` gates, gave 332 to 351 ps; SLVT buffers gave 268 to 289; copied and sized
gates 233 to 262 (the tree builder's own figures after placement). The tree is deep because the pin stands at one end
of a 280 um slice and every gated branch is balanced against the free ones. On the final placement a slew aim of
70 ps in place of 50 gave 227 to 260 ps, and ignoring the gates' insertion delay gave 201 to 380 ps, so neither was
kept. A trunk of our own down the slice's middle has not been tried.

The spread of 46 to 71 ps at SS, against the tree builder's own 28 ps after placement, drove most of the hold
repair: the scan hops between neighbouring flops on different leaves failed a 10 ps margin on about 11,800 ends at FF
before repair, in a trial of this tree on the placement of commit 20bb2fa.

3 Routing
=========

The global route holds a 15% reserve on each layer. A first try at 25% left 186 edges over; at 15% 19 to 25 remain,
all at the top of the pin edges of the two line-carry SRAMs, near y = 83 to 98 um, where the SRAMs' address and
control pins meet the logic above them. A reserve of 10% still left 4. The
incremental update after repair left more overflow there than a whole second route, so the design is routed again
after repair. The detailed router cleared 10,708 first-pass violations in eight passes. Repair on extracted wires then
kept one round (hold +9.0 ps at FF) and the router's check found no marker left.

4 Sign-off
==========

The whole run on commit 456c7a4 took 94 minutes with 8 jobs and ended::

  SIGNOFF FAIL kvp_slice (not signed off): 15 passed; failed: coverage, mutants, gatesim, structure, power, ir,
  clocks, sdc, constrained, exceptions, record; open: bench; not applicable: lock, frozen, antenna, rebuilt, levels,
  goals, faults

The layout and timing checks that ran passed: placement, macros, grid, routing, drc, lvs, parasitics, corners,
electrical and slack, as did size, design, equiv, rtl and crossings. Sign-off's own slack, on its extraction with the
clock tree propagated, is given below in ps. Shift mode has the same hold figures and over 4.4 ns of setup slack.

======  ===========  ==========
Corner  func setup   func hold
======  ===========  ==========
SS      +25.6        +21.4
TT      +201.7       +12.5
FF      +281.8       +8.3
======  ===========  ==========

Some lines of the report::

  PASS  routing      6 of 6 items passed, 4243 s
  PASS  drc          3 of 3 items passed, 4260 s
        note: the deck ran on 84 of the die's 420 windows; --seed draws others
        note: 51234 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 1030 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  ERROR sdc          0 of 1 items passed, 5647 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The misses are these. The constraint audit behind clocks, sdc, constrained and exceptions did not finish in its hour,
so none of these four was judged; the configuration now sets a patience of 6. A run of those four checks alone with
that patience (``--only clocks,sdc,constrained,exceptions``) started at 06:05 UTC; its audit had walked about 4,000
of the slice's ports in each mode after an hour and was stopped unfinished when this record was written, so these
four checks stay unjudged. The workload and line-rate runs stop on
the bench's byte-rate check, 15.754 and 15.090 of 16 bytes per cycle, which is the RTL's known miss. The synthesized and
the routed netlist stop at the same cycles with the same figures, so gatesim fails on those two runs only, and power
and ir have no workload to run. Coverage fails for the same reason. Mutants fail because the workload does not pass on
the RTL as Yosys reads it (byte 25 of the first reply is 00 where 0d is expected, cycle 144). Structure failed on the
unread ``test_mode`` input, which the slice does not use by design; it is now listed with its reason, and ``signoff run
--only structure`` then passed. Record has no row for the slice yet. Each miss stands in the pending list.

5 Cause and fix: ports without buffers
======================================

The layout-and-timing sign-off run on commit 20bb2fa passed placement, grid, macros, parasitics, slack (36 items,
both modes, three corners), corners and routing, and failed one electrical item::

  FAIL  electrical   12 of 13 items passed, 1578 s
        fail port_buffers: 345 ports meet logic with no buffer or pad between: eg_e_conn[1], eg_e_data[111], ...

Inputs that feed a gate ahead of their register, and outputs driven by a gate, had no buffer of their own. Global
placement now buffers every switching port before its repair (2,222 input and 2,023 output buffers, SLVT
``BUFx3``). In the same run the routing check took 38 minutes and passed: its bare checks of four strips gave 234
markers, all at the tiles' edges, which the check leaves out.

6 Open and not checked
======================

The 150 ps insertion budget is missed as shown in section 2. Global route overflow is not zero. The SPEF files of the
three corners hold one extraction, because the kit has one set of RC rules. The SRAMs have no layout in the kit, so
the GDS holds them as empty cells. The hold margin of 10 ps was paid in the tree stage only; global route repaired to
5 ps and the routed design to 5 ps. Flat timing with the top, and the effect of the slice's insertion delay on the
top's tree, are not checked here.
