.. ----------------------------------------------------------------------------
.. slice-place-1.rst  First placement of the full slice
.. ----------------------------------------------------------------------------

===========================================
slice-place-1: first placement of the slice
===========================================

Run ``make slice-report slice-check slice-equivalence slice-early`` at commit 5dd1929, 4 threads, from an empty build
folder, as the CI steps run it.

1 Result
========

The slice was synthesized, floorplanned on the 1:2 outline at 54%, given its grid, scan-swapped, placed, stitched into
8 chains and legalized. Timing is read at SS with ideal clocks, placement parasitics, the 5% derates, 10% on the SRAMs
and 28 ps of setup uncertainty. The figures are these.

=========================  ====================
Figure                     Value
=========================  ====================
cells at synthesis         74,716
registers                  26,667
cells placed               79,828
core                       137.9 x 275.9 um
utilization                55.05%
SLVT share                 5.77%
setup WNS / TNS            +33.4 ps / 0
hold WNS / TNS             -9.2 ps / -3,000.6 ps
early sign-off             SIGNOFF PARTIAL, placement, sdc, constrained, exceptions pass
equivalence to the RTL     proved
=========================  ====================

The worst setup path runs through the carry chain of the length converter in the parser
(``u_parser.u_decimal_length.stage1_digit`` to ``stage2_high``), 858.7 ps of arrival against 892.1 ps required.
Hold is not repaired before the clock tree, so the hold figures only show the size of the later repair.

2 Misses
========

The target check fails on the chains: the 8 chains hold 3,334 registers each against the limit of 1,200. The slice
holds 26,667 registers, which is about three times the plan's estimate, so 8 chains can meet the limit only with scan
compression or far fewer registers. The synthesized cell count, 74,716, is 1.44 times the planned 52,000, within the
sign-off bound of 1.5 times but over the plan; the specification gives the corrected size.
