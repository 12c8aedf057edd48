.. ----------------------------------------------------------------------------
.. top-place-3.rst  Top placement timed in the sign-off modes
.. ----------------------------------------------------------------------------

===================================================
top-place-3: the top's placed timing in func mode
===================================================

Run ``make top-route`` and ``make top-timing`` at commit 899ae5a, 4 threads, with the slice views of commit 18ad97b
(the abstract and SS view of the placed slice, without a clock tree), so every figure is an estimate. Timing is the
report of ``make top-timing`` on the detailed placement: SS, ideal clocks, 5% OCV, 28 ps setup uncertainty, wires
estimated from placement, and the constraints read in each mode as sign-off reads them. The same flow at commit
41d3b0e reproduced top-route-2 exactly (-3,350.6 ps in the flow's old report, 2,449 tracks of overflow) and is the
reference below.

1 Result
========

Func setup went from -2,113.7 ps to -249.1 ps and the overflow from 2,449 to 225 tracks. The target of -47 ps is
not met. The figures before and after are these.

=================================  ==================  ==================
Figure                             41d3b0e             899ae5a
=================================  ==================  ==================
func setup WNS / TNS               -2,113.7 / -350.2   -249.1 / -45.8 ns
shift setup WNS / TNS              -6,283.7 / -37.0    +529.1 / 0 ns
hold WNS (either mode)             -8.4 ps             -22.6 ps
router's func WNS / TNS            \-                  -320.2 / -28.0 ns
global route overflow              2,449               225
top cells / cell area              32,914 / 5,837 um2  33,738 / 6,130 um2
SLVT share                         16.6%               16.1%
=================================  ==================  ==================

The func column of 41d3b0e is that placement read with the constraints of 41d3b0e in func mode. The flow's old
report, which leaves ``scan_en`` and ``test_mode`` free, still reads -3,348.5 ps after the change, on the test-mode
paths through the reset bypass at the functional period. It is no longer the figure of record.

2 Causes and fixes
==================

The steps were taken one at a time from the worst paths of the previous placement. Each row is one placement, and
the last is the flow of the final run, whose later commit changed only a comment in the constraints.

==========================================  =======  ==========  ===========  ========
Step                                        Commit   WNS ps      TNS ns       Overflow
==========================================  =======  ==========  ===========  ========
reference, func mode                        41d3b0e  -2,113.7    -350.2       2,449
scan ports waived in func                   cf11321  -1,373.9    -257.6       2,449
reset and fence registers placed            254dad1  -557.1      -142.8       254
func-mode flow, far slice nets repaired     871a397  -679.7      -126.4       348
buffers off the slices, drivers sized       167a529  -249.1      -45.8        225
==========================================  =======  ==========  ===========  ========

Scan ports. The chain inputs reach every first scan flop's SI pin, whose setup check ASAP7's SDFH cell keeps with
``scan_en`` low, and the chain outputs were held to the 472 ps port budget. Neither carries data in func mode, so
setup from ``scan_in*`` and to ``scan_out*`` is waived there, with the hold checks kept. In shift mode chain 72 runs
on ``pclk`` but its ports were timed on ``clk``, and ``rst_n`` reached the APB synchronizers through the test-mode
bypass. Both met the one-period crossing bound against the 5 ns shift port delays (-6,283.7 ps). The APB chain's
ports now count from ``pclk``, and ``rst_n`` is held released by case analysis in shift mode.

Reset distribution. The core reset synchronizer had been placed in the west channel 424 um up, so ``rst_n`` crossed
20 slew buffers to it (-309 ps of recovery), and its copies, placed anywhere between, missed by up to 1,374 ps. The
fence clear registers of the APB unit stood at the south pins, 600 um from the slices' fence pins, which all face the
middle channel (-1,305 ps). The synchronizer and the APB unit's core-clock registers (66, found by tracing each
clock pin back through its gate) now stand in a region of the middle channel beside the middle column channel, each
slice's reset copy in a box beside its reset pin, and each group copy in its port unit's region. The reset paths now
meet, with +0.7 ps of recovery from ``rst_n`` left at the synchronizer.

Slice nets. Nets of up to four pins on a slice pin are kept unbuffered. The credit and ready returns to the far port
units and the scan port nets span 400 to 900 um and had reached a nanosecond of slew. Those over 400 um are now
repaired. Repair placed their buffers on the straight line over the slices, and the legalizer took each to the
nearer column channel, so a chain alternated sides and one of its nets crossed a slice where only the upright M7 is
free (245 tracks of overflow each time). Cells over a slice now move up or down into the nearer row channel before
legalizing. A sizing-only timing repair then grows the drivers of the kept nets without adding cells.

3 Remaining paths
=================

The misses that remain are the port register wires that stay unbuffered, driven by the slice's own port drivers or by
the value ports' inverters. The worst of each group are listed below.

=========================================  =========  ========
Endpoints                                  Count      WNS ps
=========================================  =========  ========
slices' ``val_n_data`` from ``u_value_0``  89         -249.1
``u_lookup_*.u_request`` key registers     533        -201.5
``u_value_0.u_buffer`` handshake           3          -187.3
clock gate enables                         9          -140.4
``u_punt`` input registers                 57         -115.8
=========================================  =========  ========

The value lane into slice 0 crosses slice 4 on M7 and the lookup keys of row 0 cross row 1 on M7, with no place for a
buffer between. The clock gate enables are the value port's own, fed by slice 0's ``val_n_ready`` across slice 4
(498 ps at the slice pin). The placement estimate prices those wires at the average signal RC (32 ohm/um), where M7 has 12.5.
Repairing every port register wire instead (a span limit of 40 um, with a full setup repair) placed 9,645 buffers,
took the router's overflow past 47,000 tracks before the run was stopped, and left -1,812.3 ps on reset copies whose
new buffer trees were legalized far apart. It was dropped. A span limit of 300 um, with the final flow otherwise,
repaired 1,317 nets with 5,132 buffers and reached -232.9 ps and -33.9 ns at placement (-180.5 ps by the router),
but the overflow rose to 10,718 tracks in the west and south channels, so the limit stays at 400 um.

4 Overflow
==========

Of the 225 tracks, about 150 lie in the south channel between x = 24 and 72 um, where the punt stream's wires meet
the punt pins and M4 is full (248 of 248 tracks at x = 67 um), and 32 at slice 0's west edge near y = 240 um. The rest
are single gcells at slice edges in row 1. The check of finding R7 still fails.

5 Not checked
=============

The top's RTL is unchanged, so its unit tests and the bench were not run again. Sign-off was not run on this
placement, so its exceptions and constrained checks have not yet read the new scan port waivers or the ``rst_n`` case
analysis in shift mode. Hold (-22.6 ps at ``u_apb_reset_sync`` from ``presetn``) gets no repair at the top while
clocks are ideal, and the slice views carry no clock tree, so clock latency and skew between the top and the
slices are not modelled.
