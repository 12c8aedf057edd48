.. ----------------------------------------------------------------------------
.. slice-route-2.rst  Frozen outline, clock clusters and denser grid
.. ----------------------------------------------------------------------------

=====================================================================
slice-route-2: frozen outline, clock clusters and denser power grid
=====================================================================

The RTL of commit aed90ad was taken through three builds, 6 threads each, and the last one was published for the
top and signed off whole.

=====  ==========================  =====================================================================
Build  Flow                        Purpose
=====  ==========================  =====================================================================
A      commit aed90ad              ``make slice-route``: the outline still sized from synthesis, only to
                                   measure the routed area
B      frozen outline, new grid,   ``make slice-final``: the first routed slice with the new grid, for
       the old clock tree          ``signoff run ... --only lock,design,power,ir`` (folder slice_ir)
C      commit f337cb1              ``make slice-final slice-corner-views``: clock clusters and scan chains
                                   in cluster order, published and signed off
=====  ==========================  =====================================================================

1 Outline
=========

Build A synthesized 79,240 cells and 27,388 registers, and its routed slice fills 61.53% of the 140.454 x 280.800 um
core that the flow still derived from the synthesized area. Its routed area is 18,371.0 um2 of cells, 188.8 um2 of
taps and 5,705.7 um2 of macros, 24,265.5 um2 in all. At 54% in a 1:2 rectangle on the site and row grid that gives
the core of 149.904 x 299.70 um that is now fixed in ``flow/slice.mk`` (the specification, section 9.1). The pins
follow the new edges as before. Build C fills 53.75% of it after routing (``make check-slice-utilization``: PASS) and
49.7% after placement (``make slice-check``: MISS against 54% +-2 points).

2 Hold buffers
==============

Build A ends with 19,395 hold buffers, and build B, in the larger outline, with 23,053. In the tree stage of build B
17,895 hold cells were inserted. Traced to the pin that each chain of them feeds, 12,870 end at a scan input (SI),
2,601 at a data input, 1,124 in logic and 462 at SRAM inputs. Traced back, 13,016 start at a flop output, 1,435 at an
input port (1,194 of them behind its port buffer) and 2,080 in logic. So about three quarters are scan hops.

A scan hop has no logic, so its hold slack at FF is the clock-to-output less the skew between the two flops and the
5% derate of both branches below their split. The chains were stitched by place before the tree, so most hops join
flops on different leaves. On a trial tree over build B's placement, every 20th scan hop was timed: the 453 hops
inside one leaf had at least +11.8 ps of hold, while 580 of the 913 hops between leaves were below the 10 ps margin,
down to -41.6 ps.

The chains are therefore stitched again after the registers are cut into clock clusters
(``flow/scripts/scan_order.tcl``). The flops are taken cluster by cluster along a serpentine of 16 columns, and the
32 chains are cut from that order with the lengths that the stitch stage gave them, so the chain report, the scan
pins and the compactors stay valid. Build C has 1,878 hops between clusters out of 27,388. In build C's tree stage the 5,172 hold cells start at a flop output in 1,025 cases,
at an input port in 1,433 and in logic in 1,749. The input ports keep their
hold buffers: an input's minimum delay of 0 counts from the mean clock arrival, and a register clocked after the mean
needs the difference. The SRAM inputs keep theirs too, for the macros' own hold time.

======================================  ===========  ===========  ===========
Figure                                  Build A      Build B      Build C
======================================  ===========  ===========  ===========
hold cells inserted at the tree stage   13,637       17,895       5,172
hold buffers in the routed slice        19,395       23,053       9,048
scan hops between clock leaves          most         most         1,878
======================================  ===========  ===========  ===========

3 Clock tree
============

The five SRAM clock pins, every clock gate and the ungated flops are cut by place into clusters of at most 20
registers (``flow/scripts/clock_clusters.tcl``). Each cluster is driven by a copy of its gate, sized to
``ICGx8DC_ASAP7_75t_SL``, or by a ``BUFx16f_ASAP7_75t_SL`` for ungated flops, and each SRAM by a buffer of its own
beside its pin. The tree builder then joins the 1,797 drivers to the clock pin, and leaves the nets behind them as
they are. Before, the gates' own trees were built one by one, up to five levels deep behind the large gates.

A trunk of the flow's own was built and measured first: an H-tree over a grid of taps, with ``BUFx24_ASAP7_75t_SL``
at the pin, at the split levels named and at every tap, on M5 and M6 under a non-default rule of five and nine times
the normal width, and the tree builder below each tap. Every trunk reached its taps later than the tree builder
reached the cluster drivers, so no trunk is kept. The trials, each from build B's placement to the final extraction,
are given below with the insertion delay from the slice's ``clk`` pin to every flop and SRAM clock pin, at SS with the
5% derates, in ps.

=======================================================  ==============  ======================================
Tree above the clusters                                  SS insertion    Note
=======================================================  ==============  ======================================
stock tree of build B, no clusters                       216.6 - 298.8   23,053 hold buffers
H-tree, 2 x 4 taps, buffers at centre, halves and taps   221.8 - 332.1   taps reached at 170.7
H-tree, 2 x 4 taps, pin buffer straight to the taps      176.4 - 305.9   taps reached at 129, 99 ps of slew
H-tree, 2 x 4 taps, buffers at the halves and taps       193.1 - 305.0
H-tree, 4 x 8 taps, wider rule, clusters of 12           204.2 - 332.8
tree builder from the pin, clusters of 20, ICGx4DC       190.5 - 281.8   110 ps of slew at some flops
tree builder from the pin, clusters of 12, ICGx8DC       202.1 - 276.5   utilization 56.02%
tree builder from the pin, clusters of 20, ICGx8DC       189.9 - 277.8   kept (build C), utilization 53.75%
=======================================================  ==============  ======================================

The insertion delay of build C at the final extraction is given below in ps, with and without the derates.

======  =====================  =====================  =====================
Corner  Insertion, no derates  Insertion, derated     Spread, no derates
======  =====================  =====================  =====================
SS      199.9 to 264.5         189.9 to 277.8         64.7
FF      136.3 to 185.7         129.4 to 194.9         49.4
======  =====================  =====================  =====================

Build B gave 228.0 to 284.6 ps at SS and 154.3 to 201.6 ps at FF without derates, with a spread of 56.6 ps at SS. The
budget of 150 ps at SS is missed by 115 ps. The latest flop's clock path at SS, without derates, reads::

     1    9.0   24.4    5.6    5.6 ^ clk (in)
     1   14.0   16.8   27.4   33.0 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     3   31.3   32.3   37.9   70.9 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     4   35.8   32.5   39.6  110.5 ^ clkbuf_2_0__f_clk/Y (BUFx24_ASAP7_75t_SL)
    16   66.1   50.6   41.8  152.3 ^ clkbuf_3_1__f_clk/Y (BUFx24_ASAP7_75t_SL)
    12   51.5   48.5   54.7  207.0 ^ clkbuf_leaf_42_clk/Y (BUFx16f_ASAP7_75t_SL)
    15   18.1   29.9   31.4  238.4 ^ clockgate$_40_copy3/GCLK (ICGx8DC_ASAP7_75t_SL)
                33.3    5.3  243.7 ^ u_parser.u_token_align.punt_data[70]$_DFFE_PP_/CLK

Each stage costs 27 to 55 ps at SS, and six stages lie between the pin and a flop 370 um away: five buffers to cover
the distance and fan out to 1,797 drivers, and the cluster's gate. The slowest stage is the leaf buffer before the
gates, which drives 51.5 fF. The trunks did no better, because a ``BUFx24`` driving a wide trunk wire of 40 to 70 fF
takes 40 to 50 ps at SS, about what the tree builder's buffers take for the same distance.

4 Power grid
============

The M5 straps are 2.7 um apart, half their old pitch. Extra M6 straps lie midway between the regular ones over the top
quarter of the slice, beside the inner edge, and across the parse-state SRAM, which two straps now cross in place of
one. That SRAM's macro grid has an M5 strap every 1.08 um in place of 2.7, because its whole current enters the grid
through its M4 bars. A macro grid with M6 straps of its own was tried first and left the SRAM cut off from the core
grid, whose M6 straps stop at the macro grid. The M6 straps are the slice's supply pins, 71 for each net now against
52.

Build B, the new grid with the old tree, gave 56.5 mW on the virus and these drops, against the slice's share of
0.8%::

  FAIL  ir           2 of 4 items passed, 3128 s
        fail pending/drop/VDD: nothing fails under the pending row kvp_slice:ir:drop/VDD: remove the row
        fail pending/drop/VSS: nothing fails under the pending row kvp_slice:ir:drop/VSS: remove the row
        note: static, with ideal supplies: VDD over its 71 pin shapes on M6; VSS over its 71 pin shapes on M6

======  ==============  ==============  ======================================
Rail    slice-ir-1      Build B         Worst point, build B
======  ==============  ==============  ======================================
VDD     0.940%          0.441%          (49.4, 78.0), beside a line-carry SRAM
VSS     0.944%          0.410%          (121.9, 84.8), an SRAM clock buffer
======  ==============  ==============  ======================================

The parse-state SRAM drops 0.8 mV now, against 6.6 mV before. Global route overflow was 7 tracks in build B and 5 in
build C, against 23 in slice-route-1, so the denser straps did not crowd the SRAM buses.

5 Build C
=========

The stages of build C restart from build B's placement. Run times are those of each stage's database.

==================  ===========  ==========================================================================
Stage               Run time     Result
==================  ===========  ==========================================================================
1 synthesis         about 40 s   79,240 cells, 27,388 registers (build A)
2 to 7 placement    about 90 s   frozen outline, new grid, ports buffered, placed and legalized (build B)
8 clock tree        45 s         1,797 cluster drivers, chains in cluster order, tree, setup and hold repair
9 global route      37 s         M2 to M6, repair, routed again
10 detailed route   74 s         0 router violations after repair on extracted wires
11 final            48 s         fillers, database, netlist, SPEF, GDS and picture
views               146 s        abstract and Liberty at SS, TT and FF, one session a corner
==================  ===========  ==========================================================================

The flow's own timing in ps, at SS with the 5% derates and at FF, on the estimates up to stage 9 and on the final
extraction after it, is given below.

=======================  ==========  ==========  ===========  ==========  ==========  ===========
Stage                    SS WNS      SS TNS      SS hold      FF WNS      FF hold     FF hold TNS
=======================  ==========  ==========  ===========  ==========  ==========  ===========
8, before repair         -206.5      -33,041.6   -50.6        +86.2       -45.0       -36,392.6
8, after repair          +3.8        0           +22.0        +249.9      +4.8        0
9, before repair         -59.3       -2,684.9    +1.7         +247.4      -11.0       -447.5
9, routed again          +16.6       0           +21.4        +266.2      +0.4        0
11, extracted            +24.8       0           +27.4        +286.9      +9.9        0
=======================  ==========  ==========  ===========  ==========  ==========  ===========

The size of the routed slice is given below, against build A.

===============================  ======================  ======================
Figure                           Build A                 Build C
===============================  ======================  ======================
core                             140.454 x 280.800 um    149.904 x 299.70 um
cells, no fillers or taps        112,562                 102,332
cell area                        18,371.0 um2            18,231.1 um2
hold buffers                     19,395                  9,048
utilization                      61.53%                  53.75%
SLVT share                       not counted             10.41%
global route overflow            11 tracks on 11 edges   5 tracks on 5 edges
router violations                0                       0
===============================  ======================  ======================

The slice was published with its views at 09:25 UTC. The picture ``pictures/kvp_slice_routed.png`` is build C's
final picture reduced to 400 pixels wide.

6 Sign-off
==========

The whole run ``signoff run signoff/kvp_slice.toml --out build/signoff/kvp_slice -j 6 --record`` started at 09:29 UTC on
build C.

7 Constraint audit
==================

The slice's constraints already set the port budgets with one command for each group of ports, against one
reference pin. The audit still times a search from each of the 4,522 ports in turn, and groups ports that the
constraints treat alike only in an early run. Ten such searches on build B's routed slice in an OpenROAD session took
911.7 ms a port, and 762.6 ms with the budgets written as numbers (the mean arrival added) in place of the reference
pin, so the reference pin is not the cause, and about 70 minutes a mode remain. The configuration's patience is now 8,
which allows the audit 160 minutes. The constraints are unchanged.

8 Open and not checked
======================

The clock insertion budget of 150 ps is missed by 115 ps at SS. The placed utilization misses the floorplan check's
54% +-2 points, because the outline is sized for the routed slice. The trunk trials are measured on the flow's final
extraction only. The IR figures of build B were taken with the old clock tree, whose buffers differ from build C's.
The SRAMs carry the requirements' power figures, so the drop is an estimate.
